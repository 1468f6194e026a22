Clock nets as sign-off extracts them
====================================

Run 47's top met the flow's own ECO targets, yet sign-off read hold 1.1 ps short at FF on one
strip register of port 2, setup 2.9 ps short at SS in slices_off mode on 19 of port 0's
inputs, and 34 pins over the slew limit. Run 50 is the ECO of this record on run 47's routed
database, and sign-off's slack and electrical checks pass on it in every mode and corner.

Cause
-----

The hold miss came from the clock, not the data. Reading sign-off's own SPEF into the flow's
timer reproduced it exactly (-1.2 ps), and the whole difference sat in one stage of the strip's
branch, the wire from the trunk's root to the east strips' first delay buffer.

.. list-table:: trunk_strip2_0_delay_1 at FF, hold path of mem2_rsp_tag[5], run 47
   :header-rows: 1

   * - Parasitics
     - Stage delay (ps)
     - Elmore to its input (ps)
   * - the flow's extraction
     - 51.3
     - 26.4
   * - sign-off's extraction
     - 63.0
     - 35.8

Both extractions give the net the same resistance (1.66 kilohm to that pin) and the same
capacitance. Sign-off's extractor makes one 1.49 kilohm resistor of the straight 80 um run and
puts its 21.3 fF at the far end, where the flow's spreads it over 33 segments. The west strips'
wires are shorter, so their gap was 2.8 ps. With sign-off's clock nets read in, the flow's
hold at FF on the strips came within 3.7 ps of sign-off's (13.9 ps before), and its setup at SS
within 4.0 ps.

The slices_off miss is a matter of reference. Sign-off counts the port budgets from the
register nearest the mean clock arrival, chosen anew in each mode and corner. At SS it chose a
strip register in func and a gated queue register in slices_off, whose late arrivals differ by
4.1 ps, so the same inputs read 4.1 ps less setup in slices_off.

The slew misses were inverters left on long nets by repair before routing, two scan outputs,
which the flow holds, and the clock gates' test enables of one slice's queues, which the flow
did not see because ``test_mode`` is constant in its constraints.

Fix
---

- The top's clock nets are extracted by openroad as sign-off extracts them
  (``flow/common/clock_parasitics.tcl``), and the ECO and the final stage read them over the
  router's extraction. The clock nets are held through the ECO, so those of the routed
  database stay valid.
- The memory inputs' hold margin in the ECO falls from 14 to 4 ps. The larger one had put hold
  buffers on the ready paths (a 29 ps BUFx3 at ``u_memory_port0.req_addr[4]``, the worst
  slices_off end). Their setup is timed 4 ps over the budget, for the other reference.
- The ECO repairs slew on the nets within 10% of the limit, with ``scan_en`` and ``test_mode``
  freed, and takes the drivers of held nets up a size at a time. Left unbounded, repair also
  buffered about a thousand nets into and over the slices for their edges (run 50's first try,
  setup -73.5 ps after routing).
- The fast, typical and slow rounds run a second time on the ECO's own database. In the first
  pass the slow round's setup repair sped up hold buffers of port 0's inputs that had met hold
  at FF before it, and they ended 1.4 ps short of the margin.

Results
-------

.. list-table:: Sign-off slack (ps) and slew, run 47 and run 50 (same routed database before the ECO)
   :header-rows: 1

   * - Check
     - Run 47
     - Run 50
   * - setup, func at SS
     - +1.2
     - +0.7
   * - setup, slices_off at SS
     - -2.9 (19 ends)
     - +1.6
   * - hold, func and shift at FF
     - -1.1 (1 end)
     - +2.3
   * - hold, slices_off at FF
     - -0.4
     - +3.9
   * - pins over the slew limit at SS
     - 34
     - 0

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 638 s
           fail pending/*: nothing fails under the pending row gather_unit:electrical: remove the row
   FAIL  slack        63 of 64 items passed, 640 s
           fail pending/*: nothing fails under the pending row gather_unit:slack: remove the row
   figures: period_ns=0.714 setup_slack_ns=0.000718 hold_slack_ns=0.002343

The ECO of run 50 read setup +0.8 ps at SS and hold +0.4 ps at FF against its margins, with no
router violation. Only the slack and electrical checks were run on run 50; its other checks
wait for the full sign-off run.

The ECO on the new grid
-----------------------

Run 52 is the top with the grid's changes above the signal layers (`Top static IR drop
<top_ir_drop.rst>`_), built with the ECO of run 50. Its second pass read a 0.9 ps setup miss at
an output, and its repair then resized 4,713 cells, put 657 buffers in and sped up the strips'
hold buffers, leaving hold 16.7 ps short at FF. Three changes followed, each tried on run 52's
routed database:

- The second pass repairs setup by sizes and thresholds alone, a few cells at a time, and hold
  only by the ends' own changes (run 52's final ECO: setup -0.9 ps, hold 0.0 ps). Sign-off then
  read setup 0.5 ps short on one ready path and one pin 4.2 ps over the slew limit, at a buffer
  that the second pass's slew repair had put in.
- The second pass adds no buffers for slew and upsizes the drivers of nets within 10% of the
  limit instead (run 54). Sign-off read setup 0.3 ps short at ``u_memory_port2.req_addr[29]``,
  where the ECO had put a 33 ps hold buffer on a ready path with 21.6 ps of setup, for want of
  a finer step.
- The hold trials also try a slower threshold voltage for the gate that drives an end alone,
  in place (run 55). That end took AO32x2 in LVT, 21 ends in all took such a swap, and the ECO
  read setup +3.7 ps and hold 0.0 ps against its margins.

.. list-table:: Sign-off slack (ps) of run 55, ``--only slack,electrical``
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +2.7
     - +66.6
     - +97.7
     - +22.7
     - +15.6
     - +2.8
   * - slices_off
     - +3.9
     - +65.0
     - +97.3
     - +23.1
     - +15.6
     - +5.1
   * - shift
     - +236.5
     - +396.4
     - +481.5
     - +22.7
     - +15.6
     - +2.8

No pin was over the slew limit in any mode or corner.
