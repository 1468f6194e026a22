# Tributary-GU

Tributary-GU is the gather unit of a near-memory graph processor. It takes four 32-bit vertex
indices a cycle, turns each into the address of an element, and returns the elements in the
order of their indices on a 256-bit stream. Four slices, one per memory port, screen line
requests with a counting Bloom filter and merge requests to the same 64-byte line in a miss
table, so that only the first request for a line goes to memory. The top assigns output slots,
spreads the indices over the slices and drains a 1,024-slot output buffer in order. The target
is ASAP7 at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C. The slices are hardened partitions on a
switched supply (VDD_SW), clamped in the always-on top.

![The top of run 47, routed: four slices on the south edge, the memory-port strips under them, the channels between them, and the top's band with its eight output-buffer SRAMs across the north, drawn by make picture-final](runs/gather_unit_final.png)

The design is **not signed off**. Both levels reach GDS from a clean checkout, each with a
timing ECO on its routed database. The slice passes its full sign-off (SIGNOFF PASS, run 41's
layout, which the present commit leaves unchanged). The top's full sign-off on run 47, the
build of the present commit, passes every check but slack, electrical and ir (levels passed
once the slice's run had read this commit's RTL; the list below names each run's result), and the top's own exit checks fail on one case, the memory request
addresses being unknown for 31 cycles in the power-up after reset. The misses, with their
figures, are in [signoff/pending](signoff/pending), and the run records in
[runs/](runs/README.rst). The memory-port work of runs 42 to 49 is in
[runs/memory_port_ready.rst](runs/memory_port_ready.rst), and the top's drop in
[runs/top_ir_drop.rst](runs/top_ir_drop.rst).

RTL freeze is declared at commit 66e07d4, the RTL that run 35's full sign-off runs read. From there
on, a change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit message. Since then the memory-port strip was registered (the top's sign-off report
on run 35), the strip's spare stage left the ready's fan-out (the ECO report of run 38), and
three slice arrays were packed, with the same function proved by equivalence, because the
sign-off RTL check's reader ran out of memory on them. The strip's next state was rewritten
so that the memory ready enters each register through one gate, with busy taken from
req_valid alone (run 41's ready-path table), proved equal by induction.

## Targets and results

Figures come from the runs named beside them. Run 47 is the build of the present commit (the
slice of run 41, unchanged since), read by the top's full sign-off; run 41's slice was read by
the slice's full sign-off. Run 35 is the flow on commit 1e5441c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Index rate, sustained workload | at least 4.0 a cycle | 4.00 | sign-off bench check at the slice, run 35 |
| Element rate, sustained workload | at least 4.0 a cycle | 4.00 | the same run |
| Index to line request, uncontended | at most 12 cycles | 8 | sign-off bench check at the top, commit 90165a2 |
| Slice cells (`WAYS` = 4) | about 69,000 (estimate) | 74,318 after synthesis, 82,112 in the final netlist: 73,069 logic and registers, 4,509 repair, 2,841 hold, 782 scan enable and scan out, 587 clock tree, 324 port buffers | run 41 |
| Unit cells | about 310,000 (estimate) | 391,081 placed (four slices and the top), 340,500 after synthesis; the rest is hold, repair, port, clock-tree and scan-enable cells, and synthesis gave the slice 5,300 cells and the top 8,200 cells over their estimates | run 47 |
| Top cells | about 35,000 (estimate) | 43,228 after synthesis, 62,633 in the final netlist: 42,495 logic and registers, 8,806 hold, 7,298 repair, 1,700 port buffers, 1,252 clock tree, 1,082 scan enable and scan out (by instance name) | run 47 |
| Slice outline and utilization | 62% | 114.5 x 229.0 um; 62% at the floorplan, 64.9% routed | run 35 |
| Die | | 511.1 x 293.8 um | run 35 |
| Setup and hold at 714 ps, slice | no negative slack in any mode and corner | passes in func and shift at SS, TT and FF (sign-off: +24.9 ps setup, +6.6 ps hold) | slice full sign-off, run 41 |
| Setup and hold at 714 ps, top | no negative slack in any mode and corner | fails: hold at FF 1.1 ps short on one memory response input, setup at SS 2.9 ps short in slices_off on 19 of port 0's response inputs; func setup met at SS, TT and FF (sign-off; the flow's ECO reads -0.1 ps and, against its 14 ps input margin, -2.8 ps) | top full sign-off, run 47 |
| Flat timing across the hierarchy | no negative slack | fails: func SS setup -1.2 ps (TNS -9.3 ps) on the top's own paths; paths through a slice's boundary +47.3 ps setup and +37.5 ps hold; hold at FF +6.7 ps everywhere (-11.9 ps on run 35) | `make flat-timing`, run 47 |
| Static IR drop at 1.25 times power | 2.0% top, 0.4% slice | slice 0.32%; top VDD 2.47%, VSS 2.67% (fail), VDD_SW 1.66% with the slices' current; a grid not in the flow read 1.99%, 1.81% and 1.84% on run 41's netlist; SRAM powers are estimates | slice sign-off, run 41; top sign-off, run 47 |
| SLVT share | at most 25% of cells | slice 9.5%, top 19.2%, unit 11.1% | `make slvt-check`, run 47 |
| Coverage of the RTL by the bench | 90% of lines and branches | passes at both levels | sign-off coverage check, slice run 41, top run 47 |
| Mutants caught | 85% of 30, 70% of 20 in control | both levels pass, each with survivors the bench misses (listed in the run records) | sign-off mutant check, slice run 41, top run 47 |
| Every slice output through a clamp | on the final netlist | 560 outputs, 560 clamps on VDD, pass | `make clamp-check`, run 47 |
| Scan chains and shift | every chain flushed on the netlist | 36 chains, 4,160 shift cycles, no error | `make scan-check`, run 47 |
| No unknown control output after reset | four-state run on the netlist | pass | `make xcheck`, run 47 |
| Slice outputs forced unknown | no top output unknown with the slices off and in the power-up after | fails: none while off, but `memN_req_addr` unknown for 31 cycles after the clamps open in the power-up after `rst_n` | `make netlist-sim`, runs 41 and 47 |
| Power cycle in mid-workload | no element lost, duplicated or out of order | pass, 57 drains, 12 begun with requests in a strip's skid buffer | `make netlist-sim`, run 41 |
| Memory BIST of all 28 SRAMs | passes on the netlist | pass, slices on and off; a planted fault in each of the 28 reported at its own bit | `make netlist-sim`, `make bad-sram-each`, run 41 |
| Sign-off at both levels in every mode | SIGNOFF PASS | slice PASS (28 checks) on run 41's layout with this commit's RTL; top FAIL on run 47 (23 passed; slack, electrical and ir open; gatesim and clocks passed every item but failed on their stale pending rows, since removed; levels passed when run alone after the slice's run) | full sign-off, slice run 41, top run 47 |

The run records are in [runs/](runs/README.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs the
sign-off command's lock, design, bench and coverage checks at both levels and its mutant check
at the slice, the flow at full size (both levels through their timing ECO to GDS), the early
sign-off checks on each placed level, the floorplan and scan check, the check of slack and
router violations against the open items, the equivalence with the RTL of each synthesized
netlist and each ECO database, the netlist checks (clamps, scan chains and shift, unknowns
after reset, BIST and power sequence) and the SLVT check. `make signoff` builds every level
from a clean build folder to GDS, runs the full sign-off command at each level, one at a time,
and then the netlist, SLVT and flat timing checks; it is kept out of CI for its time (the
slice's full sign-off took 45 minutes at 4 cores on run 41, the top's over 2 hours on run 47,
most of it in the mutant check, which CI runs at the slice alone). `make handoff RUN=N` gathers the views for chip integration (GDS, LEF, Liberty, netlists,
SPEF, SDC and UPF) of the current build into `build/handoff`, and the integration notes in
`doc/` describe them. Other targets are listed by
`make help`. `make model` runs the protocol model checks and is kept out of CI.

The project needs the machine's sign-off command `signoff`, which judges every level, and four
design tools for simulation, synthesis, layout and equivalence. Their names, versions and the
steps each runs are in [tools/README.rst](tools/README.rst). Layout scripts in `flow/` and
the constraints in `constraints/` use OpenROAD's commands.

## Where things are

| Folder | Holds |
|---|---|
| `doc/` | the plan, the interface specification, integration notes, the constraints' derivation, the model check and the design review record |
| `rtl/` | the RTL: `common/` (wrappers and shared blocks), `slice/`, `top/` |
| `macros/` | simulation models of the two SRAM macros |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | the benches of the netlist checks (scan shift, X after reset, slices off) |
| `model/` | the Murphi models of the miss-merging protocol |
| `constraints/` | the SDC of each level and mode |
| `flow/` | the layout scripts, by level, and the project's own checks |
| `upf/` | the power intent |
| `signoff/`, `designs/` | the sign-off configuration of each level and its open items |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |
| `mk/` | make rules of the project's own checks, the hand-off and the full sign-off |
| `tools/` | everything that names the design tools |
