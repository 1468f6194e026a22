#!/usr/bin/env python3
"""Copy of the top's netlist with one clamp fault, for the netlist checks' runs on bad inputs.

usage: netlist_fault.py FAULT TOP.v OUT.v

clamp_removed        slice 1's mem_req_valid clamp deleted, its output tied to the slice pin
buffer_before_clamp  a buffer between slice 3's mem_req_addr[5] and its clamp
"""
import re
import sys

FAULTS = {
    "clamp_removed": r"g_clamps[1].u_clamps.u_mem_req_valid.g_bit[0].u_clamp",
    "buffer_before_clamp": r"g_clamps[3].u_clamps.u_mem_req_addr.g_bit[5].u_clamp",
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(__doc__)
    fault, source, target = sys.argv[1:]
    lines = open(source).read().split("\n")
    header = re.compile(r"^\s*\w+\s+\\" + re.escape(FAULTS[fault]) + r"\s+\(")
    starts = [i for i, line in enumerate(lines) if header.match(line)]
    if len(starts) != 1:
        sys.exit(f"error: {len(starts)} instances of {FAULTS[fault]} in {source}")
    start = starts[0]
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    statement = " ".join(lines[start:end + 1])
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", statement))

    if fault == "clamp_removed":
        replacement = [f" assign {pins['Y']} = {pins['A']};"]
    else:
        buffered = "fault_buffer_net"
        replacement = [f" wire {buffered};",
                       f" BUFx2_ASAP7_75t_R fault_buffer (.A({pins['A']}), .Y({buffered}));",
                       statement.replace(f".A({pins['A']})", f".A({buffered})")]
    lines[start:end + 1] = replacement
    open(target, "w").write("\n".join(lines))
    print(f"{fault}: {FAULTS[fault]} ({pins['A']} -> {pins['Y']}) in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
