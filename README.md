# Tributary-GU

Tributary-GU is the gather unit of a near-memory graph processor. It takes four 32-bit vertex
indices a cycle, turns each into the address of an element, and returns the elements in the
order of their indices on a 256-bit stream. Four slices, one per memory port, screen line
requests with a counting Bloom filter and merge requests to the same 64-byte line in a miss
table, so that only the first request for a line goes to memory. The top assigns output slots,
spreads the indices over the slices and drains a 1,024-slot output buffer in order. The target
is ASAP7 at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C. The slices are hardened partitions on a
switched supply (VDD_SW), clamped in the always-on top.

![The top of run 75, routed: four slices on the south edge, the memory-port strips under them, the channels between them, and the top's band with its eight output-buffer SRAMs across the north, drawn by make picture-final](runs/gather_unit_final.png)

Run 75 passes sign-off at both levels and the project's own checks: the top's full sign-off gave
SIGNOFF PASS (29 checks, the record check not applicable in the run that wrote its figures), the
slice's full sign-off gave SIGNOFF PASS (29 checks) on run 74's slice files, which run 75 keeps
byte for byte, and flat timing, the netlist checks and the SLVT check pass on run 75's final
netlists. A clean rebuild of the flow at commit cf71f77 from an empty build folder (the CI trial
of that commit) gave run 75's final DEF, netlists, SPEF and GDS of both levels byte for byte.
These were separate runs of the sign-off command and of the checks on that build; the one `make
signoff` run from a clean checkout that the requirements name as the sign-off run (about four
hours) has not been made on the present commit, so the design is not yet declared signed off.
The top's ECO closes every port budget also as the chip times it, from the unit's mean clock
arrival over every register with no clock path credit. The flow's stage figures that sign-off
does not judge, the ECO's own among them, are listed in [signoff/pending](signoff/pending), and
the run records are in [runs/](runs/README.rst): the port budgets and both layouts in
[runs/top_port_credit.rst](runs/top_port_credit.rst), the test access port's mend in
[runs/top_tms_reset.rst](runs/top_tms_reset.rst), the top's earlier mends in
[runs/top_rtl_mends.rst](runs/top_rtl_mends.rst), the drop work in
[runs/top_ir_drop.rst](runs/top_ir_drop.rst), the ECO's reading of the clock nets as sign-off
extracts them in [runs/clock_extraction.rst](runs/clock_extraction.rst), and the memory-port
work in [runs/memory_port_ready.rst](runs/memory_port_ready.rst). Run 69's last ECO swaps and
run 73's shift of the port budgets by the difference of the means, which the present layout no
longer runs, are kept in `flow/retired/` and run at commits 05719f6 and d411edf.

RTL freeze is declared at commit 66e07d4, the RTL that run 35's full sign-off runs read. From there
on, a change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit message. Since then the memory-port strip was registered (the top's sign-off report
on run 35), the strip's spare stage left the ready's fan-out (the ECO report of run 38), and
three slice arrays were packed, with the same function proved by equivalence, because the
sign-off RTL check's reader ran out of memory on them. The strip's next state was rewritten
so that the memory ready enters each register through one gate, with busy taken from
req_valid alone (run 41's ready-path table), proved equal by induction. Five faults of the
top, each with a test that failed on the RTL before its mend, changed it again: Test-Logic-Reset
by `tms` clears `RUN`, `DONE` and `FAIL` cross to `tck` by a handshake, the strips count beats
that the slices cannot see, every check of both levels is off through a scan test, and the
request stage loads zeros without an offer (runs/top_rtl_mends.rst). A sixth, found the same
way, makes the `tck` edge that enters Test-Logic-Reset clear `RUN`, so that a TMS reset after
which `tck` stops ends the memory test (runs/top_tms_reset.rst). The slice's modules gained
a `test_mode` input for their checks alone, and synthesis gives the slice's netlist byte for
byte as before.

## Targets and results

Figures come from the runs named beside them. Run 74 is the flow at commit 760b882 from an empty
build folder, with the slice's full sign-off on it, and run 75 the flow at commit 159ec94 in the
same folder, which redid the top's ECO and final stages, with the top's full sign-off, the
netlist checks and flat timing on it. The slice is run 41's layout in both, byte for byte. Run
35 is the flow on commit 1e5441c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Index rate, sustained workload | at least 4.0 a cycle | 4.00 | sign-off bench check at the slice, run 35 |
| Element rate, sustained workload | at least 4.0 a cycle | 4.00 | the same run |
| Index to line request, uncontended | at most 12 cycles | 8 | sign-off bench check at the top, commit 90165a2 |
| Slice cells (`WAYS` = 4) | about 69,000 (estimate) | 74,318 after synthesis, 82,112 in the final netlist: 73,069 logic and registers, 4,509 repair, 2,841 hold, 782 scan enable and scan out, 587 clock tree, 324 port buffers | run 41 |
| Unit cells | about 310,000 (estimate) | 392,184 in the final netlists (four slices and the top, without taps and fill), 340,440 after synthesis; the rest is hold, repair, port, clock-tree and scan-enable cells, and synthesis gave the slice 5,300 cells and the top 8,200 cells over their estimates | run 75 |
| Top cells | about 35,000 (estimate) | 43,168 after synthesis, 63,756 in the final netlist: 42,984 logic and registers, 9,740 hold, 6,823 repair, 1,695 port buffers, 1,432 clock tree, 1,082 scan enable and scan out (by instance name) | run 75 |
| Slice outline and utilization | 62% | 114.5 x 229.0 um; 62% at the floorplan, 64.9% routed | run 35 |
| Die | | 511.1 x 293.8 um | run 35 |
| Setup and hold at 714 ps, slice | no negative slack in any mode and corner | passes in func and shift at SS, TT and FF (sign-off: +24.9 ps setup, +6.6 ps hold) | slice full sign-off on run 74's slice files, which run 75 keeps |
| Setup and hold at 714 ps, top | no negative slack in any mode and corner | passes in func, slices_off and shift at SS, TT and FF (sign-off: +2.3 ps setup in func at SS on port 3's ready, +2.9 ps hold at FF on `mem0_rsp_data[117]` and port 2's ready; the ECO reads -0.5 ps and -2.8 ps against its 4 ps margins on the memory inputs) | top full sign-off, run 75 |
| Flat timing across the hierarchy | no negative slack | passes: setup at SS +5.56 ps in func (port 3's ready into its request registers) and +5.79 ps in slices_off, hold at FF +2.20 ps; paths through a slice's boundary +25.8 ps setup and +34.1 ps hold; read with each level's sign-off parasitics (+0.85 ps setup and +1.62 ps hold with the flow's own SPEF) | `make flat-timing`, run 75 |
| Static IR drop at 1.25 times power | 2.0% top, 0.4% slice | slice 0.32% VDD, 0.31% VSS; top VDD 1.83%, VDD_SW 1.84%, VSS 1.82%, with the slices' current; SRAM powers are estimates; maps in [runs/drop_maps](runs/drop_maps) | slice full sign-off, run 74; top full sign-off, run 75 |
| SLVT share | at most 25% of cells | slice 9.5%, top 15.3%, unit 10.4% | `make slvt-check`, run 75 |
| Coverage of the RTL by the bench | 90% of lines and branches | passes: slice 100% and 100%, top 99.8% and 99.5% | sign-off coverage check, runs 74 (slice) and 75 (top) |
| Mutants caught | 85% of 30, 70% of 20 in control | both levels pass; the slice catches 29 of 30 and 19 of 20 (survivors 14 and 100), the top 27 of 30 and 18 of 20 (survivors 0, 23, 25, 95 and 106) | sign-off mutant check, runs 74 (slice) and 75 (top); [runs/top_rtl_mends.rst](runs/top_rtl_mends.rst) |
| Every slice output through a clamp | on the final netlist | 560 outputs, 560 clamps on VDD, pass | `make clamp-check`, run 75 |
| Scan chains and shift | every chain flushed on the netlist | 36 chains, 4,166 shift cycles, no error | `make scan-check`, run 75 |
| No unknown control output after reset | four-state run on the netlist | pass | `make xcheck`, run 75 |
| Slice outputs forced unknown | no top output unknown with the slices off and in the power-up after | pass in the power, BIST and ports runs | `make netlist-sim`, run 75 |
| Power cycle in mid-workload | no element lost, duplicated or out of order | pass, with every stray second beat counted in `DROP_COUNT` | `make netlist-sim`, run 75 |
| Memory BIST of all 28 SRAMs | passes on the netlist | pass, slices on and off (run 75); a planted fault in each of the 28 reported at its own bit (run 41) | `make netlist-sim`, `make bad-sram-each` |
| Sign-off at both levels in every mode | SIGNOFF PASS | slice PASS (29 checks); top PASS (29 checks, the record check not applicable in the run that wrote its figures) | full sign-off, run 74 (slice) and run 75 (top) |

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
and then the netlist, SLVT and flat timing checks, the last on each level's sign-off parasitics; it is kept out of CI for its time (the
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
| `flow/` | the layout scripts, by level, the project's own checks, and in `retired/` the ECO settings that the present layout no longer runs, each with the commit at which it runs |
| `upf/` | the power intent |
| `signoff/`, `designs/` | the sign-off configuration of each level and its open items |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |
| `mk/` | make rules of the project's own checks, the hand-off and the full sign-off |
| `tools/` | everything that names the design tools |
