# Tributary-GU

Tributary-GU is the gather unit of a near-memory graph processor. It takes four 32-bit vertex
indices a cycle, turns each into the address of an element, and returns the elements in the
order of their indices on a 256-bit stream. Four slices, one per memory port, screen line
requests with a counting Bloom filter and merge requests to the same 64-byte line in a miss
table, so that only the first request for a line goes to memory. The top assigns output slots,
spreads the indices over the slices and drains a 1,024-slot output buffer in order. The target
is ASAP7 at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C. The slices are hardened partitions on a
switched supply (VDD_SW), clamped in the always-on top.

![The top of run 55, routed: four slices on the south edge, the memory-port strips under them, the channels between them, and the top's band with its eight output-buffer SRAMs across the north, drawn by make picture-final](runs/gather_unit_final.png)

The design is **not signed off**. Both levels reach GDS from a clean checkout, each with a
timing ECO on its routed database, and run 55 is the build of the present commit. The slice
passes its full sign-off (SIGNOFF PASS on run 41's layout, which run 55 carries unchanged).
The top's full sign-off on run 55 passes slack and electrical in every mode and corner and
every other check but ir (SIGNOFF OPEN, 29 checks passed). Its open item is the static drop at the output-buffer SRAMs (VDD 2.10% and VSS
2.42% against 2.0%). The top's own exit checks fail on one case, the memory request addresses
being unknown for 31 cycles in the power-up after reset. The misses, with their figures, are
in [signoff/pending](signoff/pending), and the run records in [runs/](runs/README.rst). The
ECO's reading of the clock nets as sign-off extracts them is in
[runs/clock_extraction.rst](runs/clock_extraction.rst), the memory-port work in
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

Figures come from the runs named beside them. Run 55 is the build of the present commit (the
slice of run 41, unchanged since), read by the full sign-off at both levels; a clean checkout
of commit 3ecf759 in CI rebuilt the top's final DEF byte for byte. Run 35 is the flow on
commit 1e5441c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Index rate, sustained workload | at least 4.0 a cycle | 4.00 | sign-off bench check at the slice, run 35 |
| Element rate, sustained workload | at least 4.0 a cycle | 4.00 | the same run |
| Index to line request, uncontended | at most 12 cycles | 8 | sign-off bench check at the top, commit 90165a2 |
| Slice cells (`WAYS` = 4) | about 69,000 (estimate) | 74,318 after synthesis, 82,112 in the final netlist: 73,069 logic and registers, 4,509 repair, 2,841 hold, 782 scan enable and scan out, 587 clock tree, 324 port buffers | run 41 |
| Unit cells | about 310,000 (estimate) | 390,253 in the final netlists (four slices and the top, without taps and fill), 340,500 after synthesis; the rest is hold, repair, port, clock-tree and scan-enable cells, and synthesis gave the slice 5,300 cells and the top 8,200 cells over their estimates | run 55 |
| Top cells | about 35,000 (estimate) | 43,228 after synthesis, 61,825 in the final netlist: 42,514 logic and registers, 8,435 hold, 6,816 repair, 1,726 port buffers, 1,252 clock tree, 1,082 scan enable and scan out (by instance name) | run 55 |
| Slice outline and utilization | 62% | 114.5 x 229.0 um; 62% at the floorplan, 64.9% routed | run 35 |
| Die | | 511.1 x 293.8 um | run 35 |
| Setup and hold at 714 ps, slice | no negative slack in any mode and corner | passes in func and shift at SS, TT and FF (sign-off: +24.9 ps setup, +6.6 ps hold) | slice full sign-off, run 55 |
| Setup and hold at 714 ps, top | no negative slack in any mode and corner | passes in func, slices_off and shift at SS, TT and FF (sign-off: +2.7 ps setup, +2.8 ps hold; the ECO reads +3.7 ps and 0.0 ps against its margins) | top full sign-off, run 55 |
| Flat timing across the hierarchy | no negative slack | passes: setup at SS +2.8 ps in func and +3.3 ps in slices_off, hold at FF +4.6 ps; paths through a slice's boundary +47.3 ps setup and +38.0 ps hold | `make flat-timing`, run 55 |
| Static IR drop at 1.25 times power | 2.0% top, 0.4% slice | slice 0.32%; top VDD 2.10%, VSS 2.42% (fail, at output-buffer SRAMs), VDD_SW passes with the slices' current; SRAM powers are estimates | slice and top full sign-off, run 55 |
| SLVT share | at most 25% of cells | slice 9.5%, top 15.5%, unit 10.5% | `make slvt-check`, run 55 |
| Coverage of the RTL by the bench | 90% of lines and branches | passes at both levels | sign-off coverage check, run 55 |
| Mutants caught | 85% of 30, 70% of 20 in control | both levels pass; the slice catches 29 of 30 and 19 of 20 (survivors 14 and 100), the top left survivors 4, 25, 95 and 105, of which a new test catches 4 and a proof shows 95 equal while 25 and 105 stay (top's check not yet rerun) | sign-off mutant check, run 55; [runs/bench_resets.rst](runs/bench_resets.rst) |
| Every slice output through a clamp | on the final netlist | 560 outputs, 560 clamps on VDD, pass | `make clamp-check`, run 55 |
| Scan chains and shift | every chain flushed on the netlist | 36 chains, 4,160 shift cycles, no error | `make scan-check`, run 55 |
| No unknown control output after reset | four-state run on the netlist | pass | `make xcheck`, run 55 |
| Slice outputs forced unknown | no top output unknown with the slices off and in the power-up after | fails: none while off, but `memN_req_addr` unknown for 31 cycles after the clamps open in the power-up after `rst_n` | `make netlist-sim`, runs 41, 47 and 55 |
| Power cycle in mid-workload | no element lost, duplicated or out of order | pass, 57 drains, 12 begun with requests in a strip's skid buffer | `make netlist-sim`, run 55 |
| Memory BIST of all 28 SRAMs | passes on the netlist | pass, slices on and off (run 55); a planted fault in each of the 28 reported at its own bit (run 41) | `make netlist-sim`, `make bad-sram-each` |
| Sign-off at both levels in every mode | SIGNOFF PASS | slice PASS (29 checks); top OPEN (29 checks passed, ir open) | full sign-off, run 55 |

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
slice's full sign-off took 61 minutes at 3 jobs on run 55, the top's 97 minutes at 4 jobs,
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
