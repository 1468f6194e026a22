Timing constraints
==================

The unit is timed in three modes at the top (``func``, ``slices_off`` and ``shift``) and in two
at the slice (``func`` and ``shift``), against two clocks. This document derives every port
budget of both levels from the limits of the requirements, and gives the reason for every
exception. All times are in ps and all loads in fF, as the kit's libraries use them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
   * - ``clk``
     - ``clk``
     - 714 in ``func`` and ``slices_off``, 5,000 in ``shift``
     - 20, 8
   * - ``tck``
     - ``tck``
     - 20,000 in every mode (top only)
     - 20, 8

The two clocks are asynchronous. We do not declare them as clock groups, because that would
drop every bound between them. Each path between them gets a maximum delay instead, as the
section Crossings and asynchronous ports describes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Level
     - Held by case analysis
   * - ``func``
     - both
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``slices_off``
     - top
     - ``scan_en`` = 0, ``test_mode`` = 0, every clamp active
   * - ``shift``
     - both
     - ``scan_en`` = 1, ``test_mode`` = 1, ``clk`` at 5,000

Memory test runs in ``func`` at 714, so it needs no mode of its own. In ``slices_off`` the
clamps are held at the clamp cells themselves. The AND clamps' ``pass`` input (pin B) is held at
0 and the OR clamps' ``clamp`` input (pin B) at 1, which is what the power sequencer drives while
the slices are off and ``test_mode`` is 0. The cells are found by their instance name
(``u_clamp`` inside ``u_clamps``) and their kind, so the clamps must keep their pins through
synthesis and layout.

Each level's folder holds a file for its clocks and on-chip variation, one for the outside drivers
and loads, one for the port budgets, and one file per mode that sets the period, the scan budget
and the case analysis before it reads the others. Each level also has ``views.sdc``, its ``func``
mode without the outside drivers, for its timing views. The top's outside loads stay in that
file, as the slice's stand in its port budgets.

Every clock and port has a ``BUFx4_ASAP7_75t_R`` driver and every output a 5 fF load. Timing uses
a 5% derate, early and late, on cells and wires, and 10% on the SRAM macros, whose Liberty is a
typical view only. The maximum transition is 200 ps, below the SRAMs' 227 ps input limit, and the
maximum fanout is 32.

Top port budgets
----------------

Every budget counts from the mean clock arrival at the port registers (the sign-off command's procedure
``at_mean_arrival``), so it holds whatever the clock tree's insertion delay turns out to be. The
streams, memory ports and AHB-Lite take their budgets from the limits of the requirements. Their
minimum delays are 0, so every port keeps its hold check against an outside device with no hold
margin.

The procedure names a register of the level as the budgets' reference, and the timer credits
back the clock path that this register shares with the port's register. The chip's register at
the far end of a port shares none of it. The top's ECO therefore times every budget a second
time, from the unit's mean early and late clock arrival over every register, the slices'
included, with no reference register and so with no credit, and closes the layout against the
worse of the two (``flow/common/run_eco.tcl``, section Port budgets as the chip times them).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - Input and output delay
     - Left inside the unit
   * - index stream
     - ``idx_*``
     - ``clk``
     - 285
     - 409
   * - element stream
     - ``elem_*``
     - ``clk``
     - 320
     - 374
   * - memory ports
     - ``memN_*``
     - ``clk``
     - 465
     - 229
   * - AHB-Lite
     - ``ahb_*``
     - ``clk``
     - 355
     - 339
   * - scan, in ``shift``
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 2,000
     - 2,980
   * - scan, in ``func`` and ``slices_off``
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 100
     - 594
   * - test access, inputs
     - ``tms``, ``tdi``
     - ``tck``
     - 12,000 (minimum 8,000)
     - 8,000
   * - test access, output
     - ``tdo``
     - ``tck``
     - 2,000 (minimum -2,000)
     - 8,000 from the falling edge

The functional budgets hold in ``shift`` as well, where the 5,000 ps period leaves them ample room.

The scan budget in ``shift`` gives the tester 40% of the period on each side. In the other modes
``scan_en`` is 0 and the scan ports carry nothing, but every scan flop's SI pin still has a setup
arc, so the ports stay constrained. No tester drives them at speed, so their budget there is
100 for the outside wire alone.

A tester drives ``tms`` and ``tdi`` at the falling edge of ``tck`` and samples ``tdo`` at the
rising edge, as IEEE 1149.1 has it. We allow it 2,000 ps either way around the falling edge, so
the inputs arrive between 8,000 and 12,000 after the rising edge. ``tdo`` leaves a flop on the
falling edge and has 10,000 - 2,000 = 8,000 to reach the pin.

Crossings and asynchronous ports
--------------------------------

Each path between the clocks and each asynchronous port gets a maximum delay measured without
clock latency, and a false path for hold. The bound keeps each crossing's wire short enough
that a synchronizer's latency stays as designed.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Reason
   * - ``tck`` to ``clk`` (the ``RUN`` bit and the acknowledge of ``DONE``)
     - 714
     - enters a two-flop synchronizer on ``clk``, one ``clk`` period of wire
   * - ``clk`` to ``tck`` (``DONE`` and ``FAIL``)
     - 714
     - ``DONE`` enters a two-flop synchronizer on ``tck``. The ``FAIL`` bits are captured only
       while the synchronized ``DONE`` is 1, at least one ``tck`` period after they last changed,
       so the same bound covers them with 19,000 to spare
   * - ``pwr_ack`` to its synchronizer
     - 714
     - asynchronous acknowledge of the power controller, one ``clk`` period of wire
   * - sequencer to ``pwr_req``
     - 714
     - one flop and one OR gate (``test_mode``) to a controller that samples asynchronously
   * - ``rst_n`` to its reset synchronizer
     - 714
     - asserted asynchronously, released through two flops, so only the wire is bounded
   * - ``trst_n`` to the test access port
     - 10,000
     - asynchronous reset of the port, released while ``tms`` is 1, half a ``tck`` period

The hold check is dropped on each of these paths because the receiving flop samples them
asynchronously. For ``rst_n`` this is the removal check of the synchronizer's two flops. Its
second flop holds the reset for a cycle after any release, so a release in the removal window
only moves the end of reset by a cycle. For ``trst_n`` it is removal at the port's flops, and
``tms`` at 1 keeps the port in Test-Logic-Reset whichever edge first sees the release.

``scan_en`` and ``test_mode`` are held by case analysis in every mode and need no delay.

Slice port budgets
------------------

The slice's budgets come from the top's. Every slice port is registered inside the slice. A path
across the partition edge therefore runs from a flop on one side to a flop on the other, or
through the top's clamp and port buffer to a top port, and the 714 - 20 = 694 ps of a cycle are
shared out between the levels. Minimum delays are 0 everywhere, so the slice takes no credit for
the top's cells in its hold checks.

Memory ports (DR-10)
~~~~~~~~~~~~~~~~~~~~

The first budgets had a memory request leave the slice's request flop, cross the slice edge and
pass the top's clamp and port buffer to the ``memN_req_*`` pin, which left the slice 139 ps
from its clock to its pin (DR-10). The top now registers every memory request, its ready and
every beat in the strip under the slice (the plan, section Floorplan), so each of these paths
runs from a slice flop to a strip flop or back. The top's side is the clamp (46 ps), the
skid buffer's input multiplexer and the short wire down into the strip, or a strip flop and
its wire up to the slice edge, so the memory port takes the same 400 and 294 split as the
other slice ports below.

Requests, releases and the other ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other slice port talks to a top flop, and we give the top 400 of the 694 in both
directions and the slice 294. The top's side is the longer one. A request crosses the band from
the dispatch queues to the slice's north edge, and a slice output passes its clamp (46) before it
crosses the band to the release-collect or status registers, where ``req_ready`` also fans out
to the enables of the request register. The slice's side is a flop and its wire to the edge, or
the edge and the first flop.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay (``func``)
     - Delay (``shift``)
     - Left inside the slice (``func``)
   * - ``req_valid``, ``req_slot``, ``req_line``, ``req_word``, ``req_wide``
     - in
     - 400
     - 400
     - 294
   * - ``req_ready``
     - out
     - 400
     - 400
     - 294
   * - ``rel_valid``, ``rel_slot``, ``rel_data``
     - out
     - 400
     - 400
     - 294
   * - ``rel_ready``
     - in
     - 400
     - 400
     - 294
   * - ``mem_req_valid``, ``mem_req_addr``, ``mem_req_tag``
     - out
     - 400
     - 400
     - 294
   * - ``mem_req_ready``, ``mem_rsp_*``
     - in
     - 400
     - 400
     - 294
   * - ``rst_n``, ``bist_run``
     - in
     - 400
     - 400
     - 294
   * - ``idle``, ``stall_pulse``, ``drop_pulse``, ``bist_done``, ``bist_fail``
     - out
     - 400
     - 400
     - 294
   * - ``scan_in``
     - in
     - 400
     - 2,400
     - 294
   * - ``scan_out``
     - out
     - 400
     - 2,400
     - 294

The slice's scan ports reach the top's scan ports at the east edge, up to about 450 um away, and
``scan_out`` passes a clamp on the way. We allow the top 300 for that in ``func``, on top of its
own scan budget of 100, and 400 in ``shift``, on top of 2,000. The slice's ``rst_n`` is synchronous, since it
comes from a sequencer flop, and has no exception. The slice has no asynchronous port.

The slice's timing views are written from ``views.sdc``, which leaves out the clock port's driving
cell. The top then times every path through a slice with the slice's own arcs, not with these
budgets, so the budgets are only the slice's own targets. Both levels meeting them keeps the flat
timing within the period.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``, ``slices_off``
     - both are static 0 outside scan test
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``shift``
     - both are held at 1 for the whole scan test
   * - ``set_case_analysis`` on the clamp cells' B pins (AND 0, OR 1)
     - ``slices_off``
     - the sequencer holds every clamp active while the slices are off
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` between ``clk`` and
       ``tck``
     - all
     - asynchronous clocks, synchronized or qualified (section Crossings and asynchronous ports)
   * - the same on ``pwr_ack``, ``pwr_req``, ``rst_n`` and ``trst_n``
     - all (top)
     - asynchronous ports (section Crossings and asynchronous ports)
The clamp control of a slice (``pass_q`` in the power sequencer) drives about 140 clamps. Its
path through a memory clamp to a ``memN_req_*`` pin took 433 ps at placement in the first
layout, against the 229 ps of a memory output, and had a two-cycle exception. The memory-port
strip now registers every request in a skid buffer, so the clamps end at strip registers in a
full cycle and the exception is gone.

There is no multicycle path and no false path inside one clock, other than the hold checks
of the asynchronous ports above.

Flat timing
-----------

The top is timed on the slices' Liberty views, which stand in for every path through a slice
with the slice's own arcs. Flat timing times the same paths on the cells and wires of both
levels. ``flow/checks/flat_timing.tcl`` links the top's final netlist with the slice's final
netlist, reads the top's parasitics and then the slice's once for each of ``u_slice0`` to
``u_slice3`` (``read_spef -path``), and times one mode of the top's constraints with
propagated clocks. The derates are those of the top's clock file. Every SRAM with only a typical
view gets 10%, as in the slice's constraints, because the top's file names only its own SRAM.
Each mode and corner is timed in a session of its own, since with several corners loaded a
view gets the wrong delays. Each level's parasitics are those that its own sign-off extracted
for the corner (``build/signoff/LEVEL/parasitics/SS.spef`` with the SS libraries and
``FF.spef`` with the FF libraries), so that flat timing reads the same clock and wires as the
timing that signed off each level. The check therefore runs after both sign-offs, as
``make signoff`` orders it. The flow's own final SPEF reads the top's clock tree differently
from sign-off's extraction, and on run 71 it gave -1.9 ps on ``ahb_hrdata[14]`` where sign-off's
parasitics gave a pass (run record Flat timing). It can still be read with
``FLAT_TOP_SPEF=build/gather_unit/final.spef FLAT_SLICE_SPEF=build/gather_slice/final.spef``.

``make flat-timing`` runs the six sessions and writes ``flat_timing/flat_timing.txt`` in the
build folder. It gives setup and hold WNS and TNS for each mode and corner, the worst path
through a slice's boundary, and the top's own slack beside them. The own slack comes from the
top's sign-off report when there is one, and otherwise from the top's last stage summary,
which times ``func`` only. The worst paths of each session are kept in ``flat_timing/results/``.
The check fails when an input is missing, when a driver with a load has no parasitics or only
part of them, when a mode or corner did not run, and on negative slack. Drivers without a
load (the full adders' unused carry outputs) and constant nets are not counted, since they
have nothing to time.

The port budgets count from the mean clock arrival at the registers. In flat timing that mean
takes in the slices' registers, which the top's own timing sees only as macros, so the
reference of every budget moves by a few ps between the two, and the reference is a slice
register, which shares only the clock port and the trunk's root with the top's port registers.
Flat timing therefore credits little clock path, as the chip's registers would, and the top's
ECO closes against budgets with no credit for that reason (section Top port budgets).

The first run had no final stage to read, so it used the routed slice with extracted wires and
the top after its clock tree with estimated wires (run record Flat timing of the top and its
slices). Setup held in every mode, with 7.5 ps at SS on a memory response into a slice, against
the top's own worst of 10.0. Hold missed by 0.1 ps at FF on ``mem0_req_ready`` into the slice's
request register in ``func`` and ``shift``, where the top's own timing had read -11.0 on the
same input. The memory request path of DR-10, from the slice's request flop through the clamp
to ``memN_req_*``, had 31.0 ps at SS.
