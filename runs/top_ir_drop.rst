Top static IR drop
==================

The top's drop share is 2.0% of 0.70 V on each of VDD, VDD_SW and VSS (Floorplan section of
the architecture), read by sign-off's ir check with the sustained workload's power and each
slice at the power of its own sign-off run. The grid of run 41 read VDD 2.47% and VSS 2.26%
with no slice current. This record covers a grid that meets the share, on a top built
in the build folder ir2 from run 41's netlist (commit 3a8da6c with the grid of this record),
and judged with ``signoff run signoff/gather_unit.toml --only power,ir``.

Cause
-----

Sign-off puts 10.7 mW on each output-buffer SRAM (7.7 mW from its Liberty at the workload's
activity and the 3 mW of ``power.macro_mw``), so the eight SRAMs draw 122 mA of the top's
171 mA on VDD, in four pairs of about 30 mA each. The worst pins of both rails were SRAM pins.

.. code-block:: text

   fail drop/VDD: 2.4747 % (at most 2), 17.3 mV at u_output_buffer.g_bank[1].g_half[0].u_ram.u_ram (190.372, 258.864)
   fail drop/VSS: 2.2629 % (at most 2), 15.8 mV at u_output_buffer.g_bank[2].g_half[1].u_ram.u_ram (334.228, 258.48)

We split the drop with a grid-only analysis in the router's own solver, fed with sign-off's
instance powers and bump sources, changing one part of the grid at a time. This estimate read
up to 0.2 points above sign-off in the band and 0.3 below it in the strip, so it served only
to rank grids. Two causes stood out. At each SRAM the current climbed from its M4 rails
through M5 straps 0.12 um wide and then ran up to 5 um along 0.288 um M6 straps to the mesh's
M7 pairs, which stand 10.8 um apart. That local part alone was about 1.5% with a bump straight
over the pair. The rest is the band's sideways run between bumps of one rail, which are 100 um
apart, carried mostly by M8. With all ten bumps of the band's row on VDD the band read 1.46%,
so neither the bump map nor the SRAMs alone could meet 2.0%. The pair under slice 1 sits 31 um
from its nearest VDD bump, and the pair under slice 2 sits 45 um from its nearest VSS bump.

The cluster of release-queue clock gates at (380, 260) um, which the earlier estimate at an
activity of 0.2 showed as the worst VDD point, read 0.65% at sign-off with the workload's
activity. Doubling the core's M5 straps, which gives every rail twice the vias, moved the
band's worst pin by 0.03 points. Making M1 to V4 ideal lowered it far more, but an ideal layer
also carries current along the band, so that figure does not isolate the rails. The cluster
and the rails were therefore left as they are.

Fix
---

The grid keeps M1 to M6 of the core as they were and changes the following:

- Over each SRAM, M5 straps are 0.312 um wide (from 0.12) and M7 pairs of 0.544 um stand at
  2.72 um, joined to M6 and M8. This took the pair under slice 1 from 1.46% to 1.14% in the
  estimate with ten VDD bumps in the band.
- M8 straps are 1.96 um wide at a 3.0 um step (from 1.44 um at 2.5 um), near the kit's 2 um
  limit, and three of every five in the band carry VDD.
- Over a slice, the M9 power straps under a channel's VDD pad carry VDD up to the pad's north
  edge, so the strips get more VDD straps from the channels' south bumps.
- The pair under slice 2 has a VDD bump over it, so the bump below it, over the slice's north
  end, now carries VSS, and the slice's other bump in that row VDD_SW.

Widening the core's M6 to 0.416 um gave the estimate another 0.1 points, but its first route
stopped at the route stage's gate with setup at -100.1 ps after global-route repair (a BIST
write into an SRAM of slice 1 through an AO21x1 with 256 ps of slew), so the core's M6 stayed at
0.288 um. Moving bumps of row 0 to VDD for the strips, or the row under the band to VSS under
every pair, fixed one rail and broke VSS or VDD_SW, and was not kept.

Results
-------

.. list-table:: Sign-off drop, percent of 0.70 V (worst pin)
   :header-rows: 1

   * - Grid and sign-off run
     - Slices' current
     - VDD
     - VDD_SW
     - VSS
   * - run 41's grid, ir2_so_1
     - none
     - 2.47 (SRAM, slice 1 pair)
     - 0.00
     - 2.26 (SRAM, slice 2 pair)
   * - new grid without the VSS bump under slice 2's pair, ir2_so_4
     - none
     - 1.99 (strip 3, east end)
     - 0.00
     - 1.74
   * - the same, ir2_so_5
     - 4 x 91.55 mW
     - 1.99
     - 1.64
     - 2.17 (SRAM, slice 2 pair)
   * - new grid, ir2_so_6
     - 4 x 91.55 mW
     - 1.99 (strip 3, east end)
     - 1.84 (slice 2)
     - 1.81 (SRAM, slice 2 pair)

.. code-block:: text

   pass drop/VDD: 1.9853 % (at most 2), 13.9 mV at trunk_strip3_leaf_11 (489.618, 4.59)
   pass drop/VDD_SW: 1.8407 % (at most 2), 12.9 mV at u_slice2 (315.576, 122.424)
   pass drop/VSS: 1.8054 % (at most 2), 12.6 mV at u_output_buffer.g_bank[2].g_half[0].u_ram.u_ram (316.516, 258.48)
   fail pending/*: nothing fails under the pending row gather_unit:ir: remove the row

The slices' power comes from the slice's full sign-off run (SIGNOFF PASS, 91.55 mW, own drop
0.32% against its 0.4% share), copied into ``build/signoff/gather_slice``. The top counted the
slices at 0 W while ``build/gather_slice/final.gds`` was a copy that the flow had merged again
(same layout, other bytes), and at 91.55 mW once it was the file that run had judged.

.. list-table:: Top layout, run 41 against the new grid (same netlist; slack in ps)
   :header-rows: 1

   * - Stage
     - Run 41
     - New grid
   * - global route overflow, first route and after repair
     - 0, 0
     - 0, 0
   * - setup WNS at global route, before and after repair
     - -118.4, -62.7
     - -167.6, -76.5
   * - setup WNS after detailed route
     - -26.0
     - -38.8
   * - ECO setup WNS (TNS), hold WNS
     - -15.6 (-16.5), +2.0
     - -0.9 (-1.4), +0.9
   * - final database setup WNS, hold WNS
     - -19.2, -8.2
     - -13.5, +6.8
   * - router violations after the ECO
     - 0
     - 0

The grid moved the placement (setup at placement -31.2 ps against -4.0 ps), as grid changes
on M5 to M7 have done before. The tightest part of the global route stays at the slice 1
pair, 126% of what detailed routing can fill over 2.3 um squares at (189, 245) um, against
128% in run 41, and 1.3% of the die is above 100% in both. The route used 9.9% of M5, 26.5% of
M6 and 3.8% of M7. Changes of M8 and M9 alone left the placement, the routes and every slack
above unchanged.

Drop maps of the new grid from ir2_so_6, drawn by ``flow/checks/drop_map.py``:

.. image:: top_ir_drop_VDD.png
.. image:: top_ir_drop_VDD_SW.png
.. image:: top_ir_drop_VSS.png

VDD_SW is read at the slices' pins alone, so its map colours each slice as a whole.

The grid in the flow
--------------------

Merged onto the memory-port work, the whole grid of this record moved the placement and then
missed hold at the strips. Its first full build (run 49) left hold 18.1 ps short at FF after
the ECO. Run 51 rebuilt it with the ECO that reads the clock nets as sign-off extracts them
(`Clock nets as sign-off extracts them <clock_extraction.rst>`_), and still read hold 9.0 ps
short at FF (TNS -1,177 ps) and setup 11.7 ps short at SS. Its register tree came out
22 to 33 ps longer than run 47's at SS from the clock tree stage on (135 to 412 ps against 113 to
379 ps), and port 1's strip 15 ps after the registers' mean at FF and 11 ps at SS, where the
response inputs' window no longer held both margins. Run 53 added only the M7 pairs over the
SRAMs to the M8 and M9 changes. It moved 49,169 of the 59,755 placed cells and missed hold by
12.4 ps at FF after the ECO.

The flow therefore takes the grid's changes above the signal layers alone: the wider M8 with
three of five band straps on VDD, the strip's M9 straps up to the channels' VDD pads, and VSS
under the VDD-fed SRAM pair. With them the top placed exactly as run 47 did (run 52, every cell
in place), and the ECO on that routed database (run 55) met its margins. Sign-off's power and
ir checks on run 52:

.. code-block:: text

   PASS  power        4 of 4 items passed, 661 s
   OPEN  ir           1 of 3 items passed, 1194 s
           fail drop/VDD: 2.0954 % (at most 2), 14.7 mV at u_output_buffer.g_bank[1].g_half[0].u_ram.u_ram (190.372, 258.864)
           fail drop/VSS: 2.4163 % (at most 2), 16.9 mV at u_output_buffer.g_bank[3].g_half[0].u_ram.u_ram (442.66, 258.48)

On run 41's grid, in run 47's full sign-off, the same check had read:

.. code-block:: text

   fail drop/VDD: 2.4694 % (at most 2), 17.3 mV at u_output_buffer.g_bank[1].g_half[0].u_ram.u_ram (190.372, 258.864)
   fail drop/VSS: 2.6704 % (at most 2), 18.7 mV at u_output_buffer.g_bank[2].g_half[1].u_ram.u_ram (334.228, 258.48)

VDD_SW passed in both, 1.66% on run 47. Drop maps of run 47:

.. image:: top_ir_drop_run47_VDD.png
.. image:: top_ir_drop_run47_VDD_SW.png
.. image:: top_ir_drop_run47_VSS.png

SRAM straps after placement
---------------------------

The SRAMs' own straps (M5 at 0.312 um and M7 pairs of 0.544 um at 2.72 um, joined to M6 and
M8) now go in once the cells are placed. The placement stage ends by taking out every supply
wire and building the whole grid again with them (``flow/gather_unit/grid_after_place.tcl``),
so the global placer never sees them. Outside the SRAMs the rebuilt grid is the floorplan's,
shape for shape. Run 56 placed the top exactly as run 55 did (every cell in place, +26.2 ps
and -9.0 ps at placement). The router's repair also reads the grid's supply drop, though, so
the clock tree stage came out a little different (-5.4 ps setup and -7.2 ps hold against
-4.0 ps and -7.6 ps).

Run 55 also showed VDD failing along the strip's east end, besides the SRAMs:

.. code-block:: text

   2.096%  u_output_buffer.g_bank[1].g_half[0].u_ram.u_ram (190.372, 258.864)
   2.087%  u_memory_port3.held_tag[1][1] (476.307, 5.67)
   2.044%  trunk_strip3_tap (445.824, 4.59)

The strip takes its VDD from the row-0 bumps over the channels, and the east end under slice 3
lay 100 um from the nearest one at (380.5, 21.9). The row-0 site nearest that end, at
(480.5, 21.9), now carries VDD in place of VSS, and the M9 straps under it bring VDD down to the
strip as at the channels. Slice 3 keeps its other VSS bumps. Both changes are in run 56 and
every later run.

.. list-table:: Sign-off drop, percent of 0.70 V (worst pin), with the slices at 91.55 mW each
   :header-rows: 1

   * - Run and sign-off
     - VDD
     - VDD_SW
     - VSS
   * - 55, full sign-off
     - 2.10 (SRAM, bank 1)
     - 1.84 (slice 2)
     - 2.42 (SRAM, bank 3)
   * - 56, ``--only power,ir,slack,electrical``
     - 1.82 (``trunk_strip1_tap``)
     - 1.84 (slice 2)
     - 1.82 (SRAM, bank 3)
   * - 60, ``--only power,ir,slack,electrical``
     - 1.82 (``trunk_strip1_tap``)
     - 1.84 (slice 2)
     - 1.82 (SRAM, bank 3)
   * - 61, full sign-off (``make signoff``)
     - 1.82 (``trunk_strip1_tap``)
     - 1.84 (slice 2)
     - 1.82 (SRAM, bank 3)

.. code-block:: text

   PASS  power        4 of 4 items passed, 566 s
   FAIL  ir           3 of 4 items passed, 1024 s
           fail pending/*: nothing fails under the pending row gather_unit:ir: remove the row
   pass drop/VDD: 1.8226 % (at most 2), 12.8 mV at trunk_strip1_tap (195.642, 5.13)
   pass drop/VDD_SW: 1.8407 % (at most 2), 12.9 mV at u_slice2 (315.576, 122.424)
   pass drop/VSS: 1.8231 % (at most 2), 12.8 mV at u_output_buffer.g_bank[3].g_half[0].u_ram.u_ram (442.66, 258.48)

The same run passed slack (+1.3 ps setup, +3.4 ps hold) and failed electrical on six pins at
SS, the worst 298 ps:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst _067278_/A 0.2983 ns (at most 0.2), _067280_/A 0.2983 ns (at most 0.2)

That net runs from an INVx1 east of bank 2's first SRAM to two gates west of it. It was
19.7 um long after routing and 79.8 um after the ECO, which had not touched its cells. The
ECO's second incremental route left an overflow of 2 and rerouted the nets round it, and this
one went north past the SRAM's top edge and back. The tightest part of the global route sits
at that SRAM's east edge, at 122% of what detailed routing can fill in runs 55 and 56 alike,
and the new straps took 2.2% of the top's M5 resource and 0.8% of its M7.

The ECO therefore got two more steps:

- A third pass of the fast, typical and slow rounds upsizes the drivers of nets over the
  margin and buffers nets over the limit. Run 58, with the third pass and no buffering,
  mended that net but left seven others over the limit after its own route (up to 232 ps),
  again beside bank 2's SRAMs. Run 60 added the buffering for an OAI21x1_SL of no larger size
  at 209 ps, left by run 59.
- A last pair of slow sessions gives the driver of any net still over the limit, less 10%, a
  faster threshold voltage. Those cells have the same outline and pins, so nothing is routed
  again. It swapped two drivers in run 59 and none in run 60.

Run 60's final database reads no pin over the slew limit in the flow, with setup +6.9 ps and
hold -0.5 ps at FF (run 56's final read -0.5 ps too, where sign-off read +3.4 ps). Sign-off's
electrical check passed on it (28 of 28 items), and slack passed with +2.3 ps of setup
(slices_off at SS) and +3.5 ps of hold (FF). Run 61, the clean rebuild of the commit that
carries these changes, gave the same final DEF byte for byte, and its full sign-off read the
drop of the table above. Drop maps of run 61, drawn by ``make drop-maps RUN=61``:

.. image:: drop_maps/gather_unit/VDD_drop.png
.. image:: drop_maps/gather_unit/VDD_SW_drop.png
.. image:: drop_maps/gather_unit/VSS_drop.png

Open
----

- The drop check passes or fails on the estimated SRAM power (3 mW of ``power.macro_mw`` on
  top of Liberty's), so the figures are estimates.
- VSS at bank 3's first SRAM and VDD at strip 1's clock tap keep 0.18 points to the limit.
  A further change over the SRAMs belongs in the placement stage's rebuild, since the
  floorplan's grid steers the placement.
