Design review record
====================

The plan was reviewed twice by reviewers who had only the requirements and the plan, and who
worked concrete cases through it. Each finding below gives the failing case, its severity, the
fix now in the design, and the status of the test or run that checks it. Findings DR-1 to DR-12
come from the first review and SR-1 to SR-3 from the second. Testbench runs are named by their
plusarg, and their results are from the bench check of the sign-off command on the RTL
(``signoff run --only lock,design,bench``), in which all twelve runs pass. The model results are
from the model check record. The layout results were first read at placement, and the final
status of each row gives the full sign-off of run 75 at the top and of run 74 at the slice,
whose files run 75 keeps.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Status
   * - DR-1
     - Four waiters of a line all in beat 0 need one write and four reads of that single-port
       SRAM in four cycles, and returns cannot wait, so a slice releases at most four elements in
       five cycles.
     - high
     - Each line is read once, the beats that hold a waiter's word in one cycle, into one of two
       512-bit line registers, and its waiters are released from the register. Each SRAM does one
       write and at most one read per line.
     - Passes in ``+test=workload``, element rate 4 with the words spread over both beats, all
       in beat 0 and all in beat 1. Random words run only with random lines (DR-11)
   * - DR-2
     - Three merges, an allocation and a commit in four cycles need four reads and five writes of
       the 1R1W entry SRAM, and a return carries only its line-buffer slot, not its entry.
     - high
     - The slot is reserved at allocation, a map in flops turns a tag into its entry, and the list
       heads are kept in flops. The SRAM takes one masked write per index and one read per commit.
     - Passes in ``+test=workload``, index rate 4. The line buffer's single-port assertion and
       the entry store's read-port assertion hold in all twelve runs
   * - DR-3
     - Two merges to one entry in consecutive cycles read the same old head and lose a waiter, a
       merge linked after the commit read the head is never released, and a merge held in a stall
       can link into a closed entry. One slot never fills and the drain stops.
     - high
     - Merges take the head from flops, updated in the link cycle. A commit includes a link made
       in its own cycle. A waiting request compares its entry with every commit and, if the entry
       closes, looks up again and allocates. The commit is never delayed.
     - The pipeline model passes. Passes in ``+test=races``, one to four groups at each offset
       from 6 cycles before to 10 after the return (248 lines merged, 24 requested again), and an
       index that waits behind a full-set stall across its line's commit, with the line's own set
       full and a partner line holding up its three counters, at each offset from 6 cycles before
       to 6 after the last beat (all 52 requested again)
   * - DR-4
     - An index stalls in S3 on a full set while a second index of its line reads zero counters in
       S2 and keeps that result. When the first allocates, the second allocates again and the line
       is requested twice.
     - high
     - The definite miss is decided in S3. When an index reaches S3 every earlier index has
       decided and a pending insert is bypassed, so a zero counter proves the line absent. The
       second index sees the first one's way and insert, and merges.
     - Passes in ``+test=races`` (full set) and ``+test=protocol`` (same line behind a stall),
       one request per line, with the assertion that no two valid ways of a set hold one tag.
       In ``+test=protocol`` a return commits in the cycle of an allocation on every counter of
       every bank, each in one of the four slices, and the family's open lines, indexed again,
       make no second request.
       The pipeline model checks the plan's S2 compare, not the S3 decision
   * - DR-5
     - A group accepted just before the intake closes is still in the dispatch queues, or entering
       a slice, when every slice reports idle. The slice reset clears it and its slots never fill.
     - high
     - The top counts indices dispatched less elements released for each slice, and powers down
       only with the intake closed, T1 to T5 empty, every count zero and every slice idle.
     - Passes in ``+test=power`` on the RTL, at each offset from 0 to 8 with busy slices, idle
       slices and a group with no index, and in two power cycles mid-workload. The final netlist
       is not run yet
   * - DR-6
     - A power-up soon after a power-down sees the acknowledge still high, releases the resets and
       clamps, and then the controller cuts VDD_SW.
     - high
     - Four-phase handshake. ``pwr_req`` rises again only after the synchronized ``pwr_ack`` has
       fallen.
     - Passes in ``+test=power``, with controller delays of 2 to 40 cycles and a power-up
       written in each cycle from 3 to 24 after ``pwr_req`` fell
   * - DR-7
     - ``rst_n`` in mid-traffic frees the line-buffer slots while memory still holds requests. A
       new line reuses a slot and the old response commits it with wrong data.
     - high
     - Each memory port belongs to ``rst_n``, so the memory controller drops its outstanding
       requests. A response whose slot is not reserved is dropped and counted, and no counter is
       decremented at zero.
     - Passes in ``+test=resets``, ``rst_n`` in each of the 50 cycles from accept to delivery,
       then a stale response dropped and counted on every port, and 32 rounds of 64 held lines a
       slice on counter families, each family on both sides of an ``rst_n``, with every line
       requested. In ``+test=ports`` ``rst_n`` falls in each of 8 cycles after a transfer, with
       requests held at the pins and beats in flight, and nothing from before is taken. The
       filter's assertion against a decrement at zero holds
   * - DR-8
     - The 12 um channels and the edge margins cut about 759 rows into pieces under 14 um, which
       get no taps, and the tap rule fails almost every row.
     - high
     - The floorplan script places taps in every channel and margin row by query, or removes rows
       where no cell may go.
     - Passes. The early sign-off of run 5 passes the tap rule in every channel and margin row,
       and the floorplan check finds no point farther than 19.4 um from a tap
   * - DR-9
     - With one source point a bump and VSS sharing the bump sites, the top's first share of 1.6%
       of the IR drop cannot be met.
     - high
     - Sources are each bump's pad area on the M9 straps, with a bump map per rail, M8 and M9
       straps sized from the drop, the output-buffer SRAMs spread along the band, and the split
       set to 2.0% for the top and 0.4% for a slice.
     - Passes. Run 75's sign-off reads VDD 1.83%, VDD_SW 1.84% and VSS 1.82% at the top and
       0.32% in the slice, with the SRAMs' own straps built after placement and a VDD bump at
       the strip's east end (the run record Top static IR drop)
   * - DR-10
     - A memory request passes the slice's flop, the top's clamp and the port buffer within 229 ps
       (714 - 465 - 20). At SS in RVT that takes about 206 ps before the clock's OCV, about 17 ps
       short.
     - medium
     - The request flops sit at the slice's south edge directly above their clamps, the path may
       use SLVT (about 770 cells), the slice's views are written without the clock port's driving
       cell, and the slice's output budget is 465 ps plus the top's clamp, buffer and wire.
     - Passes. Run 75's sign-off meets setup at both levels in every mode and corner, and the
       flat timing of the final netlists meets the request path across the slice's edge. The
       clamp control's two-cycle path rests on an RTL assertion, which holds in all twelve runs
   * - DR-11
     - With random lines and a 100-cycle memory a new line finds its set full about 1% of the time
       for about 22 cycles, which costs about 5% of a slice's cycles.
     - medium
     - None to the structure, which the requirements fix and whose set-conflict stalls they list
       as a risk. The sustained workload spreads its lines evenly over banks and sets, and the
       random-line rates and the stall count are reported but are not targets.
     - Reported in ``+test=workload``. Random lines give 3.56 indices and elements a cycle with
       148 set-conflict stalls, which are not judged
   * - DR-12
     - As first staged, an uncontended index reached its line request in 11 to 12 cycles, with no
       spare cycle.
     - medium
     - The request leaves from the allocation in S3 in parallel with the waiter link, and T3 and
       T4 share a stage when the queue is empty. The split allows 4 cycles in the top and 6 in
       the slice, 11 in all.
     - Passes in ``+test=latency``, 8 cycles against the limit of 12, one more than before the
       memory-port strip registered the requests (the simulator's run of the bench, not yet the
       sign-off command's)
   * - SR-1
     - Scan shift loads the power sequencer's flops with arbitrary data, which drops ``pwr_req`` or
       activates the clamps, so VDD_SW switches off under the slices' chains or their scan
       outputs read 0.
     - high
     - With ``test_mode`` = 1, gates after the sequencer's flops force ``pwr_req`` to 1 and every
       clamp open. Scan shift starts only after ``pwr_ack`` is 1.
     - The scan shift simulation (``make scan-check``) passes on netlists written from the
       routed slice and the top's clock tree: all 36 chains flush, ``pwr_req`` stays 1 and every
       clamp open for the whole shift, which starts once ``pwr_ack`` is 1 (the run record Netlist
       checks). It has not run on a final top netlist, which does not exist yet
   * - SR-2
     - With 300 indices to one line, a memory latency of 400 cycles and all 256 waiter records in
       use, a request that has linked in S3 waits in S4 for a record, and the walk that would free
       one waits for that request's write. The slice deadlocks when the matched entry closes.
     - high
     - A request never waits in S4. S3 reserves the record and links the head, stalling in S3 if
       no record is free, a stalled search repeats in place, and a walk starts only after S4's
       write of the entry's last linked record.
     - The pipeline model passes. Passes in ``+test=races``, with two requests for the line
       (the model check record, directed test 8)
   * - SR-3
     - ``rst_n`` during a power-up or power-down returns the sequencer to off while the power
       controller stays at on, or the reverse, and the next ``pwr_req`` meets a stale
       acknowledge.
     - high
     - ``rst_n`` also resets the power controller's handshake. After ``rst_n`` the sequencer holds
       ``pwr_req`` at 0 with the clamps active and raises it only after the synchronized
       ``pwr_ack`` has been 0 for 4 cycles.
     - Passes in ``+test=resets``, ``rst_n`` in each of the 35 cycles of a power-up and the 23
       of a power-down

Changes found by layout
-----------------------

The layouts of the whole unit found five cases that changed the plan. They have not been
through an independent review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Status
   * - LR-1
     - With the memory pins wired through a port buffer straight to the slice's own flops, a
       response input crosses the top's trunk and the slice's tree, about 350 ps at SS and 220
       ps at FF, each side taking the 5% OCV with no common path. The response beats kept 11 ps
       of setup at SS and missed hold at FF by up to 10 ps, ``memN_req_ready`` by 13 ps, and no
       hold buffer fits both.
     - high
     - The top registers the response beats in the strip under each slice, and the slice
       reports a request as sent one edge later to keep the order of beats and transfers at the
       pins. Returns take one cycle more. The hold of ``memN_req_ready`` into the slice was
       left open here and is closed by LR-5.
     - Passes. Run 75's sign-off meets hold at FF on every response input (the worst hold of
       the top, +2.9 ps, is on ``mem0_rsp_data[117]`` and on port 2's ready). Layout: the run record Memory ports of the top. Bench: the stray-beat cases of
       ``+test=protocol`` and ``+test=races`` check the order at the pins, and ``+test=ports``
       puts beats at, one before and one and two after a held request's transfer edge, with
       two drops in adjacent cycles
   * - LR-2
     - On the register tree, whose root is in the band, the response registers in the strips are
       clocked about 120 ps after the band's registers at FF, and every memory input needs that
       much hold delay, which setup at SS cannot give (-56.8 ps of hold, TNS -25,190 ps).
     - high
     - Each strip has its own LVT branch of the trunk down a channel, balanced at SS and FF
       against the register tree's mean arrival.
     - Passes. Run 75's sign-off meets setup and hold on every memory input, and the top's
       port skew passes. Layout: the run record Clock branches for the memory-port strips
   * - LR-3
     - Over the slices the top has only M7, which runs north to south, so every east-west wire
       runs in the band, where the SRAMs close M1 to M4. With a 46.4 um band the top's global
       route kept 6,924 tracks of overflow over slices 1 and 2.
     - high
     - The band is 55.1 um high (die 511.1 x 293.8 um), and the top's global route has no
       overflow.
     - Passes. Run 75's global route has no overflow and its detailed route no violation.
       Layout: the run record Top routing
   * - LR-4
     - The test controls are constants in every mode's constraints, so the flow never repaired
       their nets. Sign-off read 283 ps of slew on the slice's ``test_mode`` and up to 2.85 ns
       on the top's ``scan_en``.
     - medium
     - The slice's ``test_mode`` has repeaters, and the ``scan_en`` tree is grouped by place
       with repeaters on long branches, and the ECO repairs the slew of nets that the test
       controls hold constant, with those controls freed.
     - Passes. Run 75's electrical check reads no pin over the slew limit at either level in
       any mode. Layout: the run record Scan enable, test_mode and the ECO stage
   * - LR-5
     - ``memN_req_ready`` needs about 30 ps of delay at FF for hold into the slice, where SS
       setup leaves about 14 ps. LR-1 left it open; the ECO's trials of every buffer confirm
       that no delay meets both.
     - high
     - The request side of each memory port is registered in the strip behind a two-entry
       skid buffer, so ``memN_req_ready`` ends at strip registers and the slice sees a
       registered ready (section Memory-port strip below).
     - Passes. Run 75's sign-off meets setup at SS (+2.3 ps at worst, ``mem3_req_ready`` in
       func) and hold at FF on the strips (+2.9 ps at worst, ``mem2_req_ready``). The strip
       branch of port 3 is trimmed on the routed clock in the ECO, and the trim is routed
       before the ECO reads the clock nets (run records Top TMS reset mend and its layout, and
       Top port budgets without clock path credit). The margin is narrow: a layout whose
       ready fan-out stood closer to its registers left hold 11.4 ps short of the ECO's margin
       (run 66). Layout: the run records Memory ready into the strips, Clock nets as sign-off
       extracts them, and Top RTL mends and their layout

Memory-port strip
-----------------

The registered request side of the memory ports (LR-5) changes the memory-port
microarchitecture after RTL freeze. A reviewer with only the requirements, the plan and the
interface specification worked the cases below through it. In the table, H is the edge at
which the slice hands a request to the strip, P its transfer edge at the pins (at least H+1)
and E the edge that samples a beat.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Status
   * - MP-1
     - A request held in the strip across a drain for power-down.
     - none
     - A held request keeps its line outstanding, so its slice is not idle and the drain
       waits. The drain also waits for the strips to empty.
     - Passes in ``+test=ports`` (power-down waiting on requests held at the pins) and
       ``+test=power``
   * - MP-2
     - ``memN_req_ready`` toggling every cycle. The ready pin enables about 95 flip-flops of
       its skid buffer, beyond the plan's first claim of a port buffer and a wire.
     - medium (timing)
     - The plan now budgets that fan-out against the 229 ps. Function: addr and tag stay
       stable while valid is 1 and ready is 0.
     - Passes in ``+test=ports`` (ready toggling every cycle, and low 300 cycles in 400)
   * - MP-3
     - Requests at one per four cycles hold each resource one edge longer.
     - low
     - The plan's latency table is one cycle longer; the largest memory latencies stay above
       200 cycles (247, 241, 226).
     - Sustained workload: rates 4.00 and 4.00 in ``+test=workload``
   * - MP-4
     - ``rst_n`` in mid-transfer: ``memN_req_valid`` can stay 1 until the first edge after
       ``rst_n`` falls.
     - low
     - The interface now states that the outputs are 0 from the first rising edge after
       ``rst_n`` falls, as the other stream outputs already were.
     - Passes in ``+test=ports`` (``rst_n`` in each of 8 cycles after a transfer)
   * - MP-5
     - A clamp change beside a held request.
     - none
     - By MP-1 the strip is empty whenever the clamps close, and at power-up the strip and
       slice are both reset. The assertion ``request_low_around_clamp_change`` stays.
     - Power cycles in ``+test=power``
   * - MP-6
     - A beat whose request is still held in the strip. The interface takes a beat only if
       its request's transfer edge came before the beat's edge. The first RTL compared the
       tag between the pin and the strip's valid flop.
     - medium (timing)
     - E <= H: the slice drops it; H < E <= P: the strip drops it; E > P: taken. The compare
       moved behind the strip's registers, on the way to the slice (placement had read
       -26.2 ps on the pin path).
     - Passes in ``+test=ports`` (beats at the transfer edge and one and two edges either
       side, on every port); two mutants of the compare fail that run
   * - MP-7
     - The drop count when the strip and the slice drop beats near each other.
     - medium
     - Both report a dropped second beat two edges after the beat's edge (strip register,
       R1 and the drop flag in the slice; two flops in the strip), so for one port they
       never count in one cycle.
     - Passes in ``+test=ports`` (two adjacent drops in each order of held and foreign
       tag)
   * - MP-8
     - Index to line request: the split now allows exactly 12 cycles.
     - low
     - An empty skid buffer loads its output stage straight from the clamp, so a lone
       request spends one edge in the strip.
     - ``+test=latency``: 8 cycles (7 before)
   * - MP-9
     - ``memN_req_addr`` and ``memN_req_tag`` unknown after reset.
     - medium
     - The output stage loads zero address and tag whenever the slice offers nothing, since
       the slice's request fields have no reset and are unknown after each power-up.
     - Passes. The unknown-after-reset check and the run with the slice outputs forced unknown
       pass on run 75's netlists, and ``+test=resets`` checks every top output in a four-state
       run of the RTL
   * - MP-10
     - A beat while the slices are off: the strip drops it but the slice's clamped drop
       pulse does not count it.
     - low
     - The strip counts every second beat whose report the slice's reset or clamp would
       stop, from the edge at which the slice reset is asserted until the slice counts again.
     - ``+test=power`` counts stray beats on every port through three power cycles and after
       ``rst_n``, and ``+test=resets`` counts them with a slice reset in traffic
   * - MP-11
     - About 100 more flops in each strip on its clock branch, and on the top's chains.
     - low
     - The strip branches are rebuilt with more leaves (12 a strip) and balanced again; scan
       stitching takes the new flops.
     - Passes. The scan check flushes all 36 chains on run 75's netlists
   * - MP-12
     - Text in the interface and the plan still had the clamps driving the pins.
     - medium
     - Corrected in both documents.
     - Done

