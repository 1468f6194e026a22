Clock branches for the memory-port strips
=========================================

Run 24 left the top's clock tree at -6.2 ps of setup and -56.8 ps of hold (TNS -25,190 ps at
FF). The 264 response registers in the strip under each slice were sinks of the register tree,
whose root is in the band 230 um to the north, and the tree reached them about 120 ps after the
band's registers. Every memory input then needed about 120 ps of hold delay at FF, which setup
at SS could not give.

.. code-block:: text

   run 24, cts_clock.txt, slow corner
     226.5         network latency u_slice3/clk
             569.5 network latency u_memory_port0.slice_rsp_data[14]$_DFF_P_/CLK

Fix
---

The strip registers now leave the clock net before the tree is built, like the SRAM clock
pins, and each strip gets a branch of the trunk of its own. The branch starts on the trunk's
root net beside the west or east trunk buffer, which stand at the top of the channels between
slices 0 and 1 and between slices 2 and 3, runs down the channel in three steps and turns to a
tap in the strip, which drives seven leaves placed at the centres of runs of 38 registers. Delay
buffers at the branch's head then set its offset from the register tree's mean arrival. The
tap and the leaves join the strip's fence group, since the legalizer otherwise pushed them out
of the strip to its ends (the first try placed every leaf at x = 4.5 or 120.5 um).

Several choices were tried at the clock tree stage on the same placement, each judged on the
branch offsets and on the memory inputs' slack.

.. list-table:: Top clock tree stage, branch minus register tree (slow / fast corner)
   :header-rows: 1

   * - Branch
     - Offsets (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - register tree (run 24)
     - about +170 / +120
     - -6.2
     - -56.8
     - -25,190
   * - SLVT, 4 steps, balanced at SS
     - -2 to -8 / +22 to +29
     - -79.3
     - 0.8
     - 0.0
   * - SLVT, 8 steps, balanced for the worse corner
     - +6 to +34 / +30 to +54
     - not read
     - not read
     - not read
   * - LVT, 4 steps, leaves in the strip
     - -12 to +12 / -1 to -13 (strips 0 to 2), +12 / -1 (strip 3)
     - 10.1
     - -8.8
     - -26.8
   * - LVT, 3 steps, RVT delay buffers (kept)
     - -4 to -12 / -4 to -12
     - 9.1
     - -10.8
     - not read

The SLVT branch came out 24 ps later at FF than at SS against the tree, because most of the
tree's registers sit behind RVT clock gates, whose delay shrinks more from SS to FF. Repair then
put up to eight RVT hold buffers on each memory input (230 ps at SS), which cost the setup of
the same inputs (-74 ps). An LVT branch scales with corner as the tree does. The port budgets'
reference is the mean arrival over registers without clock gates, so the balance now leaves
the gates out as well (with them the mean was 26 ps low).

The remaining hold misses are on ``memN_req_ready``, which enters the slices without a top
register. The slice's own ready registers sit at its south edge and are clocked about 30 ps
after the slice's mean arrival at FF, and the top's 5% early derate on its reference and 5%
late derate on the slice's clock add the rest. Giving the slice's request port registers a
branch of their own moved the miss into the slice (ready setup -32.5 ps when clocked early,
request outputs -20 ps when clocked late), and holding the ready from -20 ps in the slice cost
its setup, so both changes were taken out again.

The scan outputs of the slices had a separate miss in the same stage (scan_out[4], -79 ps in
functional mode). The placer had drawn their clamps towards the east edge, so the untouched net
from each slice pin drove 32 fF with 308 ps of slew. The floorplan now holds each scan-out clamp
in a box over its pin.

Not done: the branches were balanced with the placement's wire estimates. Their offsets on
extracted wires are read by sign-off's clock check on the routed top.
