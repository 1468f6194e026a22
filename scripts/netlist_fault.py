#!/usr/bin/env python3
"""Copy of the top's netlist or DEF with one clamp fault, for the netlist checks' runs on bad inputs.

usage: netlist_fault.py FAULT TOP.v|TOP.def OUT

clamp_removed             slice 1's mem_req_valid clamp deleted, its output tied to the slice pin
buffer_before_clamp       a buffer between slice 3's mem_req_addr[5] and its clamp
clamp_on_switched_supply  slice 1's mem_req_valid clamp on VDD_SW in the DEF
"""
import re
import sys

FAULTS = {
    "clamp_removed": r"g_clamps[1].u_clamps.u_mem_req_valid.g_bit[0].u_clamp",
    "buffer_before_clamp": r"g_clamps[3].u_clamps.u_mem_req_addr.g_bit[5].u_clamp",
    "clamp_on_switched_supply": r"g_clamps[1].u_clamps.u_mem_req_valid.g_bit[0].u_clamp",
}


def move_supply(name, source, target):
    """Moves one cell's VDD pin from the net VDD to VDD_SW in the DEF's special nets."""
    connection = "( " + name.replace("[", "\\[").replace("]", "\\]") + " VDD )"
    removed = added = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if connection in line and not removed:
                line = line.replace(connection + " ", "", 1).replace(connection, "", 1)
                removed += 1
            elif line.startswith("    - VDD_SW ") and not added:
                line = line.replace("    - VDD_SW ", f"    - VDD_SW {connection} ", 1)
                added += 1
            out.write(line)
    if removed != 1 or added != 1:
        sys.exit(f"error: {name} moved from VDD {removed} times, to VDD_SW {added} times")
    print(f"clamp_on_switched_supply: {name} on VDD_SW in {target}")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(__doc__)
    fault, source, target = sys.argv[1:]
    if fault == "clamp_on_switched_supply":
        move_supply(FAULTS[fault], source, target)
        return 0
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
