Scan enable, test_mode and the ECO stage
========================================

The first sign-off runs on both routed levels (run 29, commit aedd760) failed the electrical
check on the test controls. In the slice, ``test_mode`` ran from its pin on the north edge to
four clock gates near the south edge with no buffer, 283 ps of slew at SS against the limit of
200 ps. At the top, the slices' ``scan_en`` pins hung on the port's net next to the tree's two
top buffers, and sign-off read 2.85 ns of slew there and 1,701 pins over the limit at SS. The
strip clock leaves also drove 38 registers each, over the fanout limit of 32.

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst u_release.g_register[0].g_half[0].u_gate.u_icg/SE 0.2826 ns (at most 0.2)
   fail slew/func/SS: 1701 pins over; worst u_slice0/scan_en 2.852 ns (at most 0.1735)
   fail fanout/func/SS: 28 pins over; worst trunk_strip0_leaf_1/Y 38 (at most 32)

Both controls are constants in every mode's constraints, so repair never sees their nets. The
slice now has a chain of four BUFx4 repeaters from the ``test_mode`` pin to the gates' centre,
60 um apart, and its electrical check passes 19 of 19 (run 30).

The top's ``scan_en`` tree took several runs. Each slice pin got a leaf buffer of its own, and
the slice pins left the port's net, but the tree still grouped its leaves in chain order, and
at the top a chain runs through the band and a strip. A group of 24 loads 250 um apart then
hung on one leaf, and sign-off read 1.9 ns (run 31). Repair with the constant lifted and the
tree free (run 32) fixed the slew in the flow but wrecked timing: 1,735 buffers went in, the
clock tree's latest arrival rose from 423 to 578 ps, and global routing stopped at -167.6 ps
with 68 tracks of overflow. Repeaters every 80 um on the long branches, still in chain order
(run 33), left 24 repeaters on one leaf at 1.75 ns. Grouping by place at every level, with
BUFx6f leaves and repeaters routed along the channel beside the slices (runs 34 and 35),
brought the worst pin down to 0.89 ns, but 935 pins at SS stay over the limit. They are the
scan enables of the response registers in the strips under the slices, fed from the band
through repeaters that placement pulls off their channel path. Building the tree after
timing-driven placement (run 36) broke the memory ports' timing instead (-82.2 ps at global
route), so it was dropped. The scan enable is held constant in functional operation and shift
runs at 5 ns, so the slew costs no functional timing, but the check fails and stays open.

In run 34 an INVx1 driven by ``test_mode`` drove a clamp enable's gate 290 um away (1.6 ns).
Repair at placement now runs with ``test_mode``'s constant lifted, and that pin is gone in run
35. Of the 933 pins over the limit at SS in run 35, 858 are scan enables and the tree's own
buffers. The other 75 are functional pins, most within 0.1 ns of the limit, which no repair
after the extraction looks at, and six above 0.4 ns: another INVx1 (``_41996_``) and a chain
of setup repair's buffers that carry a constant across the band to the clamp enables (up to
0.76 ns).

ECO stage
---------

The last timing misses are repaired by a stage of its own on the routed database, before the
final stage. It works in one-corner sessions, as sign-off does, because with both corners
loaded the top's port budgets count from a register that is about 10 ps early at FF. The fast
session tries the hold changes at each short end, and the slow session repairs setup and
hold, picks a change for each end that repair leaves, legalizes only the changed cells and
routes the touched nets again. On the routed top of run 29, timed by sign-off, it took hold at
FF from -17.2 to -8.7 ps and setup at SS from -2.4 to -7.5 ps. It could not close the memory
ready inputs, see below.

.. list-table:: Top, flow figures of run 35 (commit 1e5441c), ps
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
     - Router violations
   * - routed, two corners
     - -42.2
     - -2,481.5
     - -5.7
     - 0
   * - ECO, one corner a session
     - -14.9
     - -839.4
     - +9.4
     - 0

Memory ready inputs
-------------------

``memN_req_ready`` enters the top and goes almost straight to the slice's request logic. At
FF the slice's view asks for 107 ps of hold at its pin, from a clock pin reached at 151 ps,
while the budget counts from the top's reference register at 236 ps, so the path needs about
30 ps of delay at FF. At SS the same path has about 14 ps of setup to spare, and every buffer
is slower at SS than at FF. No delay meets both, so repair, the ECO's trials of every buffer
size and threshold, and an ECO in one two-corner session all left the inputs short. Sign-off
on run 35 reads -14.7 ps of setup at SS and -14.1 ps of hold at FF there. Closing it needs a
change of the slices' clock against the top's registers at FF, or a register for ready in the
strip, and stays open.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off electrical (pins over at SS)
     - Sign-off slack (worst setup / hold, ps)
   * - 29
     - flow on commit aedd760
     - slice 4, top 1,701
     - slice pass; top -2.4 / -17.2
   * - 30
     - slice ``test_mode`` repeaters
     - slice 0
     - not run
   * - 31
     - slice pins buffered, leaves in chain order
     - top 1,407
     - top -11.0 / -16.3
   * - 32
     - repair with ``scan_en`` lifted
     - not reached (global route -167.6 ps)
     - not reached
   * - 33
     - 80 um repeaters, leaves in chain order
     - top 1,581
     - top -15.3 / -19.5
   * - 34
     - groups by place, ECO stage
     - slice 1, top 1,272
     - slice pass; top +7.7 / -9.0
   * - 35
     - BUFx6f leaves, channel paths, ``test_mode`` repair (commit 1e5441c)
     - slice 0, top 935
     - slice pass; top -14.7 / -14.1
   * - 36
     - tree after timing-driven placement
     - not reached (global route -82.2 ps)
     - not reached

Runs 30 to 34 and 36 were built beside the main build and were checked with
``signoff run --only electrical,slack``; run 35 is the build that both full sign-off runs read.
