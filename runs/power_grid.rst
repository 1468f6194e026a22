Power grid and drop estimate
============================

The grid of both levels was reworked for the drop shares of DR-9, 2.0% at the top and 0.4% in a
slice. We sized it from the drop maps of ``flow/checks/drop_estimate.tcl``, which now analyses
VDD, VDD_SW and VSS at the top and VDD and VSS in the slice, at the typical corner, with every
instance at 1.25 times its estimated power. The top is fed at its bumps (16 um square sources on
the M9 straps) and the slice over its M6 pins, as sign-off feeds each level. Cells run at an
activity of 0.2 on every net, the SRAMs at 3 and 5 mW, and each slice at the power of its own
estimate on the routed slice. All figures here are estimates at that guessed power.

Every run was made in a build of its own from the commit named, with the grid scripts of this
record in place. The intermediate steps rebuilt only the grid on one placed top and kept its
placement, so that they differ in the grid alone.

Starting point
--------------

On commit 8299061, with the first grid and slices at 60 mW, the top read 8.06% on VDD, 1.92% on
VDD_SW and 3.32% on VSS. The maps showed three weak parts. The band had one M8 strap of each
net, so its cells hung on M7 straps up to 23 um long. The channels' cells, which are mostly band
logic spilled into the channels' mouths, had no M8 at all over the slices' height and drew their
VDD down a single M7 strap. Near clusters of clock gates, and at the SRAMs, the current ran along
the 0.018 um rails to M5 straps 4.32 um apart, and up through M5 to M6 straps 8.64 um apart. The
slice, routed, read 0.60% on VDD and 0.61% on VSS at 84 mW, worst at its 128x64 SRAMs.

Steps
-----

The first grid placed bumps on a 25 um checkerboard, each rail's bumps 50 um apart in rows and
columns but neighbours only 25 um apart. The new map keeps every bump 50 um from the next, as
the chip's array has them, and makes up for the fewer sites with M8 and M9 straps at the densest
spacing of wide metal.

.. list-table:: Top, one placement of commit 8299061, slices at 60 mW, worst drop at 1.25 times
   :header-rows: 1

   * - Grid
     - VDD
     - VDD_SW
     - VSS
     - Worst place
   * - first grid
     - 8.06%
     - 1.92%
     - 3.32%
     - channel mouths, band
   * - 50 um bump map, dense M8 and M9
     - 5.45%
     - 1.77%
     - 2.89%
     - channel mouths
   * - and M8 VDD over the channels
     - 3.06%
     - 1.77%
     - 2.89%
     - channel mouths, band edge
   * - and M6 at 4.32 um in the top
     - 2.80%
     - 1.77%
     - 2.33%
     - channel mouths, SRAMs
   * - and four VSS bumps in the band's row, VDD at the channel columns' south ends, M9 over
       the channels mostly VDD
     - 2.32%
     - 1.77%
     - 1.92%
     - channel mouth between slices 1 and 2
   * - and a second M7 pair over the slices
     - 2.32%
     - 1.58%
     - 1.89%
     - the same
   * - and M8 and M9 at a 2.5 um step on the bump columns
     - 2.20%
     - 1.57%
     - 1.98%
     - the same

Between these steps the SRAMs' macro grid got M5 at 1.44 um, which took them off the list of
worst pins. The diagnosis came from the same analysis with one layer at a time made ideal. For
VDD_SW that took 1.57% to 0.26% with the slices' M6 pins ideal, to 0.60% with M8 and M9 and to
1.03% with M7. In the band, ideal M1 and M2 took the worst VDD from 2.52% to 1.17%, at a cluster
of clock gates.

In the slice, M5 over the SRAMs at 1.44 um, M6 at 4.32 um and M5 at 2.16 um took the slice from
0.60% and 0.61% to 0.25% and 0.25%, read on a slice routed afresh with the new grid.

.. list-table:: Slice routed on commit 8299061, with the first and the new grid
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Setup (ps)
     - Hold (ps)
     - Router violations
   * - first
     - 0.60%
     - 0.61%
     - 6.5
     - 2.6
     - 0
   * - new
     - 0.25%
     - 0.25%
     - 4.4
     - -0.1
     - 0

The hold figure is the fast corner's, -0.1 ps on one end, within the spread of one route to the
next. The top's grid was rebuilt on commit 4003feb, whose floorplan puts the memory-port
response registers in the strip (4.7 mW). The strip then read 2.69% on VDD, fed only from the
channels along one M8 strap, so every M8 strap of the strip became VDD, and the channel
columns' north ends became VDD as well, which took the channel mouths from 2.4% to under 1.8%.

Result
------

.. list-table:: Commit 4003feb, each level placed or routed with its final grid, at 1.25 times the estimated power
   :header-rows: 1

   * - Level
     - Power (estimate)
     - VDD
     - VDD_SW
     - VSS
   * - top, placed
     - 76 mW and 4 x 84 mW
     - 1.91% (band edge over slice 1)
     - 1.73% (slice 1)
     - 1.87% (channel mouth between slices 0 and 1)
   * - slice, routed
     - 84 mW
     - 0.26% (clock buffer)
     -
     - 0.31% (clock buffer)

.. code-block:: text

   drop of VDD at 1.25 times power, percent of 0.70 V, worst pin of each part
     band        1.91%
     channel2    1.78%
     strip       1.65%
   worst pins of VDD_SW
      1.73% at 189.4 122.4  u_slice1
   worst pins of VSS
      1.87% at 130.4 228.4  u_release_collect.g_slice\[2\].g_bank\[0\].u_queue...

With a keep-out for logic in the channels over the slices' height, tried on commit 8299061, the
channels read under 0.9% on every rail. That needs a change of the floorplan and is not in it.

Checks on the grid
------------------

The router's checker, run on both floorplans, found nothing on M4 to M9; a strap put 0.3 um from
another net's was flagged. The kit's KLayout deck, run on M4 to M9 of both grids, found only
markers of the classes V4.M5.AUX.2 to V7.M8.AUX.2, which stock blocks have too and sign-off does
not judge. The vias keep their cut pitches of 0.078 um (M6 to M7) and 0.114 um (M8 to M9).

Global routing of one placed top of commit 8299061 converged to no overflow with either grid.
The new grid leaves 10 to 13% fewer tracks on M5, M6 and M7 in the top, and the wire length rose
by 1.0% (719,043 against 712,067 um). Setup at placement, before the clock tree, moved between
-82 and +26 ps with changes of the grid that do not touch the top's logic (+10.9 ps with the
first grid on the same netlist), so this stage does not show a cost of the grid; the top's
clock tree and routing have not been run with it.

Sign-off
--------

``signoff run --only grid`` on the placed top of commit 4003feb, with the bump sources included
from ``signoff/gather_unit.power.toml``, passed 9 of 9 items: every net has a way in and no pin
or shape is cut off. ``signoff run signoff/gather_slice.toml --only power,ir`` on the slice's
final database failed before the workload ran:

.. code-block:: text

   ERROR power  error run: yosys exited with 1: final.v:336333: ERROR: Cannot add cell
         `\scan_en_tree_0_0' because a signal with the same name was already created

The scan-enable tree gives each buffer and its output net the same name. With those buffers
renamed in a copy of the slice, the workload failed on the final netlist of commit 8299061 with
an assertion of the output buffer (a slot written twice), so no drop has been read by sign-off
at either level, and the top's final database does not exist yet. ``power_sources.sh --check``
failed on a committed file with one coordinate changed by 1 nm, and passed once it was copied
again.
