Drop estimate of the top's VDD
==============================

DR-9 asks for a grid-only drop analysis on the first floorplan. ``make drop-estimate``
(``flow/checks/drop_estimate.tcl``) runs the router's own
analysis of VDD on the placed top, fed at the VDD bumps of ``build/gather_unit/reports/
bumps.csv`` (16 um sources at 0.63 V), with powers from the slow corner at an activity of
0.2 on every net and 3.75 mW for each output-buffer SRAM (1.25 times 3 mW). That power,
67 mW on VDD, is a guess and not the sustained workload's, and the slices' VDD_SW was not
analysed. The figures below are estimates, to find the weak parts of the grid.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
     - Worst cell
     - Strip (worst)
     - Channels (worst)
     - Band (worst)
   * - first mesh
     - 10.95%
     - strip under slice 2
     - 0.561 V
     - 0.567 V
     - 0.605 V
   * - strip with its own M8 strap and bumps
     - 6.8%
     - channel between slices 1 and 2
     - 0.629 V
     - 0.587 V
     - 0.605 V
   * - and one M7 pair in the middle of each channel and margin
     - 6.0%
     - channel between slices 2 and 3
     - 0.629 V
     - 0.592 V
     - 0.605 V

The strip under the slices was first fed only down the three channels, so it now has an M8
VDD strap and the bumps over it. The channels' cells hang on M7 straps about 240 um long
between the band and the strip, and the band itself reads 4% at its worst against the
top's share of 2.0%. Both are open: wider M7 in the channels and more VDD bumps in the
band (two bump rows, half of them VSS) are the next steps, to be judged on the measured
workload's power with ``signoff run --only ir``. The sign-off sources of every bump, as
pad-sized points on the M9 straps, are written to
``build/gather_unit/reports/power_sources.toml`` for the sign-off configuration.

After the grid change the top's placement moved (run 7): WNS -203.9 ps, TNS -27,371 ps,
with the same failing paths as in run 5.

These figures are of the first grid and of the first estimate, at the slow corner on VDD alone.
The estimate now covers all three rails of the top and the slice's two at the typical corner,
and the grid was reworked from its maps; the record Power grid and drop estimate has both.
