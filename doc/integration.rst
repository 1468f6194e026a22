Integration notes
=================

Tributary-GU is placed on the chip as one hard block, the top ``gather_unit`` with its four slices
inside. It needs two supplies, a power controller that switches the slices' supply, a memory
controller with four ports, a clock, a reset and the test access and scan connections. These
notes give what the chip must provide and what it receives. The ports, registers and protocols
are specified in the interface specification, and the sizes and floorplan in the design plan.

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
chip's, and the UPF file of the unit creates none. Every slice output is clamped in the top by an
AND gate (to 0) or an OR gate (to 1 for the slices' idle flags) on VDD, driven from the power
sequencer's flops. The clamps are kit cells instantiated in the RTL, so the UPF's isolation
strategies describe existing cells and must not make a tool insert more. The UPF gives two power
states, ``SLICES_ON`` and ``SLICES_OFF``.

M8 and M9 carry VDD_SW over the slices and VDD over the rest of the block, with VSS everywhere.
They are fed from the chip's bump array at a 50 um pitch, on 60 sites of the block: 10 columns
from x = 30.528 um and 6 rows from y = 21.88 um, in the block's own coordinates. Each site
carries one rail and lands on the block's M9 straps through a pad of 16 um, the size that the
block's drop analysis assumes. The map below has north at the top.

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
     - VSS
     - VDD_SW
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
     - VSS

VDD takes 9 sites, VDD_SW 20 and VSS 31. The block's grid is designed to hold the static drop
from these bumps to every cell within 2.4% of the supply on each rail at the workload's power,
the specification's 3% at 1.25 times that power. The drop of the package and of the chip up to
the bumps is the chip's budget.

Power sequence and handshake
----------------------------

The unit asks for VDD_SW with ``pwr_req`` and the power controller answers with ``pwr_ack``. The
handshake is four-phase, and the controller must keep to it:

1. ``pwr_req`` rises. The controller switches VDD_SW on and raises ``pwr_ack`` only once VDD_SW is
   up and good.
2. ``pwr_ack`` stays 1 while ``pwr_req`` is 1.
3. ``pwr_req`` falls. The controller switches VDD_SW off and lowers ``pwr_ack`` once VDD_SW is
   off.
4. ``pwr_ack`` stays 0 while ``pwr_req`` is 0.

``pwr_req`` leaves a flop of the always-on top, forced to 1 by ``test_mode``. ``pwr_ack`` may
change at any time relative to ``clk``, and passes a two-flop synchronizer in the unit. The unit
raises ``pwr_req`` only after the synchronized ``pwr_ack`` has been 0 for 4 cycles, and lowers it
only while the synchronized ``pwr_ack`` is 1.

The power controller must be reset by ``rst_n`` as well. Its reset returns ``pwr_ack`` to 0 and
switches VDD_SW off, because the unit's sequencer returns to off with ``pwr_req`` at 0 on
``rst_n``, and a controller left at on would answer a later ``pwr_req`` with a stale
acknowledge. ``rst_n`` is held long enough for that return (section Clocks and resets).

After ``rst_n`` the unit powers its slices up by itself (``CTRL.SLICES_ON`` resets to 1). Software
switches them off by writing ``CTRL.SLICES_ON`` = 0. The unit then closes its intake at a group
boundary, waits until every accepted index has been released by its slice, clamps the slices,
resets them and drops ``pwr_req``. Elements already in the output buffer keep leaving on the
element stream, and an index group offered while the intake is closed waits. ``STATUS`` shows the
state (interface specification, section Power).

Memory controller
-----------------

Port ``N`` (0 to 3) serves slice ``N``. The memory controller must meet these rules:

* A request transfers at each edge where ``memN_req_valid`` and ``memN_req_ready`` are both 1.
* Each request is answered by exactly two beats with its tag, ``memN_rsp_last`` = 0 first and 1
  second. Beats of different requests may come in any order and may interleave.
* At most two beats arrive on one port in any four consecutive cycles. The unit takes a beat in
  every cycle that ``memN_rsp_valid`` is 1 and has no response ready.
* A line stays unchanged between a request and any later request to the same line that merges
  with it.
* The controller is reset by ``rst_n``. When ``rst_n`` is asserted or the slices are switched off,
  it drops every outstanding request of the port and sends no beat for those requests afterwards.

A beat whose tag is not outstanding is dropped and counted in ``DROP_COUNT``. The unit never has
two outstanding requests of one port with the same tag or the same line.

Port timing
-----------

Every stream and memory port is registered at the boundary. Budgets count from the mean clock
arrival at the unit's port registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, at
SS, 0.63 V, 100 C.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input and output delay
   * - ``memN_*``
     - south, under slice ``N``
     - 465 ps
   * - ``ahb_*``
     - east
     - 355 ps
   * - ``elem_*``
     - north
     - 320 ps
   * - ``idx_*``
     - north
     - 285 ps
   * - ``pwr_req``, ``pwr_ack``
     - east
     - asynchronous
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - east
     - against ``tck``, ``tdo`` changing on the falling edge
   * - ``rst_n``
     - east
     - asynchronous assertion, released through a two-flop synchronizer
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     - timed in shift mode only

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 714 ps (1.4 GHz) in operation and memory test, 5 ns (200 MHz) or slower in scan shift. It
       must run while ``rst_n`` is low, because the unit resets synchronously.
   * - ``tck``
     - 20 ns (50 MHz) or slower, asynchronous to ``clk``
   * - ``rst_n``
     - active low, asserted asynchronously, at least 16 cycles of ``clk`` and until ``pwr_ack`` has
       been 0 for 4 cycles. It must also reset the power controller and the memory controller.
   * - ``trst_n``
     - active low, asynchronous, at least 2 cycles of ``tck``. A running memory test stops within
       4 cycles of ``clk``.

The unit leaves ``rst_n`` on the second rising edge of ``clk`` after ``rst_n`` rises. Each reset's
full effect is given in the interface specification, section Resets.

Scan test
---------

The unit has 36 scan chains of muxed scan flops, 4 in the top and 8 in each slice (interface
specification, section Scan). A scan test is set up in this order:

1. Hold ``rst_n`` high, and keep it high until the test ends, since a reset during the test would
   also reset the power controller and switch VDD_SW off under the slices' chains.
2. Set ``test_mode`` to 1. This forces ``pwr_req`` to 1 and opens every clamp, after the power
   sequencer's flops, so that shifting through those flops can neither switch the slices off nor
   clamp their scan outputs.
3. Wait until ``pwr_ack`` is 1. The slices may have been off, and their chains hold nothing until
   VDD_SW is good.
4. Shift with ``scan_en`` = 1 at up to 200 MHz on ``clk``, and capture with ``scan_en`` = 0.
5. After the test, set ``test_mode`` to 0 and assert ``rst_n`` for its full length, because the
   sequencer's flops hold scan data.

The test access port's registers and the two flops of the ``rst_n`` synchronizer are on no chain.

Memory built-in self-test
-------------------------

All 28 SRAMs are tested by March C- at the ``clk`` rate, started and read through the test
access port (interface specification, section Test access). The procedure:

1. Keep ``clk`` running at 714 ps, the slices on (``STATUS.POWER_STATE`` = 2) and the unit empty
   (``STATUS.EMPTY`` = 1), with no index group offered.
2. Reset the test access port with ``trst_n`` low for at least 2 cycles of ``tck``. ``IDCODE`` is
   then selected, and reading it (0x10A5_7001)
   checks the connection.
3. Load instruction ``BIST_CTRL`` (0010) and write ``RUN`` = 1. The test starts after Update-DR.
4. Wait at least 2,000 cycles of ``clk`` (1.43 us, 72 cycles of ``tck`` at 20 ns).
5. Load instruction ``BIST_STATUS`` (0011) and read its 29 bits. Bit 0 is ``DONE``, which must be
   1, and bits 28:1 are the ``FAIL`` bits, one per SRAM, which must all be 0.
6. Load ``BIST_CTRL`` again and write ``RUN`` = 0. This clears ``DONE`` and ``FAIL`` and gives the
   SRAMs back to their functions.

A ``FAIL`` bit names one SRAM. Bits 0 to 7 are the top's output buffer, and bits ``8+5N`` to
``12+5N`` are slice ``N``'s entry store, waiter stores and line-buffer SRAMs. With the slices off
``DONE`` stays 0.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - the top with its four slices merged in
     - not yet produced
   * - LEF
     - abstract of the top for the chip, and of the slice for the top
     - not yet produced
   * - Liberty
     - timing views of the top and of the slice at the slow, typical and fast corners
     - not yet produced
   * - netlist
     - final netlists of the top and of the slice, with scan stitched
     - not yet produced
   * - SPEF
     - parasitics of the top and of the slice at each corner
     - not yet produced
   * - SDC
     - constraints of the top in func, slices_off and shift, and of the slice in func and shift
     - not yet produced
   * - UPF
     - the two domains, the clamps and the power states
     - in the repository
   * - IR maps
     - static drop of VDD, VDD_SW and VSS at the workload's power
     - not yet produced; a drop estimate of the grid alone, at a guessed power, is in the run
       records

The views are built from a clean checkout by the project's make targets once the layout flow
reaches them. Figures that rest on the kit's SRAM models, which are abstract and have a typical
view only, are estimates, among them the SRAMs' timing and their power of 3 mW (128x64) and 5 mW
(64x256).
