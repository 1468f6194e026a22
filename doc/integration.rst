Integration notes
=================

Tributary-GU is placed on the chip as one hard block, the top ``gather_unit`` with its four slices
inside, 511.056 x 293.76 um in run 75 (as in run 41). It needs two supplies, a power controller
that switches the slices' supply, a memory controller with four ports, a clock, a reset and the
test access and scan connections. These notes give what the chip must provide and what it
receives. The ports, registers and protocols are specified in the interface specification, and
the sizes and floorplan in the design plan.

The hand-off comes from run 75, whose top's ECO closes every port budget also as the chip
times it, from the unit's mean clock arrival with no clock path credit, and whose slice is run
41's layout. The slice's full sign-off gave SIGNOFF PASS on run 74's slice files, which
run 75 keeps byte for byte, and the top's full sign-off on run 75 gave SIGNOFF PASS with 29
checks, the record check not being applicable in the run that wrote its figures (the top and
slice sign-off records).

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result in run 75
   * - top
     - power
     - 488.0 mW on the workload at TT, the slices at 91.55 mW each
   * - top
     - static IR drop
     - VDD 1.83% (``trunk_strip1_leaf_11``, in the strip under slice 1), VDD_SW 1.84% (slice 2),
       VSS 1.82% (an output-buffer SRAM of bank 2), against 2.0%
   * - top
     - setup and hold
     - worst setup +2.3 ps (``func`` at SS, on port 3's ready into its request registers),
       worst hold +2.9 ps (``func`` at FF, ``mem0_rsp_data[117]`` and port 2's ready)
   * - top
     - port skew
     - 15.5 ps at SS against 35.7 ps
   * - slice
     - setup, hold, power and drop
     - +24.9 ps, +6.6 ps, 91.55 mW, 0.32% on VDD and 0.31% on VSS against 0.4%

The project's netlist checks passed on run 75's final netlists (clamps, scan shift, unknowns
after reset, slice outputs forced unknown, power cycle and BIST), and flat timing across the
hierarchy, counted from the unit's mean clock arrival over every register with each level's
sign-off parasitics, passes in every mode and corner (setup +5.56 ps at SS, hold +2.20 ps at
FF). Its narrowest ends are the memory ports' ready paths, the unit's narrowest window.

Pins
----

Signal pins stand on M5 on the north and south edges and on M4 on the east edge. The west edge has
none. Positions are the pins' placement points in the block's own coordinates, read from run 75's
final DEF. Each memory port lies under its own slice, whose south edge is 8.64 um above the
block's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge and layer
     - Span (um)
   * - clock
     - ``clk``
     - 1
     - north, M5
     - x = 255.5
   * - element stream
     - ``elem_*``
     - 262
     - north, M5
     - x = 145.6 to 221.4
   * - index stream
     - ``idx_*``
     - 134
     - north, M5
     - x = 272.7 to 285.5
   * - memory port 0
     - ``mem0_*``
     - 312
     - south, M5
     - x = 45.7 to 94.4
   * - memory port 1
     - ``mem1_*``
     - 312
     - south, M5
     - x = 171.8 to 220.6
   * - memory port 2
     - ``mem2_*``
     - 312
     - south, M5
     - x = 297.9 to 346.7
   * - memory port 3
     - ``mem3_*``
     - 312
     - south, M5
     - x = 424.1 to 472.9
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 74
     - east, M4
     - y = 234.6 to 286.3
   * - test access
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - 5
     - east, M4
     - y = 243.8 to 244.9
   * - AHB-Lite
     - ``ahb_*``
     - 86
     - east, M4
     - y = 256.5 to 277.0, and six unread inputs at the ends of the edge
   * - power handshake
     - ``pwr_req``, ``pwr_ack``
     - 2
     - east, M4
     - y = 264.1 to 264.2
   * - reset
     - ``rst_n``
     - 1
     - east, M4
     - y = 246.7

Against run 69, the memory ports, the clock and the element stream keep their spans, the index
stream's span starts 4.6 um further east, and ``elem_valid`` is at x = 208.5 um. The east edge's
pins are placed anew with each layout of the top: ``rst_n`` moved from y = 251.5 to 246.7 um,
the test access pins from y = 244.1 to 246.0 um to y = 243.8 to 244.9 um, and the AHB-Lite span
from y = 257.2 to 285.9 um to y = 256.5 to 277.0 um. The chip should take exact positions from
the top's LEF of run 75.

The six unread AHB-Lite inputs (``ahb_haddr[1:0]``, ``ahb_hsize[2:0]`` and ``ahb_htrans[0]``)
are placed at y = 0.7 to 1.0 um and y = 292.9 um, as in run 41. They reach no cell inside, so
the chip may tie them or leave them open. ``ahb_hreadyout`` and ``ahb_hresp`` are constant 1 and 0.

Supplies and power domains
--------------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Feeds
     - Switched
   * - VDD
     - ``PD_TOP``
     - the top, its SRAMs, the clamps, the power sequencer and the test access port
     - never, always on
   * - VDD_SW
     - ``PD_SLICE``
     - the four slices (``u_slice0`` to ``u_slice3``) and their SRAMs
     - by the chip's power controller, at ``pwr_req``
   * - VSS
     - both
     - every cell
     - never

VDD and VDD_SW have the same voltage, so the unit has no level shifters. The power switch is the
chip's, and the UPF file of the unit creates none. The UPF gives two power states,
``SLICES_ON`` and ``SLICES_OFF``.

Every slice output is clamped in the top by a kit cell on VDD, an AND2 that holds it at 0 or, for
the slice's ``idle`` flag, an OR2 that holds it at 1. The clamps are instantiated in the RTL, so
the UPF's isolation strategies describe existing cells and must not make a tool insert more. Run
75's final netlist has 139 AND2 clamps and one OR2 clamp for each slice, 560 in all, each
controlled from its slice's ``pass_q`` flop in the power sequencer, and the project's
clamp-structure check (``make clamp-check``) passes on it. Timing repair has resized the clamps
and changed their threshold voltage, which leaves these masters:

.. list-table::
   :header-rows: 1

   * - Cell
     - RVT (``_R``)
     - LVT (``_L``)
     - SLVT (``_SL``)
   * - ``AND2x2_ASAP7_75t``
     - 215
     - 50
     - 102
   * - ``AND2x4_ASAP7_75t``
     - 70
     - 13
     - 38
   * - ``AND2x6_ASAP7_75t``
     - 8
     - 3
     - 57
   * - ``OR2x2_ASAP7_75t``
     - 3
     - 0
     - 0
   * - ``OR2x4_ASAP7_75t``
     - 0
     - 1
     - 0
   * - ``OR2x6_ASAP7_75t``
     - 0
     - 0
     - 0

The UPF lists AND2 and OR2 of drive 2, 4 and 6 in all three threshold voltages, so it covers
every master in the table. Its isolation signals (``clamp_pass[N]`` and ``clamp_set[N]``) are
RTL nets, which the final netlist buffers under other names, so a power-aware check of the netlist
finds the clamps by instance name (``g_clamps[N].u_clamps.*.u_clamp``).

Bump map
~~~~~~~~

M8 and M9 carry VDD_SW over the slices and VDD over the rest of the block, with VSS everywhere.
They are fed from the chip's bump array at a 50 um pitch, on 60 sites of the block: 10 columns
from x = 30.528 um and 6 rows from y = 21.88 um, in the block's own coordinates. Each site
carries one rail and lands on the block's M9 straps through a pad of 16 um, the size that the
block's drop analysis assumes. The table below is the map of run 75, the same as that of runs 61
and 69, with north at the top. It is generated by ``flow/checks/bump_table.py`` from the map
that the top's grid script writes at the floorplan stage
(``build/gather_unit/reports/bumps.csv``).

.. Generated by flow/checks/bump_table.py from bumps.csv

.. list-table::
   :header-rows: 1

   * - y (um)
     - 30.5
     - 80.5
     - 130.5
     - 180.5
     - 230.5
     - 280.5
     - 330.5
     - 380.5
     - 430.5
     - 480.5
   * - 271.9
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 221.9
     - VSS
     - VDD_SW
     - VDD
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VDD
     - VDD_SW
     - VSS
   * - 171.9
     - VDD_SW
     - VSS
     - VSS
     - VSS
     - VDD_SW
     - VDD_SW
     - VSS
     - VSS
     - VSS
     - VDD_SW
   * - 121.9
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
   * - 71.9
     - VDD_SW
     - VSS
     - VSS
     - VSS
     - VDD_SW
     - VDD_SW
     - VSS
     - VSS
     - VSS
     - VDD_SW
   * - 21.9
     - VSS
     - VDD_SW
     - VDD
     - VDD_SW
     - VSS
     - VSS
     - VDD_SW
     - VDD
     - VDD_SW
     - VDD

VDD takes 10 sites, VDD_SW 20 and VSS 30. Two sites differ from run 41. The south-east site
(x = 480.5 um, y = 21.9 um) carries VDD in place of VSS, to feed the east end of the strip under
slice 3. Over slice 2 the two sites of the row at y = 221.9 um have traded VDD_SW and VSS, so that
VSS stands under the band's VDD bump over the slice's pair of output-buffer SRAMs.

The block's share of the static drop is 2.4% of the supply on each rail at the workload's power,
2.0% in the top's grid and 0.4% inside a slice (design plan, section Power grid and IR drop).
That is the requirements' 3% at 1.25 times the power. The drop of the package and of the chip up
to the bumps is the chip's budget. Sign-off read the top's grid at VDD 1.83%, VDD_SW 1.84% and
VSS 1.82% in run 75, and the slice at 0.32% on its supply (VDD_SW in the top) and 0.31% on VSS.
The block's drop is therefore 1.83% on VDD, 2.16% on VDD_SW and 2.13% on VSS, within the 2.4%.

Power sequence and handshake
----------------------------

The unit asks for VDD_SW with ``pwr_req`` and the power controller answers with ``pwr_ack``. The
handshake is four-phase (interface specification, section Power), and the controller must keep
to it:

1. ``pwr_req`` rises. The controller switches VDD_SW on and raises ``pwr_ack`` only once VDD_SW is
   up and good.
2. ``pwr_ack`` stays 1 while ``pwr_req`` is 1.
3. ``pwr_req`` falls. The controller switches VDD_SW off only after it has seen ``pwr_req`` at 0,
   and lowers ``pwr_ack`` once VDD_SW is off.
4. ``pwr_ack`` stays 0 while ``pwr_req`` is 0.

``pwr_req`` leaves a sequencer flop through one OR gate, which ``test_mode`` drives, and reaches
the pin within 714 ps of the clock edge at that flop. ``pwr_ack`` may change at any time
relative to ``clk``, but must change cleanly, once for each phase, because it enters a two-flop
synchronizer. The unit sets no time limit on either phase and waits as long as the controller
takes. The times below come from a short simulation of the sequencer's RTL. They count rising
edges of ``clk`` from the edge that first samples the pin, and an edge may miss a change that
comes just before it, which adds one.

.. list-table::
   :header-rows: 1

   * - Event
     - When
   * - ``pwr_req`` rises (the sequencer's request flop)
     - ``CTRL.SLICES_ON`` is 1 and the synchronized ``pwr_ack`` has been 0 for 4 cycles, at
       the earliest at the 7th edge after ``pwr_ack`` fell
   * - slice resets released (the sequencer's slice reset flops)
     - 19th edge after ``pwr_ack`` rose, after 16 cycles of reset with VDD_SW good. The slices
       register the release at the 20th edge.
   * - clamps open (the sequencer's clamp enable flops)
     - 21st edge after ``pwr_ack`` rose
   * - index intake open (the ``idx_ready`` flop)
     - ``idx_ready`` rises at the 24th edge after ``pwr_ack`` rose (17.1 ns at 714 ps), so the
       first group transfers at the 25th
   * - clamps closed, slice resets asserted and ``pwr_req`` falls
     - one edge, once the unit has drained after a write of ``CTRL.SLICES_ON`` = 0
   * - state off
     - the synchronized ``pwr_ack`` is 0

The drain waits until every accepted index has been released by its slice, so it lasts at least one
memory latency after the last group. Elements already in the output buffer keep leaving on the
element stream, and an index group offered while the intake is closed waits. ``STATUS`` shows the
state. Because the clamps close at the edge where ``pwr_req`` falls, they hold before the
controller can see the request drop. ``clk`` must run through every power transition.

After ``rst_n`` the unit powers its slices up by itself, since ``CTRL.SLICES_ON`` resets to 1. The
power controller must be reset by ``rst_n`` as well. Its reset returns ``pwr_ack`` to 0 and
switches VDD_SW off, because the unit's sequencer returns to off with ``pwr_req`` at 0 on
``rst_n``, and a controller left at on would answer a later ``pwr_req`` with a stale
acknowledge. The testbench's power run passes on run 75's final netlists with a controller
model that takes a random 2 to 40 cycles for each phase. It covers two power cycles in
mid-workload, a power-down in each of the 9 cycles after the last group and a power-up written
in each cycle from 3 to 24 cycles after ``pwr_req`` fell.

Memory controller
-----------------

Port ``N`` (0 to 3) serves slice ``N``. The memory controller must meet these rules, which the
interface specification gives in full (section Memory ports):

* A request transfers at each edge where ``memN_req_valid`` and ``memN_req_ready`` are both 1.
* Each request is answered by exactly two beats with its tag, ``memN_rsp_last`` = 0 first and 1
  second. Beats of different requests may come in any order and may interleave.
* At most two beats arrive on one port in any four consecutive cycles. The unit takes a beat in
  every cycle that ``memN_rsp_valid`` is 1 and has no response ready.
* A line stays unchanged between a request and any later request to the same line that merges
  with it.

A beat whose tag is not outstanding is dropped and counted in ``DROP_COUNT``. The unit never has
two outstanding requests of one port with the same tag or the same line.

The memory ports belong to the ``rst_n`` reset. On ``rst_n`` the controller drops every
outstanding request of the four ports, and no beat for any of them may arrive once ``rst_n`` has
ended. The simplest way is to reset the controller with ``rst_n``. ``rst_n`` frees every
line-buffer slot, so an old beat that came back after it would be taken by the new request that
reuses its tag (design review record, DR-7). While ``rst_n`` is low every ``memN_req_valid`` is 0
from the first ``clk`` edge on, and a beat that arrives then is dropped.

The controller must take ``memN_req_addr`` and ``memN_req_tag`` only at a transfer. Between
requests they carry no request, but the strip's output stage loads zeros while its slice offers
nothing, so they are never unknown once ``rst_n`` has been asserted, also in the power-up after
it, when the slices' own request registers are unknown. A chip-level check for unknown values on
these pins needs no qualification by ``memN_req_valid``. The element stream differs:
``elem_data`` and ``elem_keep`` leave registers that take no reset, so they are unknown after
power-on until the first element, and a check of them must be qualified by ``elem_valid``.

The controller must not drop requests at any other time, because the unit waits for every
outstanding line before it can release its elements or power the slices down. The interface
specification also has the controller drop outstanding requests when the slices are switched
off, but none is outstanding then, since the sequencer waits until every slice is idle before
it clamps the slices.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 714 ps (1.4 GHz) in operation and memory test, 5 ns (200 MHz) or slower in scan shift,
       with the 50% duty cycle that the constraints assume. It must run while ``rst_n`` is low
       and through every power transition, because the unit resets synchronously.
   * - ``tck``
     - 20 ns (50 MHz) or slower, asynchronous to ``clk``
   * - ``rst_n``
     - active low, asserted asynchronously, at least 16 cycles of ``clk`` and until ``pwr_ack``
       has been 0 for 4 cycles. It must also reset the power controller and the memory
       controller.
   * - ``trst_n``
     - active low, asynchronous, at least 2 cycles of ``tck``. A running memory test stops within
       4 cycles of ``clk``. ``trst_n`` must be asserted at power-on.

The clocks and their periods come from the requirements (item 3), and the reset lengths and
what each reset does alone from the interface specification (sections Clocks and Resets). The
16 cycles of ``rst_n`` cover its synchronizer, the slices' registered reset inputs and the
reset trees inside the slices (design plan, section Clocks, resets and modes). How long
``pwr_ack`` takes to fall depends on the power controller, so the chip's reset must last for
whichever of the two ends later. The unit is still in reset at the second rising edge of ``clk``
after ``rst_n`` rises and first acts at the third. At power-on, ``rst_n`` must be held low until
VDD is good and ``clk`` runs, and ``trst_n`` must be asserted. Nothing else resets the test
access port, and a ``RUN`` bit that powers up at 1 takes all 28 SRAMs from their functions.

The clock enters at the north pin and reaches the registers through the unit's own trees, the
top's matched to the slices' internal latency (design plan, section Clock distribution). On run
75 the mean arrival over the top's 14,627 registers is 350.9 ps after the pin at SS, 271.3 ps at
TT and 229.1 ps at FF, on the flow's final parasitics (``make port-arrivals``). The 2,511 port
registers lie within 19.7 ps of that mean at SS, 11.6 ps at TT and 8.0 ps at FF. The widest
offsets at SS are the memory ports' registers in the strips, 0.9 to 19.7 ps early, because the
strips' clock branches are balanced between setup at SS and hold at FF. Over every register of
the unit, the slices' 64,744 included, the top's ECO reads the mean arrival at SS as 325.8 ps
early and 375.2 ps late, and the port budgets count from that mean. The sign-off slack above
includes these offsets. The timing views carry the insertion delay in their arcs.

Port budgets
------------

Each budget is the outside's share of the ``clk`` period, as an input or output delay counted
from the unit's mean clock arrival over every register, the slices' included. The budgets
therefore assume that the chip clocks its registers at the far end in step with that mean, and
the unit meets them with no clock path credit, since the chip's registers share none of the
unit's clock tree. The top's ECO closes the layout against each budget counted so, as well as
against the budget that sign-off reads from a register of the top, as the end of this section
describes. The constraints take a ``BUFx4_ASAP7_75t_R`` driver on every input and a 5 fF load on
every output, at most 200 ps of transition and a fanout of 32, 20 ps of setup and 8 ps of hold
uncertainty, and 5% of on-chip variation (10% on the SRAMs).
The timing constraints document derives each figure (sections Top port budgets and Crossings
and asynchronous ports). Minimum delays are 0 ps unless the table says otherwise, so every
clocked port keeps its hold check against a device with no hold margin.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``slices_off``
     - ``shift``
   * - ``clk`` period
     - 714 ps
     - 714 ps
     - 5,000 ps
   * - ``idx_*``
     - 285 ps
     - 285 ps
     - 285 ps
   * - ``elem_*``
     - 320 ps
     - 320 ps
     - 320 ps
   * - ``memN_*``
     - 465 ps
     - 465 ps
     - 465 ps
   * - ``ahb_*``
     - 355 ps
     - 355 ps
     - 355 ps
   * - ``scan_in``, ``scan_out``
     - 100 ps (the outside wire only)
     - 100 ps
     - 2,000 ps
   * - ``tms``, ``tdi``, after the rising edge of ``tck``
     - 8,000 to 12,000 ps
     - 8,000 to 12,000 ps
     - 8,000 to 12,000 ps
   * - ``tdo``, around the rising edge of ``tck``
     - -2,000 to 2,000 ps
     - -2,000 to 2,000 ps
     - -2,000 to 2,000 ps
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 0, and every clamp active
     - held at 1

``rst_n``, ``pwr_ack`` and ``pwr_req`` are asynchronous. Their paths inside the unit are bounded
at 714 ps and have no hold check. ``trst_n`` is bounded at 10,000 ps. ``scan_en`` and
``test_mode`` are held by case analysis in every mode and are not timed as signals, so a tester
changes them at least one shift period (5 ns) before the next edge of ``clk``. The mode files
(``func.sdc``, ``slices_off.sdc`` and ``shift.sdc``) read the level's ``clocks.sdc``,
``drivers.sdc`` and ``interface.sdc`` from their own folder, and the budgets are placed with the
sign-off command's procedure ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``), which picks the
register nearest the mean clock arrival of the layout it reads. The SDC files are therefore read
on the unit's own netlist and parasitics, not on the chip's.

Scan test
---------

The unit has 36 scan chains of muxed scan flops, 4 in the top and 8 in each slice (interface
specification, section Scan). In run 75's final netlists, traced by the scan check's script, the
top's chains hold 3,653 or 3,654 flops and each slice chain 2,022 or 2,023, as in run 41. A kit
scan flop keeps its value inverted, so a chain with an odd number of flops and inverters
inverts its data. Chains 0, 1 and 2 invert, as do chains ``5+8N``, ``7+8N``, ``8+8N``,
``10+8N`` and ``11+8N`` of slice ``N``. The project's scan shift check passes all 36 chains on
run 75's final netlists at 5 ns. A scan test is set up in this order:

1. Hold ``rst_n`` high, and keep it high until the test ends, since a reset during the test would
   also reset the power controller and switch VDD_SW off under the slices' chains.
2. Set ``test_mode`` to 1. This forces ``pwr_req`` to 1 and opens every clamp, after the power
   sequencer's flops, so that shifting through those flops can neither switch the slices off nor
   clamp their scan outputs.
3. Wait until ``pwr_ack`` is 1. The slices may have been off, and their chains hold nothing until
   VDD_SW is good.
4. Shift with ``scan_en`` = 1 at up to 200 MHz on ``clk``, and capture with ``scan_en`` = 0. A
   full load takes 3,654 shift cycles.
5. After the test, set ``test_mode`` to 0 and assert ``rst_n`` for its full length, because the
   sequencer's flops hold scan data.

The test access port's registers and the two flops of the ``rst_n`` synchronizer are on no chain.
No mode times capture itself, with ``scan_en`` at 0 and ``test_mode`` at 1. Its paths are the
functional ones, which ``func`` times at 714 ps, so capture at the shift rate has ample margin,
but capture at speed is not signed off. Patterns are generated on the final netlists of the
hand-off.

Memory built-in self-test
-------------------------

All 28 SRAMs are tested by March C- at the ``clk`` rate, started and read through the test
access port. The instructions, the ``FAIL`` bit order and the test's length are in the
interface specification (section Test access). The procedure:

1. Keep ``clk`` running at 714 ps, the slices on (``STATUS.POWER_STATE`` = 2) and the unit empty
   (``STATUS.EMPTY`` = 1), with no index group offered.
2. Reset the test access port with ``trst_n`` low for at least 2 cycles of ``tck``. ``IDCODE`` is
   then selected, and reading it (0x10A5_7001) checks the connection.
3. Load instruction ``BIST_CTRL`` (0010) and write ``RUN`` = 1. The test starts after Update-DR.
4. Wait at least 2,000 cycles of ``clk`` (1.43 us, 72 cycles of ``tck`` at 20 ns).
5. Load instruction ``BIST_STATUS`` (0011) and read its 29 bits. ``DONE`` (bit 0) must be 1 and
   the 28 ``FAIL`` bits must be 0.
6. Load ``BIST_CTRL`` again and write ``RUN`` = 0, which clears ``DONE`` and ``FAIL`` and gives the
   SRAMs back to their functions.

The testbench's memory-test run passes this procedure on run 75's final netlists, with all 28
SRAMs passing, a stop by ``RUN`` = 0 and by ``trst_n`` in mid-test, and ``DONE`` staying 0 with the
slices off.

Estimates
---------

The kit's SRAMs (``fakeregfile_128x64`` and ``fakeram7_64x256``) have an abstract layout and a
typical timing view only, and their power is taken at the requirements' estimates. Figures that
rest on them are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Rests on
   * - the workload's power and the static drop of each rail at it, and so the share of the drop
       left to the chip
     - 56 (top sign-off) and 55 (slice sign-off)
     - SRAM power of 3 mW a 128x64 and 5 mW a 64x256, 24 mW in the top and 19 mW a slice
   * - setup and hold of every path into or out of an SRAM at SS, TT and FF, the memory test at
       714 ps among them
     - 60 (top sign-off) and 55 (slice sign-off)
     - the typical view, with 10% of derate either way in place of a slow and a fast view

The timing views of both levels have no arc through an SRAM, since every port is registered at
the boundary, but the slack behind them has. The netlist simulations (scan, power, memory test)
use the project's own SRAM models without delays, so they show function only.

Hand-off views
--------------

``make handoff RUN=75`` gathers the views of the current build into ``build/handoff``, with a
manifest of each file's size, corners and contents and a file of SHA-256 sums. It runs only the
stages whose output is missing or out of date, and a missing view stops it with the view's name
before anything is copied. The clean rebuild does not write the top's LEF and timing views, so
for run 75 it first writes them from the final database (``make views-top``). Nothing in it is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status on run 75
   * - GDS
     - the top with its four slices merged in as the cell ``gather_slice``
     - built; the 28 SRAMs are abstracts with no layout, to be replaced by the real macros.
       DRC and LVS see only the abstracts. Both passed in the top's full sign-off of run 75 and
       in the slice's on the same slice.
   * - LEF
     - abstract of the top for the chip, and of the slice
     - built by ``make handoff RUN=75``
   * - Liberty
     - timing views of the top and of the slice at SS, TT and FF, in ``func`` mode
     - built by ``make handoff RUN=75``, one corner a session from the final databases, without
       outside drivers
   * - netlist
     - final netlists of the top and of the slice, with scan stitched, without taps and fill
     - built
   * - SPEF
     - parasitics of the top's own nets and of the slice
     - built; the kit has one set of extraction rules, so one file at each level serves SS, TT
       and FF
   * - SDC
     - the top in ``func``, ``slices_off`` and ``shift``, and the slice in ``func`` and ``shift``,
       each level with the ``clocks.sdc``, ``drivers.sdc`` and ``interface.sdc`` that its mode
       files read
     - the committed constraints, read as section Port budgets says
   * - UPF
     - the two domains, the clamps and the power states
     - the committed file
   * - IR maps
     - static drop of VDD, VDD_SW and VSS at the workload's power
     - not gathered by ``make handoff``. ``make drop-maps RUN=N`` draws both levels' maps from
       a sign-off run's voltage files into ``runs/drop_maps``, where run 75's are committed

The top's timing view leaves out the constraints' exceptions on ``pwr_req``, so it times
``pwr_req`` as an ordinary output of ``clk``, about 550 ps after the edge at the pin at SS in
run 75's view (548 ps at the smallest load). The chip should treat it
as asynchronous, as the unit's constraints do.
