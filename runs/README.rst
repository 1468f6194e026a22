Runs
====

Each row is one run of the flow at full size on the RTL of its day. Up to placement, slack
is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates and 20 ps of setup
uncertainty, on wires estimated from the placement, and overflow is the global placer's
final density overflow. From the clock tree on, slack is the worst of the slow and fast
corners with propagated clocks, on estimated wires up to global routing and on extracted
wires after detailed routing, and overflow is that of the global route. Area is the
standard-cell area of the level (cells and taps, without SRAMs and slices). The records
below the table give the cause and fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - slice
     - placed
     - -8.6
     - -8.6
     - -9.7
     - 0.098
     - not routed
     - 13,051
     - `First slice layout <slice_first_layout.rst>`_
   * - 2
     - top
     - placed
     - -848.9
     - -207,962
     - 31.2
     - 0.09
     - not routed
     - 8,370
     - `Memory ports of the top <top_memory_ports.rst>`_
   * - 3
     - top
     - placed
     - -437.9
     - -240,705
     - -8.6
     - 0.09
     - not routed
     - 8,383
     - `Memory ports of the top <top_memory_ports.rst>`_
   * - 4
     - slice
     - placed
     - 0.1
     - 0.0
     - -8.7
     - 0.099
     - not routed
     - 11,785
     - `Clean rebuild <clean_rebuild.rst>`_
   * - 4
     - top
     - placed
     - -714.3
     - -100,787
     - -6.4
     - 0.090
     - not routed
     - 8,302
     - `Clean rebuild <clean_rebuild.rst>`_
   * - 5
     - slice
     - placed
     - 19.5
     - 0.0
     - -8.7
     - 0.099
     - not routed
     - 11,802
     - `Setup repair at placement <setup_repair.rst>`_
   * - 5
     - top
     - placed
     - -182.6
     - -21,139
     - 3.2
     - 0.089
     - not routed
     - 8,313
     - `Setup repair at placement <setup_repair.rst>`_
   * - 6
     - top
     - placed
     - -186.6
     - -29,136
     - 31.7
     - not read
     - not routed
     - not read
     - `Setup repair at placement <setup_repair.rst>`_
   * - 7
     - top
     - placed
     - -203.9
     - -27,371
     - 4.7
     - 0.087
     - not routed
     - 8,283
     - `Drop estimate of the top's VDD <top_drop_estimate.rst>`_
   * - 8
     - slice
     - clock tree
     - -0.9
     - -2.4
     - -10.5
     - not routed
     - not routed
     - 12,466
     - `Clock tree and routing of the slice <slice_clock_tree_route.rst>`_
   * - 9
     - slice
     - clock tree
     - -23.1
     - -1,173
     - 0.8
     - not routed
     - not routed
     - not read
     - `Clock tree and routing of the slice <slice_clock_tree_route.rst>`_
   * - 10
     - slice
     - global route
     - -15.2
     - -437
     - -11.1
     - 0
     - not routed
     - 12,399
     - `Clock tree and routing of the slice <slice_clock_tree_route.rst>`_
   * - 11
     - slice
     - routed
     - -4.7
     - -28.8
     - -3.3
     - 0
     - 655
     - not read
     - `Clock tree and routing of the slice <slice_clock_tree_route.rst>`_
   * - 12
     - slice
     - routed
     - -3.5
     - -16.8
     - -12.3
     - 0
     - 0
     - 12,477
     - `Clock tree and routing of the slice <slice_clock_tree_route.rst>`_
   * - 13
     - slice
     - routed
     - 3.9
     - 0.0
     - 2.7
     - 0
     - 0
     - 12,497
     - `Clock tree and routing of the slice <slice_clock_tree_route.rst>`_
   * - 14
     - slice
     - routed
     - 6.5
     - 0.0
     - 2.6
     - 0
     - 0
     - 12,457
     - `Clock tree and routing of the slice <slice_clock_tree_route.rst>`_
   * - 15
     - top
     - clock tree
     - 0.5
     - 0.0
     - -10.4
     - not routed
     - not routed
     - 8,742
     - `Clock tree of the top <top_clock_tree.rst>`_
   * - 16
     - top
     - global route
     - -63.4
     - -5,782
     - 5.6
     - 0
     - not routed
     - 9,237
     - `Clock tree of the top <top_clock_tree.rst>`_
   * - 17
     - top
     - global route
     - -37.9
     - -93
     - -13.0
     - 0
     - not routed
     - 9,348
     - `Clock tree of the top <top_clock_tree.rst>`_
   * - 18
     - top
     - clock tree
     - -12.4
     - -1,221
     - 5.1
     - not routed
     - not routed
     - 8,901
     - `Clock tree of the top <top_clock_tree.rst>`_

   * - 19
     - slice
     - routed
     - 6.5
     - 0.0
     - 2.6
     - 0
     - 0
     - 12,457
     - `Landing checks from a clean clone <landing_checks.rst>`_
   * - 19
     - top
     - placed
     - 16.5
     - 0.0
     - -7.8
     - not read
     - not routed
     - 8,375
     - `Landing checks from a clean clone <landing_checks.rst>`_
   * - 20
     - slice
     - global route
     - -11.9
     - not read
     - -26.3
     - 0
     - not routed
     - not read
     - `Memory ports of the top <top_memory_ports.rst>`_
   * - 21
     - top
     - global route
     - -94.2
     - not read
     - -32.9
     - 10,765
     - not routed
     - not read
     - `Memory ports of the top <top_memory_ports.rst>`_
   * - 22
     - slice
     - routed
     - -1.8
     - -5.0
     - -17.7
     - 0
     - 0
     - not read
     - `Memory ports of the top <top_memory_ports.rst>`_
   * - 22
     - top
     - global route
     - -382.2
     - -74,172
     - -23.4
     - 2,437
     - not routed
     - not read
     - `Memory ports of the top <top_memory_ports.rst>`_
   * - 23
     - slice
     - routed, filled, GDS
     - -2.3
     - -3.6
     - 4.5
     - 0
     - 0
     - 12,477
     - `Memory ports of the top <top_memory_ports.rst>`_
   * - 23
     - top
     - clock tree
     - -0.3
     - -0.3
     - -39.2
     - not routed
     - not routed
     - 9,805
     - `Memory ports of the top <top_memory_ports.rst>`_
   * - 24
     - top
     - clock tree
     - -6.2
     - -6.2
     - -56.8
     - not routed
     - not routed
     - 9,821
     - `Memory ports of the top <top_memory_ports.rst>`_
   * - 26
     - slice
     - routed, filled, GDS
     - 1.2
     - 0.0
     - -1.3
     - 0
     - 0
     - 12,483
     - `Clock branches for the memory-port strips <top_strip_clock.rst>`_
   * - 27
     - top
     - global route
     - not read
     - not read
     - not read
     - 6,924
     - not routed
     - 9,702
     - `Top routing <top_routing.rst>`_
   * - 28
     - top
     - routed, filled, GDS
     - -18.2
     - -1,915.7
     - 3.5
     - 0
     - 0
     - 10,130
     - `Top routing <top_routing.rst>`_
   * - 29
     - slice
     - routed, filled, GDS
     - -3.1
     - -22.1
     - 3.8
     - 0
     - 0
     - not read
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 29
     - top
     - routed, filled, GDS
     - -8.4
     - -18.4
     - -23.4
     - 0
     - 0
     - 10,175
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 30
     - slice
     - routed, filled, GDS
     - -1.0
     - not read
     - 1.9
     - 0
     - 0
     - not read
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 31
     - top
     - routed, filled, GDS
     - -22.2
     - -1,465.9
     - -6.6
     - 0
     - 0
     - not read
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 32
     - top
     - global route
     - -167.6
     - not read
     - -29.2
     - 68
     - not routed
     - not read
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 33
     - top
     - routed, filled, GDS
     - -3.4
     - not read
     - -20.8
     - 0
     - 0
     - not read
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 34
     - top
     - ECO, filled, GDS
     - 3.6
     - 0.0
     - 2.1
     - 0
     - 0
     - not read
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 35
     - slice
     - ECO, filled, GDS
     - 2.1
     - 0.0
     - 0.5
     - 0
     - 0
     - 12,571
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 35
     - top
     - ECO, filled, GDS
     - -14.9
     - -839.4
     - 2.3
     - 0
     - 0
     - 10,338
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 36
     - top
     - global route
     - -82.2
     - not read
     - -0.4
     - 0
     - not routed
     - not read
     - `Scan enable, test_mode and the ECO stage <scan_enable_eco.rst>`_
   * - 37
     - top
     - ECO, filled, GDS
     - 2.3
     - 0.0
     - -2.5
     - 0
     - 0
     - 10,305
     - `Registered memory ports and the strips' clock <memory_port_strip.rst>`_
   * - 38
     - slice
     - ECO, filled, GDS
     - -4.6
     - -35.0
     - 2.2
     - 0
     - 0
     - 12,520
     - `Registered memory ports and the strips' clock <memory_port_strip.rst>`_
   * - 38
     - top
     - ECO, filled, GDS
     - -8.2
     - -44.7
     - -1.0
     - 0
     - 0
     - 10,495
     - `Registered memory ports and the strips' clock <memory_port_strip.rst>`_
   * - 39
     - slice
     - ECO, filled, GDS
     - 18.0
     - 0.0
     - 7.1
     - 0
     - 0
     - 12,482
     - `Registered memory ports and the strips' clock <memory_port_strip.rst>`_
   * - 39
     - top
     - ECO, filled, GDS
     - 4.3
     - 0.0
     - -1.3
     - 0
     - 0
     - 10,286
     - `Registered memory ports and the strips' clock <memory_port_strip.rst>`_
   * - 40
     - top
     - ECO, filled, GDS
     - -14.2
     - not read
     - -2.7
     - 0
     - 0
     - not read
     - `Registered memory ports and the strips' clock <memory_port_strip.rst>`_
   * - 41
     - slice
     - ECO, filled, GDS
     - 24.0
     - 0.0
     - 6.7
     - 0
     - 0
     - 12,482
     - `Registered memory ports and the strips' clock <memory_port_strip.rst>`_
   * - 41
     - top
     - ECO, filled, GDS
     - -15.6
     - -16.5
     - 2.0
     - 0
     - 0
     - 10,431
     - `Registered memory ports and the strips' clock <memory_port_strip.rst>`_
   * - 42
     - top
     - ECO (placed at -88.3)
     - -24.7
     - -1,659.3
     - -2.9
     - 0
     - 0
     - 10,654 (routed)
     - `Memory ready into the strips <memory_port_ready.rst>`_
   * - 43
     - top
     - ECO, filled, GDS
     - -8.6
     - -8.6
     - 1.0
     - 0
     - 0
     - not read
     - `Memory ready into the strips <memory_port_ready.rst>`_
   * - 44
     - top
     - ECO, filled, GDS
     - 0.5
     - 0.0
     - -3.0
     - 0
     - 0
     - 10,430
     - `Memory ready into the strips <memory_port_ready.rst>`_
   * - 45
     - top
     - clock tree (placed at -95.6)
     - -30.3
     - not read
     - 0.8
     - not run
     - not run
     - not read
     - `Memory ready into the strips <memory_port_ready.rst>`_
   * - 46
     - top
     - ECO, filled, GDS
     - 2.2
     - 0.0
     - -2.6
     - 0
     - 0
     - 10,416
     - `Memory ready into the strips <memory_port_ready.rst>`_
   * - 47
     - top
     - ECO, filled, GDS
     - -0.1
     - -0.2
     - -2.8
     - 0
     - 0
     - 10,446
     - `Memory ready into the strips <memory_port_ready.rst>`_
   * - 48
     - top
     - global route (placed at -156.7)
     - -31.2
     - not read
     - -11.1
     - 0
     - not run
     - not read
     - `Memory ready into the strips <memory_port_ready.rst>`_
   * - 49
     - top
     - ECO, filled, GDS
     - -10.9
     - -90.6
     - -18.1
     - 0
     - 0
     - 10,535
     - `Top static IR drop <top_ir_drop.rst>`_
   * - 50
     - top
     - ECO on run 47, filled
     - 0.8
     - 0.0
     - 0.4
     - 0
     - 0
     - 10,425
     - `Clock nets as sign-off extracts them <clock_extraction.rst>`_
   * - 51
     - top
     - ECO, filled, GDS
     - -11.7
     - -30.3
     - -9.0
     - 0
     - 0
     - 10,535
     - `Top static IR drop <top_ir_drop.rst>`_
   * - 52
     - top
     - ECO, filled, GDS
     - -0.9
     - -0.9
     - 0.0
     - 0
     - 0
     - 10,359
     - `Top static IR drop <top_ir_drop.rst>`_
   * - 53
     - top
     - ECO, filled, GDS
     - -8.1
     - -62.4
     - -12.4
     - 0
     - 0
     - 10,632
     - `Top static IR drop <top_ir_drop.rst>`_
   * - 54
     - top
     - ECO on run 52, filled
     - 0.0
     - 0.0
     - 0.0
     - 0
     - 0
     - 10,358
     - `Clock nets as sign-off extracts them <clock_extraction.rst>`_
   * - 55
     - top
     - ECO on run 52, filled, GDS
     - 3.7
     - 0.0
     - 0.0
     - 0
     - 0
     - 10,356
     - `Clock nets as sign-off extracts them <clock_extraction.rst>`_
   * - 56
     - top
     - ECO, filled, GDS
     - 2.6
     - 0.0
     - -0.8
     - 0
     - 0
     - 10,334
     - `Top static IR drop <top_ir_drop.rst>`_
   * - 57
     - top
     - ECO, filled, GDS
     - -4.7
     - -25.1
     - -12.0
     - 0
     - 0
     - 10,487
     - `Memory ready into the strips <memory_port_ready.rst>`_
   * - 58
     - top
     - ECO, filled, GDS
     - 3.1
     - 0.0
     - -0.8
     - 0
     - 0
     - 10,334
     - `Top static IR drop <top_ir_drop.rst>`_
   * - 59
     - top
     - ECO, filled, GDS
     - 3.1
     - 0.0
     - -0.8
     - 0
     - 0
     - 10,334
     - `Top static IR drop <top_ir_drop.rst>`_
   * - 60
     - top
     - ECO, filled, GDS
     - 3.1
     - 0.0
     - -0.8
     - 0
     - 0
     - 10,334
     - `Top static IR drop <top_ir_drop.rst>`_
   * - 61
     - both
     - full sign-off, handoff
     - 3.1
     - 0.0
     - -0.8
     - 0
     - 0
     - 10,334
     - `Top sign-off <top_signoff.rst>`_
   * - 62
     - top
     - ECO, filled, GDS
     - 3.1
     - 0.0
     - -0.8
     - 0
     - 0
     - 10,334
     - `Top RTL mends and their layout <top_rtl_mends.rst>`_
   * - 63
     - top
     - ECO, filled, GDS
     - -24.2
     - not kept
     - -3.9
     - 0
     - 0
     - not kept
     - `Top RTL mends and their layout <top_rtl_mends.rst>`_
   * - 64
     - top
     - ECO, filled, GDS
     - -18.8
     - not kept
     - -5.6
     - 0
     - 0
     - not kept
     - `Top RTL mends and their layout <top_rtl_mends.rst>`_
   * - 65
     - top
     - full sign-off
     - -5.1
     - -29.9
     - 2.0
     - 0
     - 0
     - 10,537
     - `Top RTL mends and their layout <top_rtl_mends.rst>`_
   * - 66
     - top
     - ECO, filled, GDS
     - 3.9
     - 0.0
     - -11.4
     - 0
     - 0
     - 10,461
     - `Top RTL mends and their layout <top_rtl_mends.rst>`_
   * - 67
     - top
     - ECO, filled, GDS
     - -3.6
     - -21.0
     - 3.9
     - 0
     - 0
     - 10,537
     - `Top RTL mends and their layout <top_rtl_mends.rst>`_
   * - 68
     - top
     - ECO, filled, GDS
     - -5.5
     - -45.4
     - 3.2
     - 0
     - 0
     - 10,537
     - `Top RTL mends and their layout <top_rtl_mends.rst>`_
   * - 69
     - top
     - full sign-off
     - -3.6
     - -21.0
     - 3.9
     - 0
     - 0
     - 10,537
     - `Top RTL mends and their layout <top_rtl_mends.rst>`_
   * - 70
     - top
     - ECO, filled, GDS
     - -1.6
     - -1.9
     - -8.5
     - 0
     - 0
     - 10,526
     - `Top TMS reset mend and its layout <top_tms_reset.rst>`_
   * - 71
     - top
     - ECO, filled, GDS
     - -2.5
     - -5.8
     - -8.8
     - 0
     - 0
     - 10,487
     - `Top TMS reset mend and its layout <top_tms_reset.rst>`_
   * - 72
     - top
     - ECO, filled, GDS
     - -12.4
     - -14.6
     - -3.7
     - 0
     - 1
     - not kept
     - `Top TMS reset mend and its layout <top_tms_reset.rst>`_
   * - 73
     - top
     - full sign-off
     - 0.6
     - 0.0
     - -4.0
     - 0
     - 0
     - 10,518
     - `Top TMS reset mend and its layout <top_tms_reset.rst>`_
   * - 74
     - top
     - sign-off slack failed
     - 1.7
     - 0.0
     - -2.2
     - 0
     - 0
     - 10,601
     - `Top port budgets without clock path credit <top_port_credit.rst>`_
   * - 75
     - top
     - full sign-off
     - -0.5
     - -0.8
     - -2.8
     - 0
     - 0
     - 10,601
     - `Top port budgets without clock path credit <top_port_credit.rst>`_

Hold is reported but not repaired before the clock tree; negative hold at placement is
expected there. Run 10 stopped at the gate after global routing. Run 11 gives the slack of
its repaired global route, since the router's faults stopped the extraction, and runs 12
to 14 give extracted slack. Runs 16 and 17 of the top stopped at the same gate and give
the slack of their repaired global route. Run 16's clock tree gave 10.0 ps of setup and
-11.0 ps of hold. Runs 20 to 22 were experiments on the memory ports whose areas were not
read; run 21's top read a power grid that was being reworked. Run 23 is the flow from a
clean build folder on commit b731910, and run 24 the top again with its request clamps back
in the strips. Run 26 is the slice on commit e5c3545 (the wider scan-enable buffers and the
reworked grid), the slice that runs 27 and 28 and both sign-off runs read. Run 27 is the top
with the strip branches and a 46.4 um band, whose global route did not converge; its area is
that of its clock tree stage. Run 28 is the top on commit 9592860 with a 55.1 um band, routed
with its gate at -50 ps. Run 29 is the flow on commit aedd760, from a clean build folder on a
new machine; its sign-off runs found the test controls' slew. Runs 30 to 34 and 36 fixed that
beside the main build and were judged by sign-off's electrical and slack checks alone. From run
34 on, the last stage before the final one is the timing ECO, timed one corner a session, so
its slack is the worse of the two sessions. Run 35 is the flow on commit 1e5441c, which both
full sign-off runs read (`Slice sign-off <slice_signoff.rst>`_, `Top sign-off
<top_signoff.rst>`_). Run 37 is the top with the registered memory ports
and the fixed scan-enable tree (commit 6631cf6), run 38 both levels from synthesis with the
slice's packed arrays and the via resistances (commit 1edc94f), and run 39 both levels on
commit fbafee1, whose slice had its own full sign-off run and whose top was read by
sign-off's slack and electrical checks.

Run 40 is the build of commit da473cf and run 41 that of commit 6bcb406, as CI made it. Runs
42 to 48 are the top on the memory-port work of this record's last entry. Run 42's new strip
logic stood in the channels, run 45 placed the clamp-enable copies and run 48 a change to the
strip's output stage, and each read far worse at placement than runs 43, 44, 46 and 47, which
all placed at +26.2 ps. Runs 45 and 48 were stopped there. Run 47 is the build of commit
71d2d84, with its top's GDS merged again with run 41's slice GDS, which
differs from a fresh merge only in its timestamps (its database, netlist, SPEF and views are
identical), so that the slice's full sign-off on run 41 stands for the top's run.

Runs 49 to 55 are the top with the sign-off clock parasitics in its ECO and the grid work of
`Top static IR drop <top_ir_drop.rst>`_. Runs 49 and 51 carry the whole reworked grid, run 53
its M7 pairs over the SRAMs and run 52 its M8, M9 and bump changes alone, which placed the top
exactly as run 47 did. Runs 50, 54 and 55 are the ECO alone, rerun on the routed databases of
runs 47 and 52 as it changed, and run 55 is the build of the commit that carries these rows.
Their slack is the ECO's own against its margins on the memory inputs (4 ps of hold and 4 ps
of setup).

Runs 56 to 60 are the top with the SRAMs' straps built after placement and a VDD bump at the
strip's east end, all placed as run 55. Run 57 adds the memory port's output stage that loads
zeros without a request, which moved the placement. Runs 58 to 60 add the ECO's third pass
and its slew rounds, run 60 in the form that the build of the present commit carries. Run 61
is ``make signoff`` and ``make handoff RUN=61`` in a fresh clone of commit 059e3fa with an
empty build folder. It rebuilt run 60's top and run 55's slice DEF byte for byte, and gave
SIGNOFF PASS at both levels; its row gives the top's ECO figures.

Runs 62 to 66 were built on this machine after it was replaced, each from an empty build
folder or from the previous run's folder with the stages that its commit changed. Run 62 is the
flow on commit 17b70ca and gave run 60's ECO figures and cell count. Runs 63 to 66 lay out the
top's RTL mends of the memory test, the dropped-beat count, the checks in scan test and the
request stage: run 63 as the flow stood, run 64 with the registers behind each clock gate
gathered after global placement, run 65 with the strip attach that joins gates feeding each
other, and run 66 with an attach by inputs alone, which was taken back. Runs 67 and 68 add the
ECO's last swaps for flat timing to run 65, two strip leaves and a branch buffer in turn, and
run 69 is run 67's configuration built again at the commit that the sign-off read. The slice
is run 41's layout in each of them (the same final DEF). Run 69 is the layout of the top's full
sign-off and of the netlist checks, beside the slice's own sign-off on run 65's build
(`Top RTL mends and their layout <top_rtl_mends.rst>`_). The rows give the ECO's own figures
against its 4 ps margins on the memory inputs.

Runs 70 to 73 lay out the top with the test access port's mend, from run 64's build folder
with the stages that each change redid. Run 70 is the flow as run 69 left it, run 71 adds the
ECO's branches round and its port delays against the unit's mean, run 72 trims one branch and
moves a clamp in the ECO's first pass, and run 73 moves the clamp in the third pass instead.
Run 73 is the layout of the top's full sign-off and of the netlist checks, beside the slice's
own sign-off on the same slice files (`Top TMS reset mend and its layout <top_tms_reset.rst>`_).
Run 72's cell area was not kept, since its build folder went on to run 73.

Run 74 is ``make flow THREADS=8`` at commit 760b882 from an empty build folder on a new
machine, with the top's ECO timing every port budget also from the unit's mean clock arrival
with no clock path credit. Its slice is run 41's layout and its top's placement, clock tree
and route are run 73's. The top's sign-off failed its slack check on port 3's memory ready,
which the ECO had closed against the clock nets of the database before its branch trim. Run 75
is the flow at commit 159ec94 in the same build folder, which routes the trim in a round of its
own and redid the ECO and final stages. Run 75 is the layout of the top's full sign-off, of flat
timing and of the netlist checks, beside the slice's own sign-off on run 74's slice files, the
same as run 75's (`Top port budgets without clock path credit <top_port_credit.rst>`_). Both
rows give the ECO's own figures against its 4 ps margins on the memory inputs.

The netlist checks on run 41's final netlists, and their failures on bad inputs, are recorded
in `Netlist checks <netlist_checks.rst>`_. The equivalence of the last netlists, and its
failures on bad inputs, is recorded in
`Equivalence of the last netlists <equivalence_last_netlists.rst>`_. The floorplan and scan
check is recorded in `Floorplan check on a bad input <floorplan_check_fails.rst>`_, and the early sign-off of run 5 in `Early sign-off on the
placed levels <early_signoff.rst>`_.
The testbench's reset tests and the mutant survivors of both levels are recorded in `Reset
tests and mutant survivors <bench_resets.rst>`_.

The pictures ``gather_slice_final.png`` and ``gather_unit_final.png`` are of the routed slice
(run 41, unchanged since) and top of run 75, with their wires and without fill, the top's made
by ``make picture-final`` in run 75's build folder. The drop maps in ``drop_maps/`` are of run
75's top sign-off, drawn by ``make drop-maps RUN=75``, and of the slice's sign-off on run 74's
slice files, drawn by the same rule with ``RUN=74``. The pictures ``gather_slice_place.png`` and ``gather_unit_place.png`` are of the placed slice and top of run 35. They are
generated by ``make picture`` (``flow/common/picture.tcl`` with the rule in ``tools/``),
which shrinks the full-size pictures in ``build/LEVEL/reports/``.
