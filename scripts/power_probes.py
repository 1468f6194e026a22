#!/usr/bin/env python3
"""Probes of the netlists for the power-cycle and memory-test runs: the strips' skid buffers,
the sequencer's state and the planted faults."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SLICE_CELL = "gather_slice"
SLICES = 4

# Planted faults: a write-data bit of one SRAM held at 0, and the FAIL bit that must report it
# (interface specification, section Test access)
SLICE_SRAMS = [
    (r"u_waiters\.u_entry_store\.u_ram$", "wdata_in[0]"),
    (r"u_waiters\.g_record\[0\]\.u_waiter_store\.u_ram$", "wdata_in[0]"),
    (r"u_waiters\.g_record\[1\]\.u_waiter_store\.u_ram$", "wdata_in[0]"),
    (r"u_lines\.g_half\[0\]\.u_beat\.u_ram$", "wd_in[0]"),
    (r"u_lines\.g_half\[1\]\.u_beat\.u_ram$", "wd_in[0]"),
]
SRAM_FAULTS = {}
for bank in range(4):
    for half in range(2):
        SRAM_FAULTS[f"sram_{2 * bank + half}"] = (
            None, rf"u_output_buffer\.g_bank\[{bank}\]\.g_half\[{half}\]\.u_ram\.u_ram$", "wdata_in[0]", 2 * bank + half)
for slice_index in range(SLICES):
    for position, (pattern, pin) in enumerate(SLICE_SRAMS):
        fail_bit = 8 + 5 * slice_index + position
        SRAM_FAULTS[f"sram_{fail_bit}"] = (f"u_slice{slice_index}", pattern, pin, fail_bit)
SRAM_FAULTS["sram_slice"] = SRAM_FAULTS["sram_21"]
SRAM_FAULTS["sram_buffer"] = SRAM_FAULTS["sram_2"]
DROP_CLAMP = r"g_clamps\[1\]\.u_clamps\.u_rel_valid\.g_bit\[0\]\.u_clamp"


def instances(path):
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            yield match.group(1), match.group(2).lstrip("\\")


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def true_value(name, cell):
    """A flop's stored value: the kit's scan flops and QN flops drive only the complement."""
    if re.match(r"(SDF|DFF\w*QN)", cell):
        return f"(!`NETLIST_DUT.{escaped(name)}.QN)"
    return f"`NETLIST_DUT.{escaped(name)}.Q"


def find(cells, pattern, what):
    names = [name for name in cells if re.search(pattern, name)]
    if len(names) != 1:
        sys.exit(f"error: {len(names)} instances for {what} ({pattern})")
    return names[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    top = dict((name, cell) for cell, name in instances(args.top_netlist))
    slice_cells = dict((name, cell) for cell, name in instances(args.slice_netlist))
    slices = sorted(name for name, cell in top.items() if cell == SLICE_CELL)
    if len(slices) != SLICES:
        sys.exit(f"error: {len(slices)} slices in the top")

    spare = [find(top, rf"^u_memory_port{p}\.spare_valid\$", f"strip {p} spare stage") for p in range(SLICES)]
    held = [find(top, rf"^u_memory_port{p}\.req_valid\$", f"strip {p} output stage") for p in range(SLICES)]
    state = [find(top, rf"^u_power_seq\.power_state\[{b}\]\$", f"sequencer state bit {b}") for b in range(3)]
    run = find(top, r"^u_bist_control\.u_run_sync\.q\$", "memory-test run bit")

    with open(args.output, "w") as out:
        out.write("// Written by scripts/power_probes.py from the netlists under test\n")

        # Strips and sequencer
        for function, names in (("strip_spare_requests", spare), ("strip_output_requests", held)):
            out.write(f"function automatic int {function}();\n  int count = 0;\n")
            for name in names:
                out.write(f"  if ({true_value(name, top[name])} === 1'b1) count++;\n")
            out.write("  return count;\nendfunction\n")
        out.write("function automatic logic [2:0] sequencer_state();\n")
        bits = ", ".join(true_value(name, top[name]) for name in reversed(state))
        out.write(f"  return {{{bits}}};\nendfunction\n")

        out.write(f"function automatic logic memory_test_run();\n  return {true_value(run, top[run])};\nendfunction\n")

        # Faults, planted only by name
        out.write("task automatic plant_sram_fault(string name, output int fail_bit);\n  fail_bit = -1;\n")
        for fault, (slice_name, pattern, pin, fail_bit) in SRAM_FAULTS.items():
            cells = slice_cells if slice_name else top
            macro = find(cells, pattern, fault)
            scope = f"`NETLIST_DUT.{slice_name}." if slice_name else "`NETLIST_DUT."
            out.write(f"  if (name == \"{fault}\") begin\n")
            out.write(f"    force {scope}{escaped(macro)}.{pin} = 1'b0;\n")
            out.write(f"    fail_bit = {fail_bit};\n  end\n")
        out.write("endtask\n")

        # drop_request empties a strip's spare stage for one edge: the kit's scan flop stores
        # the complement, so its internal next value is held at 1
        for name in spare:
            if not top[name].startswith("SDF"):
                sys.exit(f"error: {name} is a {top[name]}, not a kit scan flop")
        for verb, action in (("empty", "force"), ("free", "release")):
            out.write(f"task automatic {verb}_spare_stage(int strip);\n  case (strip)\n")
            for strip, name in enumerate(spare):
                value = " = 1'b1" if action == "force" else ""
                out.write(f"    {strip}: {action} `NETLIST_DUT.{escaped(name)}.int_fwire_d{value};\n")
            out.write("  endcase\nendtask\n")
        out.write("function automatic logic [3:0] spare_stages_held();\n")
        bits = ", ".join(true_value(name, top[name]) for name in reversed(spare))
        out.write(f"  return {{{bits}}};\nendfunction\n")
        out.write("function automatic logic [3:0] output_stages_held();\n")
        bits = ", ".join(true_value(name, top[name]) for name in reversed(held))
        out.write(f"  return {{{bits}}};\nendfunction\n")

        # drop_element takes one release of slice 1 away behind its clamp
        clamp = f"`NETLIST_DUT.{escaped(find(top, DROP_CLAMP, 'slice 1 release valid clamp'))}"
        out.write(f"function automatic logic drop_clamp_output();\n  return {clamp}.Y;\nendfunction\n")
        out.write(f"task automatic hold_drop_clamp();\n  force {clamp}.Y = 1'b0;\nendtask\n")
        out.write(f"task automatic free_drop_clamp();\n  release {clamp}.Y;\nendtask\n")

    print(f"{len(spare)} strips, the sequencer, {len(SRAM_FAULTS)} SRAM faults, drop_request and drop_element written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
