#!/usr/bin/env python3
"""Clamp structure of the top's netlist: every slice output reaches the top only through a clamp."""
import argparse
import re
import sys
from collections import defaultdict

from netlist_reader import Connectivity, read_lef_directions, read_netlist

SLICE_CELL = "gather_slice"
AND_CLAMP = re.compile(r"AND2x\w*_ASAP7")
OR_CLAMP = re.compile(r"OR2x\w*_ASAP7")
PASS_THROUGH = re.compile(r"(BUF|HB|INV)\w*_ASAP7")
SEQUENCER = "u_power_seq."
CONE_LIMIT = 40


def other_pin(pin):
    return {"A": "B", "B": "A"}[pin]


def fanout(top, instances, net):
    """Loads of a net, followed through buffers: (instance, pin, buffers passed)."""
    result = []
    stack = [(net, [])]
    while stack:
        net, buffers = stack.pop()
        for load, pin in top.loads.get(net, []):
            if load != "port" and PASS_THROUGH.match(instances[load].cell):
                label = f"{load} ({instances[load].cell})"
                stack.append((top.pin_net(load, "Y"), buffers + [label]))
            else:
                result.append((load, pin, buffers))
    return result


def enable_sources(top, instances, net):
    """Flops and ports in the fan-in cone of a clamp enable."""
    sources = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > CONE_LIMIT:
            sources.add(f"more than {CONE_LIMIT} nets")
            break
        driver = top.driver.get(net)
        if net.startswith("1'b"):
            sources.add(f"constant {net[-1]}")
            continue
        if driver is None:
            sources.add(f"undriven net {net}")
            continue
        name, pin = driver
        if name == "port":
            sources.add(f"port {pin}")
            continue
        cell = instances[name].cell
        if "DFF" in cell or "SDF" in cell or cell == SLICE_CELL:
            sources.add(name)
            continue
        for input_pin, nets in instances[name].pins.items():
            if input_pin != pin:
                stack.extend(top.resolve(bit) for bit in nets)
    return sources


def read_def_supplies(path):
    """Supply net of each instance's power pin, from the DEF's special nets."""
    supply = {}
    inside = False
    net = None
    for line in open(path):
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        words = line.split()
        if words and words[0] == "-":
            net = words[1]
            words = words[2:]
        if any(word.startswith("+") for word in words):
            words = words[:next(i for i, word in enumerate(words) if word.startswith("+"))]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
            if pin.startswith("VDD"):
                supply[instance.replace("\\", "")] = net
    return supply


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="the top's DEF, for the clamps' supplies")
    parser.add_argument("--monitor", help="SystemVerilog include that counts clamps not open")
    parser.add_argument("--forces", help="SystemVerilog include that forces every slice output unknown")
    parser.add_argument("--probes-only", action="store_true", help="write the includes, judge nothing")
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+", help="LEF of the cells, the SRAMs and the slice")
    args = parser.parse_args()

    directions = read_lef_directions(args.lefs)
    module = read_netlist(args.netlist)["gather_unit"]
    top = Connectivity(module, directions)
    instances = module.instances
    slices = sorted(name for name, instance in instances.items() if instance.cell == SLICE_CELL)
    errors = []
    clamps = {}
    enable_flop = defaultdict(set)
    outputs = 0
    unloaded = []

    def fail(category, message):
        errors.append((category, message))

    for slice_name in slices:
        for pin, direction in sorted(directions[SLICE_CELL].items()):
            net = top.pin_net(slice_name, pin) if direction == "output" else None
            if net is None:
                continue
            outputs += 1
            if not top.loads.get(net):
                unloaded.append(f"{slice_name}/{pin}")
                continue
            kind = "high" if pin == "idle" else "low"
            wanted = OR_CLAMP if kind == "high" else AND_CLAMP
            for load, load_pin, buffers in fanout(top, instances, net):
                where = f"{slice_name}/{pin} -> {load}/{load_pin}"
                if buffers:
                    fail("buffer before the clamp", f"{slice_name}/{pin} passes {', '.join(buffers)} "
                         f"before {load}/{load_pin}")
                if load == "port":
                    fail("no clamp", f"{where}: reaches a top output with no clamp")
                    continue
                cell = instances[load].cell
                if not wanted.match(cell) or load_pin not in ("A", "B"):
                    fail("load that is not a clamp", f"{where} ({cell}): not a clamp input")
                    continue
                enable = top.pin_net(load, other_pin(load_pin))
                sources = enable_sources(top, instances, enable)
                flops = {source for source in sources if source.startswith(SEQUENCER)}
                if len(flops) != 1 or sources - flops != {"port test_mode"}:
                    fail("clamp enable", f"{where}: other input comes from {sorted(sources)}, not a clamp "
                         "enable (one sequencer flop forced by test_mode)")
                enable_flop[(slice_name, kind)] |= flops
                clamps[load] = (kind, other_pin(load_pin), slice_name)

    # One control bit per slice and clamp kind, never shared between slices
    owners = defaultdict(set)
    for (slice_name, kind), flops in sorted(enable_flop.items()):
        if len(flops) > 1:
            fail("clamp enable", f"{slice_name}: {kind} clamps take {len(flops)} different sequencer flops")
        for flop in flops:
            owners[flop].add(slice_name)
    for flop, names in owners.items():
        if len(names) > 1:
            fail("clamp enable", f"{flop} controls the clamps of {', '.join(sorted(names))}")

    # Supply of every clamp and slice
    if args.def_path:
        supply = read_def_supplies(args.def_path)
        for name in clamps:
            if supply.get(name) != "VDD":
                fail("supply", f"clamp {name} is on {supply.get(name, 'no supply')}, not VDD")
        for slice_name in slices:
            if supply.get(slice_name) != "VDD_SW":
                fail("supply", f"{slice_name} is on {supply.get(slice_name, 'no supply')}, not VDD_SW")

    low = sum(1 for clamp in clamps.values() if clamp[0] == "low")
    print(f"slices: {len(slices)}, slice outputs: {outputs}, clamps: {len(clamps)} ({low} to 0, "
          f"{len(clamps) - low} to 1), supplies {'read from ' + args.def_path if args.def_path else 'not read'}")
    for (slice_name, kind), flops in sorted(enable_flop.items()):
        print(f"{slice_name} {kind} clamps: {', '.join(sorted(flops)) or 'none'}")
    for name in unloaded:
        print(f"note: {name} has no load in the top")
    for _, message in errors:
        print(f"ERROR {message}")
    for category in sorted({category for category, _ in errors}):
        print(f"errors, {category}: {sum(1 for other, _ in errors if other == category)}")

    if args.monitor:
        with open(args.monitor, "w") as out:
            out.write("// Written by scripts/clamp_check.py from the netlist under test\n")
            out.write("function automatic int closed_clamps();\n  int count = 0;\n")
            for name, (kind, pin, _) in sorted(clamps.items()):
                open_value = "1'b1" if kind == "low" else "1'b0"
                out.write(f"  if (`NETLIST_DUT.{escaped(name)}.{pin} !== {open_value}) count++;\n")
            out.write("  return count;\nendfunction\n")
    if args.forces:
        with open(args.forces, "w") as out:
            out.write("// Written by scripts/clamp_check.py from the netlist under test\n")
            pins = sorted(pin for pin, direction in directions[SLICE_CELL].items()
                          if direction == "output" and "[" not in pin)
            buses = sorted({re.sub(r"\[\d+\]$", "", pin) for pin, direction in directions[SLICE_CELL].items()
                            if direction == "output" and "[" in pin})
            for verb in ("force", "release"):
                out.write(f"task automatic {verb}_slice_outputs();\n")
                for slice_name in slices:
                    for port in pins + buses:
                        value = " = 'x" if verb == "force" else ""
                        out.write(f"  {verb} `NETLIST_DUT.{slice_name}.{port}{value};\n")
                out.write("endtask\n")

    if args.probes_only:
        print(f"probes of {len(clamps)} clamps and {len(slices)} slices written")
        return 0
    print("CLAMP STRUCTURE PASS" if not errors else f"CLAMP STRUCTURE FAIL ({len(errors)} errors)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
