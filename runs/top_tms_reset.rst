Top TMS reset mend and its layout
=================================

A TMS reset that ended with ``tck`` stopped left the memory test running. The test access
port cleared ``RUN`` and selected ``IDCODE`` only at a rising edge of ``tck`` taken while its
state register already held Test-Logic-Reset, which is the sixth edge of a TMS reset. From
Pause-DR the fifth edge enters the state, so with ``tck`` stopped after it the memory test kept
the 28 SRAMs. The mend clears both from the next state, so the edge that enters
Test-Logic-Reset acts (``rtl/top/tap_controller.sv``). The slice's RTL and layout are
unchanged.

The test and its failure
------------------------

``bist_tms_reset_tck_stopped`` (bist) takes the port from Pause-DR to Test-Logic-Reset in five
edges with ``RUN`` at 1, holds ``tck`` low, offers 100 groups 100 cycles later, and only then
restarts ``tck`` to read ``RUN`` and ``DONE``. The 4-cycle check of ``bist_tms_reset`` now
starts from Shift-DR, where the fifth edge enters the state, and counts from that edge. On the
RTL of commit 05719f6 (the simulator, seed 1) both fail and both pass on the mended RTL:

.. code-block:: text

   new test, old RTL:
   ERROR: rtl/slice/bloom_filter.sv:131: [ProcAssertFail] ... u_slice0.u_filter.g_bank[0].no_decrement_at_0
   ERROR cycle 63108 (45058.755 ns): port 0: request for line aaaaaaaaaa, which no index in flight needs
   SUMMARY test=bist seed=1 cycles=69050 errors=1199
   4-cycle check, old RTL:
   ERROR cycle 66933 (47790.162 ns): 81 element groups not delivered within 6000 cycles
   mended RTL:
   CHECK cycle 63352: bist: tms reset from Pause-DR with tck stopped after the fifth edge, traffic served

The new test needs a stopped ``tck``, so the bench's ``tck`` now stops low while a flag is
cleared. Every other run keeps it running. All twelve runs pass in Verilator as well, in 38.2 s
together on an idle machine (35.6 s before), against the 40 s that the sign-off command's guide
asks for.

Layout
------

Synthesis of the mended top gave 43,168 cells against 42,948, and the placement differs
throughout, so the top was laid out again (runs 70 to 73). The slice is run 41's layout in each
of them. Each run is the flow at the working copy of its day, and the table gives the ECO's own
figures against its 4 ps margins on the memory inputs, then sign-off's slack and electrical
checks (``signoff run --only slack,electrical``) and flat timing.

.. list-table:: The top's layouts (ps)
   :header-rows: 1

   * - Run
     - Change
     - ECO setup
     - ECO hold
     - Sign-off setup
     - Sign-off hold
     - Slew over the limit
     - Flat setup at SS
   * - 70
     - the mended RTL, run 69's flow
     - -1.6
     - -8.5
     - +1.8
     - -0.85
     - 2 pins, 203.7 ps
     - -2.87 (flow SPEF)
   * - 71
     - branch trims on branches 0, 2 and 3, ports against the unit's mean
     - -2.5
     - -8.8
     - -6.4
     - +5.6
     - 2 pins, 203.5 ps
     - -1.89 (flow SPEF), -0.36 (sign-off parasitics)
   * - 72
     - branch 3 alone, clamps moved in the first pass
     - -12.4
     - -3.7
     - not run
     - not run
     - not run
     - not run
   * - 73
     - clamps moved in the third pass
     - +0.6
     - -4.0
     - +0.9
     - +4.4
     - none
     - -4.40 (sign-off parasitics), -7.74 (flow SPEF)

Run 70 first stopped in the ECO's slew pass, which tried to size a buffer of the scan enable's
tree (ODB-0368 on ``scan_en_tree_extra_3``). That tree is held against repair, not against the
pass's own sizing, so the pass now lifts the hold for the swap. Run 70's ECO then read port 3's
request registers 8.5 ps short of hold at FF, and sign-off read five of port 3's response
registers 0.85 ps short. Port 3's strip was clocked late: timed as the ECO reads the routed
clock, branch 3 came out 10.7 ps (SS) and 16.4 ps (FF) after the mean over every register,
where the tree stage had balanced it to 4.1 and 10.4 ps. On run 69 the same branch had come out
earlier than the tree stage's figures, at -1.5 and +5.2 ps, so no fixed allowance at the tree
stage serves both layouts.

.. code-block:: text

   branch offsets from the mean over every register, SS / FF (ps)
              tree stage (run 70)   routed, ECO's view (run 69)   routed, ECO's view (run 70)
   branch 2     -2.8 /  5.3            -10.4 / 0.2                    5.8 / 13.2
   branch 3      4.1 / 10.4             -1.5 / 5.2                   10.7 / 16.4

The ECO now starts with a branches round. It times the routed database at SS and FF, with the
clock nets as sign-off extracts them, and moves each listed branch toward its target by
removing delay buffers from the end of its chain or by resizing them. Its target is run 69's
branch 3 (-1.5 ps at SS and +5.2 ps at FF), whose memory inputs passed sign-off with +5.0 ps of
setup and +5.1 ps of hold. On run 71 a BUFx3 in place of branch 3's first delay buffer (its
smaller input pin shortens the trunk's wire delay to it) left the branch 2.2 ps from the
target, and sign-off read hold +5.6 ps. The same trim of branch 2 left port 2's ready paths 6.4
ps short of setup at SS, because their window sits later than port 3's, so from run 72 on only
branch 3 is listed.

Run 71 also times the ports against the unit's mean as well as the top's own. Flat timing counts
the budgets from the mean over every register of the unit, four fifths of which are in the
slices, and the ECO estimates that mean from the slices' clock pins, their register count and
their views' clock tree paths: 6.2 ps before the top's mean at SS and 1.2 ps at FF. The port
delays are shifted by that difference. It did not clear the AHB read data in flat timing (below).

The slew misses of runs 70 and 71 are the input of slice 3's ``req_ready`` clamp. The slice's
output cannot take a faster driver, and the clamp stood 41.4 um from the pin in the row of
north-edge clamps. The ECO now moves the one load of a block output that is near the slew limit
beside its pin. Moved in the first pass, together with the whole repair, two clamps took the
router 17 minutes of detailed routing and left the ECO 12.4 ps short of setup with one router
violation (run 72, not checked further). Moved in the third pass, which changes about 60 cells,
the clamp cleared the slew and the route stayed clean (run 73).

Run 69's last swaps (two LVT leaves of branch 3 and one SLVT register) were made for run 65's
layout and clock the strip later, which the new layout's hold cannot afford. They are kept in
``flow/retired/run69_last_swaps.tcl`` and run at commit 05719f6.

Flat timing
-----------

Flat timing misses by 4.40 ps on run 73, on the output ``ahb_hrdata[27]`` at SS in ``func``.
The path is the AHB read register through the read multiplexer to the pin. In the top's own
view the port budget counts from a top register whose clock path shares most of the read
register's, and the common path's pessimism is credited back (23.7 ps on run 71's
``ahb_hrdata[14]``). In flat timing the reference is a slice register, which shares only the
clock port and the trunk's root, so the credit is 6.8 ps. The ECO's shift by the difference of
the means does not cover that. The check now reads each level's sign-off parasitics; with the
flow's own SPEF the same end reads -7.74 ps.

.. code-block:: text

   ahb_hrdata[27] at SS in func, flat timing with sign-off's parasitics (run 73)
     372.2  u_ahb_regs.read_group[0]$_SDFF_PP0_/CLK
     670.0  ahb_hrdata[27] (out)                 data arrival
     319.8  u_slice0/u_release.g_register[0].g_half[1].half_q[33]$_DFF_P_/CLK   reference
       6.8  clock reconvergence pessimism
     665.6  data required                         slack -4.40

A mend would time the ports in the ECO against a reference that shares no clock path, or
speed up the read multiplexer by the same margin. Neither is in run 73, so the miss is listed
as ``gather_unit.flat_timing`` and the design is not signed off. Runs 74 and 75 take the first
(record Top port budgets without clock path credit).

Sign-off
--------

The top's full sign-off on run 73 gave SIGNOFF PASS with 29 checks in 80 minutes. It ran with
``--record``, so it wrote its figures to ``runs/signoff.csv`` and its record check had nothing to
compare. Setup is +0.9 ps (``func`` at SS, port 3's ready into its request registers) and hold
+4.4 ps (``func`` at FF, ``idx_data[38]`` into the intake), power 487.8 mW, the drop 1.83% on VDD,
1.84% on VDD_SW and 1.82% on VSS, port skew 14.0 ps, coverage 99.8% of lines and 99.5% of
branches, and the mutant check 27 of 30 and 18 of 20 with the survivors of run 69 (record Top
sign-off). The slice's full sign-off ran again on the new bench and RTL with the same slice
files and gave SIGNOFF PASS with 29 checks (record Slice sign-off). Setup at SS is the top's
narrowest figure: the memory-ready window of port 3 leaves 0.9 ps at sign-off and the ECO's own
hold at FF 4.0 ps short of its margins.

Netlist checks
--------------

On run 73's final netlists the clamp check (560 of 560 on VDD), the scan check (36 chains,
4,166 shift cycles), the check of unknown outputs after reset (465 cycles) and the slices-off,
power-cycle and memory-test runs pass (``make netlist-checks``, 2 minutes on 4 threads). The
memory-test run there includes the new test. SLVT is 15.7% of the top's cells, 9.5% of the
slice's and 10.5% of the unit's.
