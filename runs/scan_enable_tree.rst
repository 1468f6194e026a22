Scan-enable tree of the top
===========================

The top's ``scan_en`` tree is now a fixed structure. Each memory-port strip is fed by a
spine of BUFx12f repeaters about 58 um apart down the channel east of its slice, found from
the slices' and the core's outlines. The spine ends in a head buffer in the middle of the
strip, and the head drives 24 BUFx6f leaves in the strip, each with about 16 of the strip's
375 scan flops in order along it. The band gets BUFx6f leaves of 16 loads by place, each
slice's ``scan_en`` pin a leaf of its own, and the leaves, pin buffers and spine tops are
grouped by place into BUFx12f branches of 8 up to the port, with repeaters on branches over
60 um. Every buffer of the tree is legalized and fixed before the timing-driven placement,
and after it each load goes back to the nearest leaf of its own strip or of the band that
has room for it (24 loads at most), nearest pairs first. Loads still more than 40 um from
their leaf get new leaves of their own. In this run 11,867 of 14,735 loads changed leaf and
36 got 3 new leaves.

Cause
-----

In the earlier tree the repeaters and leaves were placed but not fixed, so the
timing-driven placement pulled them off their paths, and it moved the registers as well, so
that one BUFx6f leaf drove 24 loads spread over 120 x 125 um. The placement reports never
showed it, because the wire estimate gives no wire to a net that is constant when it runs,
and ``scan_en`` and ``test_mode`` are constants in every mode's constraints. That leaf read
64 ps at placement and 0.9 ns after routing. The same estimate hid the ``test_mode`` logic
to the clamp enables (an INVx1 over 212 um read 46 ps at placement).

Repair at placement now lifts both constants, estimates the wires after the lift and then
repairs, and does so again after setup repair, followed by a second setup repair. Cells
whose every net stays between one strip, its slice and its memory pins join the strip's
group. A cell outside the group may not stand in the strip, so the inverter between each
response register and its slice pin had gone to the nearest channel, up to 60 um away, and
both of its wires broke the limit (750 pins after the strip gained its request skid
buffer). In this run 961 cells joined their strips before the timing-driven placement and
15 more after repair.

Results
-------

The slew figures below are at SS with ``scan_en`` and ``test_mode`` lifted, as sign-off's
electrical check counts constant nets too. "Before" is the placement of commit d53f126 in
this worktree, on the current RTL with the skid buffers. "After" is commit 4dc5f25.

.. list-table:: Top, pins over the 200 ps slew limit at SS, constants lifted
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - placement: enable tree and scan enables
     - 1,078
     - 0
   * - placement: strip nets
     - 750
     - 0
   * - placement: other
     - 13
     - 1
   * - placement: worst pin (ps)
     - 1,294.5 (``scan_en_tree_hop_17/A``)
     - 202.1 (a clamp input)
   * - final database, flow's extraction
     - not run
     - 13, worst 253.8
   * - sign-off electrical, each mode at SS
     - 935 (run 35, older RTL)
     - 5, worst 235.9

.. list-table:: Top, flow timing (ps)
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - placement setup WNS / hold WNS (ideal clocks)
     - +1.6 / -9.1
     - +23.0 / -8.6
   * - placement cells / standard-cell area (um2)
     - 53,449 / 9,517.2
     - 53,202 / 9,438.7
   * - final setup WNS / hold WNS, worst of SS and FF
     - not run
     - +3.9 / +8.7

After routing, the worst enable-tree input reads 137.2 ps. The highest test enables are the
clock gates' in the slice dispatch, driven by ``test_mode``, at 198.8 ps, which leaves no
margin. None of the 13 pins over the limit on the final
database is on the enable tree or a constant net. They are register outputs into scan inputs
in the band, hold and slew buffers that the later stages added, and two clamp inputs on the
slices' release data, whose nets the floorplan holds untouched.

.. code-block:: text

   scan_en strip 0: 375 loads on 24 leaves, spine of 5 buffers at x 126.4 um
   scan_en tree: 5 levels above the band leaves, 2 loads on the port, 4 block pins, 13 repeaters
   scan_en reassign: 11867 loads moved to a nearer leaf, 36 beyond reach on 3 new leaves
   _045368_/A                            200.00  253.78  -53.78 (VIOLATED)
   g_clamps[0].u_clamps.u_rel_data.g_bit[44].u_clamp/A  200.00  213.15  -13.15 (VIOLATED)

Sign-off
--------

``signoff run --only electrical`` on the final database of commit 4dc5f25 read 25 of 28
items passed, with 5 pins over the limit at SS in each of func, slices_off and shift and none
at TT or FF, and no capacitance or fanout misses. The five are the first and third kinds
above, none on the enable tree or on a constant net.

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst _045368_/A 0.2359 ns (at most 0.2), u_release_collect.write_data[342]$_DFF_P_/SI 0.2326 ns (at most 0.2)
   g_clamps[0].u_clamps.u_rel_data.g_bit[0].u_clamp/A    0.200000    0.222884   -0.022884 (VIOLATED)
   g_clamps[0].u_clamps.u_rel_data.g_bit[44].u_clamp/A    0.200000    0.209366   -0.009366 (VIOLATED)

Not checked
-----------

The slice's placement script path is unchanged, and the flow's rerun of the slice's
floorplan and placement gave the same placement, so the slice was not routed again. Sign-off
ran the electrical check only; slack, equivalence, the netlist simulations and the other
checks were not run on this layout. The second lifted repair and setup repair at the end of
placement are judged on this one run. The 13 functional pins after routing come from the
clock tree, routing and ECO stages, which do not repair slew, and stay open.
