# Tributary-GU

Tributary-GU is the gather unit of a near-memory graph processor. It takes four 32-bit vertex
indices a cycle, turns each into the address of an element, and returns the elements in the
order of their indices on a 256-bit stream. Four slices, one per memory port, screen line
requests with a counting Bloom filter and merge requests to the same 64-byte line in a miss
table, so that only the first request for a line goes to memory. The top assigns output slots,
spreads the indices over the slices and drains a 1,024-slot output buffer in order. The target
is ASAP7 at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C. The slices are hardened partitions on a
switched supply (VDD_SW), clamped in the always-on top.

![The top of run 60 (rebuilt byte for byte as run 61), routed: four slices on the south edge, the memory-port strips under them, the channels between them, and the top's band with its eight output-buffer SRAMs across the north, drawn by make picture-final](runs/gather_unit_final.png)

The design is **not signed off**, because one of the project's own exit checks still fails.
`make signoff` in a fresh clone of commit 059e3fa with an empty build folder (run 61) gave
SIGNOFF PASS at the slice (28 checks) and at the top (29 checks), in every mode and corner,
and its flat timing, SLVT, clamp, scan and unknown-after-reset checks pass. With the slice
outputs forced unknown, though, every `memN_req_addr` is unknown for 31 cycles of the power-up
after reset, while `memN_req_valid` is 0. Two attempts at it have missed (runs 48 and 57), so
version 1.0 is not released. That item and the flow's stage figures that sign-off does not judge are
listed with their figures in [signoff/pending](signoff/pending), and the run records are in
[runs/](runs/README.rst). The top's drop work is in
[runs/top_ir_drop.rst](runs/top_ir_drop.rst), the ECO's reading of the clock nets as sign-off
extracts them in [runs/clock_extraction.rst](runs/clock_extraction.rst), and the memory-port
work in [runs/memory_port_ready.rst](runs/memory_port_ready.rst).

RTL freeze is declared at commit 66e07d4, the RTL that run 35's full sign-off runs read. From there
on, a change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit message. Since then the memory-port strip was registered (the top's sign-off report
on run 35), the strip's spare stage left the ready's fan-out (the ECO report of run 38), and
three slice arrays were packed, with the same function proved by equivalence, because the
sign-off RTL check's reader ran out of memory on them. The strip's next state was rewritten
so that the memory ready enters each register through one gate, with busy taken from
req_valid alone (run 41's ready-path table), proved equal by induction.

## Targets and results

Figures come from the runs named beside them. Run 61 is `make signoff` and `make handoff RUN=61`
in a fresh clone of commit 059e3fa; it rebuilt run 60's top and run 55's slice (run 41's
layout) byte for byte in their final DEF. Run 35 is the flow on commit 1e5441c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Index rate, sustained workload | at least 4.0 a cycle | 4.00 | sign-off bench check at the slice, run 35 |
| Element rate, sustained workload | at least 4.0 a cycle | 4.00 | the same run |
| Index to line request, uncontended | at most 12 cycles | 8 | sign-off bench check at the top, commit 90165a2 |
| Slice cells (`WAYS` = 4) | about 69,000 (estimate) | 74,318 after synthesis, 82,112 in the final netlist: 73,069 logic and registers, 4,509 repair, 2,841 hold, 782 scan enable and scan out, 587 clock tree, 324 port buffers | run 41 |
| Unit cells | about 310,000 (estimate) | 389,874 in the final netlists (four slices and the top, without taps and fill), 340,488 after synthesis; the rest is hold, repair, port, clock-tree and scan-enable cells, and synthesis gave the slice 5,300 cells and the top 8,200 cells over their estimates | run 61 |
| Top cells | about 35,000 (estimate) | 43,216 after synthesis, 61,446 in the final netlist: 42,527 logic and registers, 8,068 hold, 6,791 repair, 1,726 port buffers, 1,252 clock tree, 1,082 scan enable and scan out (by instance name) | run 61 |
| Slice outline and utilization | 62% | 114.5 x 229.0 um; 62% at the floorplan, 64.9% routed | run 35 |
| Die | | 511.1 x 293.8 um | run 35 |
| Setup and hold at 714 ps, slice | no negative slack in any mode and corner | passes in func and shift at SS, TT and FF (sign-off: +24.9 ps setup, +6.6 ps hold) | slice full sign-off, run 61 |
| Setup and hold at 714 ps, top | no negative slack in any mode and corner | passes in func, slices_off and shift at SS, TT and FF (sign-off: +2.3 ps setup in slices_off at SS, +3.5 ps hold at FF; the ECO reads +3.1 ps and -0.8 ps against its 4 ps margins on the memory inputs) | top full sign-off, run 61 |
| Flat timing across the hierarchy | no negative slack | passes: setup at SS +1.9 ps in func and +2.8 ps in slices_off, hold at FF +4.4 ps; paths through a slice's boundary +42.4 ps setup and +40.6 ps hold | `make flat-timing`, run 61 |
| Static IR drop at 1.25 times power | 2.0% top, 0.4% slice | slice 0.32% VDD, 0.31% VSS; top VDD 1.82%, VDD_SW 1.84%, VSS 1.82%, with the slices' current; SRAM powers are estimates; maps in [runs/drop_maps](runs/drop_maps) | slice and top full sign-off, run 61 |
| SLVT share | at most 25% of cells | slice 9.5%, top 13.9%, unit 10.2% | `make slvt-check`, run 61 |
| Coverage of the RTL by the bench | 90% of lines and branches | passes: slice 100% and 100%, top 99.5% and 97.2% | sign-off coverage check, run 61 |
| Mutants caught | 85% of 30, 70% of 20 in control | both levels pass; the slice catches 29 of 30 and 19 of 20 (survivors 14 and 100), the top 29 of 30 and 18 of 20 with one more proved equal (survivors 25, 95 and 105) | sign-off mutant check, run 61; [runs/bench_resets.rst](runs/bench_resets.rst) |
| Every slice output through a clamp | on the final netlist | 560 outputs, 560 clamps on VDD, pass | `make clamp-check`, run 61 |
| Scan chains and shift | every chain flushed on the netlist | 36 chains, 4,160 shift cycles, no error | `make scan-check`, run 61 |
| No unknown control output after reset | four-state run on the netlist | pass | `make xcheck`, run 61 |
| Slice outputs forced unknown | no top output unknown with the slices off and in the power-up after | fails: none while off, but `memN_req_addr` unknown for 31 cycles after the clamps open in the power-up after `rst_n`; a fix in the strip (run 57) moved the placement and was not taken | `make netlist-sim`, runs 41, 47, 55 and 61 |
| Power cycle in mid-workload | no element lost, duplicated or out of order | pass, 57 drains, 12 begun with requests in a strip's skid buffer | `make netlist-sim`, run 61 |
| Memory BIST of all 28 SRAMs | passes on the netlist | pass, slices on and off (run 61); a planted fault in each of the 28 reported at its own bit (run 41) | `make netlist-sim`, `make bad-sram-each` |
| Sign-off at both levels in every mode | SIGNOFF PASS | slice PASS (28 checks), top PASS (29 checks); lock not applicable in the clone, passed from the project's checkout | full sign-off, run 61 |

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
whole of run 61 took 138 minutes at 4 jobs: the slice's sign-off 55 minutes, the top's 79,
most of it in drc and the mutant check, which CI runs at the slice alone). `make handoff RUN=N` gathers the views for chip integration (GDS, LEF, Liberty, netlists,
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
