#!/usr/bin/env python3
"""Table of the flat timing runs against the top's own timing on the slices' views."""
import argparse
import json
import pathlib
import sys


def read_pairs(path):
    pairs = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            pairs[words[0]] = words[1]
    return pairs


# The top's own figures: the sign-off report when there is one, else the last stage summary
# of the top's flow, which times func alone
def own_figures(signoff_report, summaries, modes, corners):
    figures = {}
    if signoff_report.is_file():
        found = json.loads(signoff_report.read_text()).get("figures", {})
        for mode in modes:
            for corner in corners:
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    if key in found:
                        figures[(mode, corner, side)] = 1000 * found[key]
        if figures:
            return figures, f"sign-off report {signoff_report}"
    for summary in summaries:
        if summary.is_file():
            found = read_pairs(summary)
            for corner in corners:
                for side in ("setup", "hold"):
                    key = f"{side}_wns_{corner}_ps"
                    if key in found:
                        figures[("func", corner, side)] = float(found[key])
            if figures:
                return figures, f"stage summary {summary}, func only"
    return figures, "none found"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=pathlib.Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff-report", type=pathlib.Path, required=True)
    parser.add_argument("--summaries", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--table", type=pathlib.Path, required=True)
    args = parser.parse_args()

    figures, source = own_figures(args.signoff_report, args.summaries, args.modes, args.corners)

    def own(mode, corner, side):
        value = figures.get((mode, corner, side))
        return "-" if value is None else f"{value:.1f}"

    header = ("mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
              "crossing_setup", "crossing_hold", "own_setup", "own_hold")
    rows = [header]
    missing = []
    negative = []
    for mode in args.modes:
        for corner in args.corners:
            path = args.results / f"{mode}_{corner}.txt"
            if not path.is_file():
                missing.append(f"{mode} {corner}")
                rows.append((mode, corner) + ("not run",) + ("-",) * 5 + (own(mode, corner, "setup"), own(mode, corner, "hold")))
                continue
            found = read_pairs(path)
            values = [found[key] for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                                             "crossing_setup_wns_ps", "crossing_hold_wns_ps")]
            # A slack that rounds to -0.00 is still negative
            if any(found[key].strip().startswith("-") for key in ("setup_wns_ps", "hold_wns_ps")):
                negative.append(f"{mode} {corner}")
            rows.append((mode, corner, *values, own(mode, corner, "setup"), own(mode, corner, "hold")))

    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    lines = ["  ".join(cell.rjust(width) if i > 1 else cell.ljust(width) for i, (cell, width) in enumerate(zip(row, widths)))
             for row in rows]
    lines.append("")
    lines.append("slack in ps; crossing: worst path through a slice's boundary; own: the top on the slices' views")
    lines.append(f"own figures from: {source}")
    if missing:
        lines.append("FAIL not run: " + ", ".join(missing))
    if negative:
        lines.append("FAIL negative slack: " + ", ".join(negative))
    if not missing and not negative:
        lines.append("PASS flat timing")
    text = "\n".join(lines) + "\n"
    args.table.write_text(text)
    print(text, end="")
    return 1 if missing or negative else 0


if __name__ == "__main__":
    sys.exit(main())
