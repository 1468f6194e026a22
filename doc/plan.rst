Design plan
===========

Tributary-GU is the gather unit of a near-memory graph processor. It takes four 32-bit vertex
indices a cycle, turns each index into the byte address of an element, fetches the 64-byte lines
that hold the elements through four memory ports, and returns the elements four a cycle in the
order in which their indices arrived. Graph workloads visit the same lines many times within a
short window, so the unit merges requests. Only the first index for a line goes to memory, and
later indices for that line wait for its return.

The unit is a top, ``gather_unit``, and four copies of a hardened slice, ``gather_slice``. The
top gives each group of four indices four output slots, forms the addresses, and sends each
index to the slice that owns its line (byte address bits 7:6). A slice screens every line with a
counting Bloom filter. A line whose three counters are not all nonzero cannot be outstanding, so
it allocates a miss-table entry at once and is requested on the slice's memory port. Any other
line is searched for in the miss table, and a match merges the index into the outstanding
request. When both beats of a line have returned, the slice releases every waiting element of
that line to the top, which writes each element into its slot of a 1,024-slot output buffer and
drains the buffer in order onto the element stream.

The design runs at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C on ASAP7. The four slices share a
switched supply, VDD_SW, which the chip's power controller turns off at the top's request. The
top stays on VDD and holds every slice output at its idle value while the slices are off.

What is seen at the ports and registers is given in the interface specification. This plan
explains how the design meets it, and derives the sizes, budgets and floorplan.

The RTL is frozen at commit 66e07d4, the RTL that the first full sign-off runs of both levels
read (run 35). From there on, every change to the RTL names its reason from a report, a review
or a failing test in its commit message.

Levels, names and sizes
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Cells (first synthesis)
     - SRAMs
   * - top
     - ``gather_unit``
     - 1
     - 35,000
     - 38,241
     - 8 x ``fakeregfile_128x64`` (output buffer)
   * - partition
     - ``gather_slice``
     - ``u_slice0`` to ``u_slice3``
     - 69,000 each
     - 72,489 each
     - 3 x ``fakeregfile_128x64``, 2 x ``fakeram7_64x256``

The sizing parameter is ``WAYS``, the number of miss-table ways, planned at 4. The requirements
accept 2 to 4, and the design takes 2 or 4, because a filter bank of ``128 * WAYS`` counters must
be a power of two. The top instantiates the slice with no parameter override, so the slice's
default sets it. The miss table has 4 banks and 8 sets, so it holds ``32 * WAYS`` entries. The
filter has three banks of ``2^H`` four-bit counters, with ``H`` = 9 for four ways and 8 for two.
At four ways that is 512 counters a bank, four for each of the 128 entries. The RTL also builds
at three ways, with the filter of four, but that size is not offered.

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - Entries
     - Filter counters (bits)
     - Tag flops
     - Slice cells (estimate)
     - Unit cells (estimate)
   * - 4
     - 128
     - 1,536 (6,144)
     - 4,608
     - 69,000
     - 311,000
   * - 3
     - 96
     - 1,536 (6,144)
     - 3,456
     - 65,000
     - 295,000
   * - 2
     - 64
     - 768 (3,072)
     - 2,304
     - 46,000
     - 219,000

A tag is line bits 39:5 (35 bits) with a valid bit, so each entry holds 36 flops. The unit count
is four slices and the top's 35,000. The slice estimates start from the requirement that two ways
take about a third off, which is about 23,000 cells. We put about 15,000 of that on halving the
filter and its counter logic, and about 8,000 on halving the tags, the list heads and the search.
Three ways keep the whole filter and save a quarter of the second part, about 4,000 cells. The
line buffer, the waiter store and the release path do not depend on ``WAYS``.

The first-synthesis figures come from run 4 of the run records (Clean rebuild), which
synthesized both levels at four ways on the RTL of its day. Before that, the slice gave 88,026
cells while it took its reset straight from the port, and the top gave 55,823 while the slice was
a black box without timing. At four ways the unit is 4 x 72,489 + 38,241 = 328,197 cells. The
slice is 5% above its estimate and well below the 110,000 synthesized cells that sign-off on our
machine fits in one level, so ``WAYS`` stays at 4. The table of ways keeps its estimates,
since only four ways has been synthesized.

The unit holds 28 SRAMs. Their sizes come from the abstract views of the kit's macros, so the
areas below are estimates.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Size (um)
     - Per slice
     - In the unit
     - Holds
   * - entry store
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 1
     - 4
     - line, word mask and waiter list head of each entry
   * - waiter store 0 and 1
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 2
     - 8
     - 256 waiter records (slot, word, width, next record)
   * - line buffer beat 0 and 1
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
     - 8
     - the two 32-byte beats of each of 64 lines
   * - output buffer
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - top only
     - 8
     - 1,024 slots of 64 bits, four banks of two

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 714 ps in func and slices_off, 5 ns in shift
     - everything but the test access port
   * - ``tck``
     - ``tck``
     - 20 ns in every mode
     - test access port only, asynchronous to ``clk``

Both clocks carry 20 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - Levels
     - ``clk``
     - Slices
     - Case analysis
   * - ``func``
     - top and slice
     - 714 ps
     - on
     - none
   * - ``slices_off``
     - top
     - 714 ps
     - off and clamped
     - clamp controls active
   * - ``shift``
     - top and slice
     - 5 ns
     - on
     - ``scan_en`` = 1, ``test_mode`` = 1

Memory BIST runs in func mode at 714 ps. The slice has no slices_off mode, since it is unpowered
then.

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and released through a
two-flop synchronizer, and all ``clk``-domain logic resets synchronously from the synchronizer's
output, because no ASAP7 scan flop has an asynchronous reset. ``trst_n`` resets the test access
port asynchronously. Each slice gets its own synchronous reset from a flop of the power
sequencer, which the slice registers at its boundary like any other input. The interface
specification, section Resets, gives each reset's minimum length and what each does alone. The
16 cycles of ``rst_n`` cover its synchronizer, the slices' registered reset inputs and the
buffered reset nets inside each slice. ``clk`` must run while ``rst_n`` is low.

Four signals cross between clocks, and each passes a two-flop synchronizer: the memory-test
run bit from ``tck`` to ``clk`` (``sync_bits``), the memory-test ``DONE`` to ``tck`` through two
flops that ``trst_n`` sets, the acknowledge of ``DONE`` back to ``clk`` (``sync_bits``), and
``pwr_ack`` from the power controller (``sync_bits``). The memory-test control word and result bits are static
while the bit that qualifies them is stable, so they cross without synchronizers. ``pwr_req``
leaves a flop. The paths of ``pwr_req`` and ``pwr_ack`` are bounded with ``set_max_delay``.

Data path
---------

Every handshake between the top and a slice is registered on both sides, with a two-entry skid
buffer behind each ready, so no combinational path crosses a partition edge. A stall moves back
one stage a cycle.

.. list-table:: Top
   :header-rows: 1

   * - Stage
     - Unit
     - Operation
   * - T1
     - ``index_intake``
     - registers a group at the boundary and gives it the next four slots (``4g`` to ``4g+3``),
       stalling while fewer than four slots are free
   * - T2
     - ``address_gen``
     - forms the byte address ``BASE + (i << s)`` on 48 bits, and from it the slice-local line
       ``L``, the word and the slice
   * - T3
     - ``slice_dispatch``
     - holds one queue for each lane and slice (16 queues). Each slice takes one index a cycle,
       oldest group first and lowest lane first within a group. An empty queue passes its index
       straight through
   * - T4
     - ``slice_dispatch``
     - one request register for each slice, driving the slice's ``req_*`` inputs. It shares a
       cycle with T3 when the queue is empty
   * - T5
     - ``release_collect``
     - takes one element a cycle from each slice into one queue for each slice and output bank,
       and writes each SRAM at most once a cycle
   * - T6
     - ``output_buffer``, ``drain``
     - eight SRAMs and a 1,024-bit fill map. Slot ``s`` lives in bank ``s[1:0]``, half ``s[2]``
       and row ``s[9:3]``, so the drain reads a group's four slots in one cycle, one from each
       bank, once all four are filled

.. list-table:: Slice
   :header-rows: 1

   * - Stage
     - Unit
     - Operation
   * - S1
     - ``slice_intake``
     - the boundary skid buffer, then the three XOR-fold hashes, the bank (``L[1:0]``), the set
       (``L[4:2]``) and the tag (``L[39:5]``)
   * - S2
     - ``bloom_filter``, ``miss_table``
     - reads the three counters and compares the tag with the set's ways. While the index waits
       for S3, its counters and match follow each cycle's insert, delete, allocation and entry
       close
   * - S3
     - ``miss_table``
     - a counter of zero with no insert pending on it is a definite miss. Otherwise a match
       merges. A definite miss or a probable hit with no match allocates a way and a line-buffer
       slot, inserts into the filter and sends the line request to S5. Either way S3 reserves a
       waiter record and links it at the head of its entry's list in flops. S3 stalls on a full
       set, no free slot, no free record or a counter at 15, and repeats its decision each cycle
   * - S4
     - ``waiter_store``
     - writes the waiter record (slot, word, width, next record), and the entry's word mask and
       list head, with the line on allocation, into the entry store
   * - S5
     - ``line_request``
     - an input register, a four-entry queue of whole requests and the port's register slice,
       whose ``mem_req_*`` leave flops at the slice's south edge. Behind a full queue a request
       waits as a bare tag in a 64-entry spill queue and takes its line back from the entry
       store, so S3 never stalls on the port
   * - R1
     - ``line_buffer``
     - registers each response beat at the boundary and writes beat 0 to one SRAM and beat 1 to
       the other, at the slot that the tag names
   * - R2
     - ``release_engine``
     - reads the entry from the entry store, makes the return commit (filter delete and entry
       close in one cycle), reads the beats that hold a waiter's word into one of two 512-bit
       line registers, walks the waiter list one record a cycle and sends slot and data through
       a pipeline register to ``rel_*``

The miss table holds its tags in flops. The entry store SRAM holds, for each entry, its line, the
mask of words requested and the head of its waiter list. It takes one masked write per index,
with the line on allocation, and one read per return commit. A request that waited in the spill
queue also reads its line there, in a cycle that the return path leaves free. The list heads are
also kept in flops, where S3 links each index, because three merges and a commit every four
cycles need more reads than the SRAM's single read port gives. The line-buffer slot is reserved
at allocation and sent as the request's tag, so a response needs no ready. A map of 64 entries
in flops turns a response's tag back into its entry.

The return path reads a complete line's entry and follows S4's writes to that entry until the
cycle after the commit, so the list head it hands on includes every link up to the commit's own
cycle. It recomputes the three hashes from the stored line. The commit waits only for a free
line register, never for a waiting merge, and its filter delete and entry close come from a
register one cycle after that decision, so that their wide fan-out starts at a flop. The line
is then read in one cycle into a line register, but only the beats that hold a waiter's word,
and never beside a beat write. Each half of a line register has its own clock gate. Every waiter
of the line is released from that register, so each line-buffer SRAM does one write and at most
one read per line.

R1 writes a beat only if the slice samples it at least two edges after its slot's request
transferred at the slice's ports, and the beat is the one the slot expects, first beat then
second. At the unit's pins this means a transfer at an earlier edge, since the top's strip
delivers a beat three or more edges after the transfer at the slice. Any other beat is dropped,
which includes a beat for a request still queued in the slice, a beat sampled at or one edge
after its request's transfer at the slice and a beat for a line that waits for its commit. A dropped line is counted (``drop_pulse``) on its
beat with ``last`` = 1. No counter is ever decremented at zero, and none wraps. An insert that
would take a counter past 15 stalls until a delete brings it down.

The update-on-return race
~~~~~~~~~~~~~~~~~~~~~~~~~

A return commit and a lookup of the same line can meet in one cycle, and the filter must settle
both in that cycle. The filter applies an insert in the cycle after its allocation, together with
that cycle's delete. A lookup reads the counters in S2 and sees both through a bypass, and while
it waits for S3 its counters and its tag compare follow each cycle's insert, delete, allocation
and entry close.

The definite miss is decided in S3. When an index reaches S3 every earlier index has decided,
and the insert of an allocation in the cycle before is still pending and is bypassed, so a zero
counter proves that the line is not outstanding. A second index for a line whose first index has
just allocated therefore sees a nonzero counter and a match, and merges. No compare of hashes
against S3 or the skid buffer is needed.

A line stays open for merging until its return commit. An index for the line that decides in S3
up to the commit's cycle merges, and one that decides after it makes a new request. Seen at the
ports, an index that arrives between the second beat and the commit may therefore do either, as
the interface specification, section Miss merging, allows.

The other cases follow from three rules. The commit is never delayed for a waiting request,
since holding it can deadlock on line-buffer slots. A request never waits in S4, so every wait
happens in S3, where the request can see each commit. S3 never waits for the memory port,
because the spill queue has a place for every line-buffer slot.

.. list-table::
   :header-rows: 1

   * - In one cycle
     - What happens
   * - a lookup in S2 and the commit that deletes its counters
     - S2 reads the counters after the delete
   * - a lookup in S2 and the allocation of its line in S3
     - the lookup takes the new way into its compare and the pending insert into its counters,
       and merges in S3
   * - a merge linking in S3 and the commit of its entry
     - the commit follows S4's writes to the entry until the cycle after the commit, and includes
       the new link
   * - a request stalled in S3 with a matched entry, and the commit that closes that entry
     - the stalled search repeats in place, finds no match and allocates anew
   * - the commit of an entry and S4's write of its last linked record
     - the walk of that entry starts only after the write
   * - every waiter record in use
     - S3 stalls before linking, and the records come free as the walks release their elements

The last case is the deadlock that the second review of this plan found. With 300 indices to one
line, a memory latency of 400 cycles and all 256 records in use, a request that had linked in S3
and then waited in S4 for a record blocked the walk that would free one. Reserving the record in
S3 removes the wait in S4.

Throughput and latency
----------------------

The unit takes four indices a cycle when they are spread evenly over the slices, since each slice
takes one index a cycle. When three in four indices merge, each slice allocates one line in four
cycles, which is the memory port's rate (one request every fourth cycle, two beats a line). Each
line then carries four waiters, so each slice releases one element a cycle, and the four slices
together fill the drain's four slots a cycle. The table shows each resource of a slice over the
four cycles of one line.

.. list-table::
   :header-rows: 1

   * - Resource
     - Needed per line
     - Available in four cycles
   * - slice intake, S1 to S3
     - 4 indices
     - 4
   * - memory port requests
     - 1
     - 1
   * - response beats
     - 2
     - 2 (the controller's rate rule)
   * - entry store (1R1W)
     - 4 writes, 1 read
     - 4 writes, 4 reads
   * - waiter store (two 1R1W)
     - 4 writes, 4 reads
     - 8 writes, 8 reads
   * - each line-buffer SRAM (single port)
     - 1 write, 1 read
     - 4 accesses
   * - release path to the top
     - 4 elements
     - 4
   * - output buffer, per slice's share
     - 4 writes
     - 8 writes (eight SRAMs over four slices)

A slice must release exactly one element a cycle, so a bubble in its release path is lost for
good. The two line registers let one line load while the other is walked, and the release-collect
queues absorb two slices releasing into one bank.

The buffers are sized by the memory latency ``M`` (cycles from a request's transfer to its first
beat). At full rate each resource is held for ``M`` plus a fixed pipeline time, which the planned
stage counts give to within a few cycles.

.. list-table::
   :header-rows: 1

   * - Resource
     - Held from, to
     - Rate
     - Size
     - Largest ``M``
   * - line-buffer slots
     - allocation to commit, about ``M + 9``
     - 1 in 4 cycles a slice
     - 64
     - 4 x 64 - 9 = 247
   * - waiter records
     - S3 to release, about ``M + 15``
     - 1 a cycle a slice
     - 256
     - 256 - 15 = 241
   * - output slots
     - T1 to the drain, about ``M + 30``
     - 4 a cycle
     - 1,024
     - 1,024 / 4 - 30 = 226
   * - miss-table entries, lines spread evenly over the 32 sets
     - allocation to commit, about ``M + 9``
     - 1 in 4 cycles a slice
     - ``WAYS`` a set
     - 128 x ``WAYS`` - 9 (247 at two ways)

The output slots bind first, at about 227 cycles. We rate the unit for full speed up to a memory
latency of about 200 cycles, which leaves some 25 cycles for queueing in the dispatch and
release queues. The sustained workload of the testbench uses 100 cycles. Above that latency the
unit stays correct and slows down as T1 waits for free slots.

With random line addresses a new line finds its set full now and then, and stalls its slice
until an entry closes. The design review record (DR-11) estimates this at about 5% of a slice's
cycles for a 100-cycle memory. The miss table's shape comes from the requirements, so these
stalls are counted (``STALL_COUNT``) and reported but are not a target.

From an accepted index to its line request the limit is 12 cycles when nothing else is in
flight. We split it at the slice boundary. The top has at most 4 cycles from the accept edge to
``req_valid`` high at the slice, and the slice has at most 6 cycles from the edge at which it
takes the request to ``mem_req_valid`` high. The transfer into the slice takes one more edge, and
the memory-port strip registers the request once more before ``memN_req_valid``, so the count is
at most 4 + 1 + 6 + 1 = 12 cycles, exactly the limit.

.. list-table::
   :header-rows: 1

   * - Planned edge
     - Register loaded
     - Level
   * - 0
     - T1 boundary register (the accept edge)
     - top
   * - 1
     - T1 slot assignment
     - top
   * - 2
     - T2 address
     - top
   * - 3
     - T4 request register, with T3 passing its empty queue straight through (``req_valid`` high
       at the slice)
     - top
   * - 4
     - slice skid buffer (the transfer edge)
     - slice
   * - 5
     - S1 hashes, bank, set and tag
     - slice
   * - 6
     - S2 filter result
     - slice
   * - 7
     - S3 allocation
     - slice
   * - 8
     - S5 request queue
     - slice
   * - 9
     - S5 request flop at the south edge
     - slice
   * - 10
     - strip request register (``memN_req_valid`` high)
     - top

The planned stages use three of the top's four cycles and five of the slice's six, so each level
keeps one spare cycle and the split still allows the request flop to load as late as edge 11.
The request leaves from the allocation in S3 in parallel with the waiter link, which saves the
cycle that the design review record (DR-12) found missing. The latency run of the testbench
reports the RTL's own count. Lanes of one group that go to one slice wait in T3 behind the lower
lanes, so only an index that is alone in its slice is uncontended.

Power intent
------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
     - Switched
   * - ``PD_TOP``
     - VDD, VSS
     - the top, its eight SRAMs, the clamps, the power sequencer and the test access port
     - never
   * - ``PD_SLICE``
     - VDD_SW, VSS
     - ``u_slice0`` to ``u_slice3`` with their SRAMs
     - by the chip's power controller, at the top's ``pwr_req``

Both supplies have the same voltage, so no level shifters are needed. The power switch belongs
to the chip. The UPF file describes the two domains, the clamps and the two power states for
integration.

Every slice output reaches the top through a clamp on VDD, an AND gate (``clamp_low``) or an OR
gate (``clamp_high``) around a kit cell, kept through synthesis. The clamp controls come from
flops of the power sequencer.

.. list-table::
   :header-rows: 1

   * - Slice outputs
     - Bits per slice
     - Clamp
     - Value while clamped
   * - ``req_ready``
     - 1
     - AND
     - 0
   * - ``rel_valid``, ``rel_slot``, ``rel_data``
     - 75
     - AND
     - 0
   * - ``mem_req_valid``, ``mem_req_addr``, ``mem_req_tag``
     - 47
     - AND
     - 0
   * - ``stall_pulse``, ``drop_pulse``, ``bist_done``, ``bist_fail``
     - 8
     - AND
     - 0
   * - ``scan_out``
     - 8
     - AND
     - 0
   * - ``idle``
     - 1
     - OR
     - 1

That is 140 clamps a slice, 560 in the unit. The memory-request clamps feed the skid buffer of
their memory port in the strip, which drives the ``memN_req_*`` ports from its flip-flops.

The power sequencer in the top runs the slices through five states (off, powering up, on,
draining, powering down), given in the interface specification, section Power. Normal operation
starts at reset. After ``rst_n`` the sequencer is off, with ``pwr_req`` at 0, the clamps active
and the slice resets asserted. Because ``CTRL.SLICES_ON`` resets to 1, it powers the slices up by
itself.

Power-up goes in this order:

1. The sequencer waits until the synchronized ``pwr_ack`` has been 0 for 4 cycles, then raises
   ``pwr_req``.
2. The chip's power controller raises VDD_SW and then ``pwr_ack``. The sequencer sees it 2
   cycles later through the synchronizer.
3. The slice resets stay asserted for 16 more cycles on the now powered slices, then are
   released.
4. The clamps open 2 cycles after the resets are released, once every slice output flop holds
   its reset value.
5. The intake opens 2 cycles after the clamps.

Power-down drains first. The sequencer closes the intake at a group boundary and keeps, for each
slice, a count of indices dispatched less elements released. Once T1 to T5 are empty, every count
is zero and every slice reports ``idle``, it activates the clamps, asserts the slice resets and
drops ``pwr_req`` in one cycle. The slices count as off once the synchronized ``pwr_ack`` has
fallen. Elements already in the output buffer keep draining in every state. The count matters
because ``idle`` reaches the top through two registers, so a group dispatched just before the
intake closed could still be on its way into a slice when every slice looks idle (DR-5).

The handshake is four-phase. ``pwr_req`` rises only while the synchronized ``pwr_ack`` is 0, and
falls only while it is 1. A power-up that follows a power-down closely therefore waits for the
acknowledge to fall first, and cannot act on a stale high acknowledge (DR-6).

The second review of this plan added three rules, which the design follows:

1. When ``test_mode`` is 1, ``pwr_req`` is forced to 1 and every clamp is forced open by gates
   after the sequencer's flops (``pwr_req = pwr_req_q | test_mode``, ``clamp_pass = pass_q |
   test_mode`` for the AND clamps and ``clamp_set = ~clamp_pass`` for the OR clamps, one bit of
   each per slice). Scan shift loads the sequencer's flops with
   arbitrary data, and without these gates it would switch VDD_SW or clamp the slices' scan
   outputs. Scan shift starts only after ``pwr_ack`` is 1.
2. A request never waits in S4 (section Data path).
3. ``rst_n`` also resets the power controller's handshake, which is an integration requirement.
   An ``rst_n`` in the middle of a power transition would otherwise leave the sequencer at off
   with the controller still at on, or the reverse. After ``rst_n`` the sequencer holds
   ``pwr_req`` at 0 with the clamps active and waits until the synchronized ``pwr_ack`` has been
   0 for 4 cycles before it may raise ``pwr_req``.

Test
----

The test access port follows IEEE 1149.1 with a 4-bit instruction register and four
instructions (``BYPASS``, ``IDCODE``, ``BIST_CTRL`` and ``BIST_STATUS``), whose codes and
registers are given in the interface specification, section Test access. It is used only for
memory built-in self-test. Its registers are reset by ``trst_n`` and are not on scan chains.

Each of the 28 SRAMs sits behind a wrapper with a test multiplexer and a compare of the read data
against the expected word. One March C- engine (``march_engine``) in the top tests its eight
SRAMs, and one in each slice tests that slice's five, so every SRAM is tested at the ``clk`` rate.
March C- makes ten accesses per word, which is 1,280 cycles for a 128-word SRAM. The 64-word
line-buffer SRAMs are tested on their 64 words in 640 cycles. The engines run in parallel, so
the test ends within 2,000 cycles of ``clk`` (about 1.4 us) once the run bit is set.

The run bit crosses from ``tck`` to ``clk`` through a synchronizer and reaches the slices as
``bist_run``. Each slice returns ``bist_done`` and five ``bist_fail`` bits through the clamps. The
top's done bit returns to ``tck`` through a synchronizer and qualifies the 28 result bits, which
are static while it is 1. With the slices off their done bits are clamped to 0, so the test
never reports done.

Scan uses the kit's muxed scan flops. The flow swaps them in after the floorplan and stitches 36
chains by location after a first global placement, 4 in the top and 8 in each slice (chains
``4+8N`` to ``11+8N`` for slice ``N``). The kit's scan flop has only an inverted output, so the
chains invert between stages. Lockup latches go where a chain passes between clock branches. No
chain ends on the first stage of a synchronizer, and the two flops of the ``rst_n`` synchronizer
and the test access port's registers are not on a chain. Clock gates are the kit's ICG behind
``clock_gate``, with the test enable tied to ``test_mode``. Shift runs at 200 MHz on ``clk``. The
slice's scan outputs reach the top through clamps, which ``test_mode`` holds open. The chain
length follows from the flop count of the first synthesis.

Floorplan
---------

The slice's outline follows from its cells and SRAMs at 62% utilization and a 1:2 aspect (wide to
tall). The cell area and SRAM sizes are estimates until the first synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - standard cells
     - 69,000 x 0.13 um2
     - 8,970 um2
   * - SRAMs
     - 3 x 280.9 um2 + 2 x 1,556.1 um2
     - 3,955 um2
   * - outline at 62%
     - (8,970 + 3,955) / 0.62
     - 20,850 um2
   * - width at 1:2
     - sqrt(20,850 / 2)
     - 102 um
   * - height
     - 2 x 102
     - 205 um (760 rows of 0.27 um)

The top places the four slices in a row along the south edge, with 12 um channels between them
and a band across the north for the top's logic and its eight SRAMs. The band must take the
33.6 um height of an output-buffer SRAM with rows above and below it, so it is about 40 um high.
A margin of 5 um runs round the die, and the south margin holds the memory-request clamps and
the memory-port strip registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - die width
     - 5 + 4 x 102 + 3 x 12 + 5
     - 454 um
   * - die height
     - 5 + 205 + 40 + 5
     - 255 um
   * - die area
     - 454 x 255
     - 115,770 um2
   * - area left to the top
     - 115,770 - 4 x 102 x 205
     - 32,130 um2
   * - top's cells and SRAMs
     - 35,000 x 0.13 + 8 x 280.9
     - 6,800 um2 (21% of its area)

The top is sparse so that the band can carry the 16 request and release buses between the
slices, the dispatch and collect queues and the drain. The die size is fixed after the first
synthesis and placement.

As built, each slice is 114.5 x 229.0 um and the die is 511.1 x 293.8 um. The band is 55.1 um
high, more than its cells need, because every east-west wire of the top runs through it. Over
the slices the top has only M7, which runs north to south, and the SRAMs close M1 to M4 over
33.6 um of the band. A band of 46.4 um left the first global route of the top with 6,924 tracks
of overflow (record Top routing).

.. list-table:: Pin sides
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
   * - top
     - north
     - index stream, element stream, ``clk`` at the centre
     - 397
   * - top
     - south
     - ``memN_*``, each port under its slice
     - 4 x 312
   * - top
     - east
     - AHB-Lite, test access, ``pwr_req``, ``pwr_ack``, ``rst_n``, scan
     - 168
   * - slice
     - north
     - ``req_*``, ``rel_*``, ``clk`` at the middle, ``rst_n``, status, memory test, scan
     - 163
   * - slice
     - south
     - ``mem_req_*``, ``mem_rsp_*``
     - 312

The 312 memory-port pins of a slice take one M5 track in seven across its 102 um, so pin
placement is not tight. Pins on the north and south edges are on M5, and on the east edge on M6.

Inside a slice the data flows from north to south and back. Requests enter on the north edge, and
the hash, the filter and the miss table sit below them. The entry store sits beside the miss
table, and the two waiter SRAMs and the release engine sit in the middle. The two line-buffer
SRAMs sit in the south corners with their pins facing the centre, next to the memory-port pins.
Release data climbs north through a pipeline register to the release pins.

In the top band the intake and the clock pin sit at the centre of the north edge and the drain
next to the element pins. The output-buffer SRAMs are spread along the band, two above each
slice's release pins, which also spreads their 24 mW (estimate) for the power grid. The AHB-Lite
subordinate, the test access port, the power sequencer and the scan ports sit at the east end.
The floorplan script places taps in every channel and margin row, because rows under 14 um beside
a slice get none from the stock tap insertion (DR-8).

Every SRAM stays unrotated (R0, or MY to face its pins the other way), because the kit's macros
have all their signal pins on one vertical edge in M4. The line-buffer SRAM in the south-west
corner is MY and the one in the south-east corner is R0, so both face the centre.

The memory ports have the tightest windows. Their budget is 465 ps in and out, measured from the
mean clock arrival at the port registers, so 714 - 465 - 20 = 229 ps remain inside the unit.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget
     - Left inside the unit
   * - memory ports
     - 465 ps
     - 229 ps
   * - AHB-Lite
     - 355 ps
     - 339 ps
   * - element stream
     - 320 ps
     - 374 ps
   * - index stream
     - 285 ps
     - 409 ps

Both directions of every memory port are registered in the top, in the strip under its slice,
so the 229 ps hold only the port buffer, the wire to the pin and the register's own setup or
clock-to-output. The slice's request leaves its S5 flop, passes its clamp on VDD and enters a
two-entry skid buffer in the strip, whose output stage drives ``memN_req_valid``,
``memN_req_addr`` and ``memN_req_tag``. The slice's ``mem_req_ready`` is the skid buffer's
registered ready, and ``memN_req_ready`` ends in the strip. A request therefore leaves the
slice one or more edges before it transfers at the pins, and the slice's earlier count of a
request as sent no longer matches the pins. The strip compares each beat's tag with the two
requests it holds, at the edge that samples the beat, and drops a beat whose request has not
transferred yet, so it never reaches the slice. A dropped second beat raises the port's drop
count two edges after the edge that samples it. The slice reports its own drops with the same
latency (strip register, R1, then its drop flag), so for one port the two sources never count
in one cycle. The skid buffer loads its output stage straight from the clamp when it is empty,
so an uncontended request spends one edge in the strip, and the output stage reloads from the
clamp whenever it holds nothing, which keeps ``memN_req_addr`` and ``memN_req_tag`` known after
reset. The ready pin enables about 95 flip-flops of its port's skid buffer, and the beat's tag
is compared with the two held tags between the pin and the strip's valid flop. Both paths are
timed against the 229 ps left inside the unit. Drain for power-down needs nothing new, because a request
held in the strip keeps its line outstanding and its slice not idle. The strip's registers
belong to ``rst_n``.

The first layout of the unit took ``memN_req_ready`` through the port buffer straight to S5's
request flops, and the response beats straight to R1. Each budget counts from the mean clock
arrival of the top's registers, and the trunk and the slice's own tree (about 350 ps at SS and
220 ps at FF to a slice register) both take the 5% OCV with no common path to remove it. The
beats were therefore given a strip register first (the run record Memory ports of the top), and
the top's full sign-off on run 35 found the ready short in the same way, with 14.7 ps of setup
missing at SS and 14.1 ps of hold at FF (the run record Top sign-off). A hold buffer costs about
twice at SS what it gives at FF, so no repair could fit both, and the ready was registered in the
strip too. The response beats reach R1 one cycle after the pin, and the slice reports a request
as sent one edge after it leaves, so a beat that arrives at the edge that hands its request to
the strip is dropped by the slice as before.
SLVT stays within 25% of the cells, and each placement gives the real share.

Power grid and IR drop
----------------------

The slices route signals up to M6 and the top up to M7. M8 and M9 carry power from the chip's
bump array, VDD_SW over the partitions and VDD elsewhere, with VSS everywhere. Each slice brings
its supply pins out on its M6 straps, which the top meets from M7. Inside each SRAM the supply
rails run on M4, and M5 straps cross them.

Static IR drop must stay within 3% per rail at 1.25 times the sustained-gather power. Static drop
scales with current, so at the workload's measured power the limit is 3 / 1.25 = 2.4%. A slice's
cells see the drop of the top's grid down to the slice's supply pins plus the drop of the slice's
own grid, so the 2.4% is shared between the levels.

.. list-table::
   :header-rows: 1

   * - Share
     - Path
     - Drop
     - At 0.70 V
   * - top
     - bump to the slice's M6 pins, and bump to the top's cells
     - 2.0%
     - 14.0 mV
   * - slice
     - M6 pins to the slice's cells
     - 0.4%
     - 2.8 mV
   * - sum at the workload's power
     -
     - 2.4%
     - 16.8 mV
   * - at 1.25 times that power
     -
     - 3.0%
     - 21.0 mV

The drops in millivolts are at the typical supply (0.70 V), the corner at which sign-off takes
the workload's power. The first split gave the top 1.6%, which the design review record (DR-9)
showed cannot be met with one source point a bump while VSS shares the bump sites. The SRAMs are
counted at 3 mW for a 128x64 and 5 mW for a 64x256, which are estimates. That gives 19 mW a slice
and 24 mW in the top, 100 mW in all. The rest of the power comes from the workload run on the
final netlist.

Bump map
~~~~~~~~

The chip's bumps stand on a 50 um grid, and each site carries one rail. The block's array is
centred on the die (511 x 294 um), which gives 10 columns from x = 30.5 um and 6 rows from
y = 21.9 um. One row falls in the middle of the band and five over the slices, and no pad
crosses the edge between the band, the slices and the strip. Two columns fall on the channels
between slices 0 and 1 and between slices 2 and 3.

.. list-table::
   :header-rows: 1

   * - Sites
     - Count
     - VDD
     - VDD_SW
     - VSS
   * - band row
     - 10
     - 5
     - 0
     - 5
   * - over each slice, 2 columns of 5
     - 10
     - 0
     - 5
     - 5
   * - channel columns, 2 of 5
     - 10
     - 4
     - 0
     - 6
   * - all, before the two changes below
     - 60
     - 9
     - 20
     - 31

Over a slice the sites alternate VDD_SW and VSS as a checkerboard. The column nearer the slice's
middle takes three VDD_SW bumps and the other two, because the slice's supply pins have their
centres on that middle line, where sign-off reads the drop of a hardened block. The band's row
alternates VDD and VSS. Each channel column carries VDD at its two ends, next to the strip and to
the channel's mouth, where band logic spills into the channel, and VSS between. VSS takes more
sites than either supply, since it returns the current of all three.

Two sites differ from that pattern, both for the drop (the run record Top static IR drop).
Where the band's bump over an output-buffer SRAM pair carries VDD (slice 2's pair), the site
below it, over the slice's north end, carries VSS and the slice's other site in that row
VDD_SW. The south-east site (480.5, 21.9 um), over slice 3, carries VDD for the strip's east
end, which lies 100 um from the channel's VDD bump. The block then has 10 VDD, 20 VDD_SW and 30
VSS sites, as the integration notes list them.

Each bump has a 16 um pad. The sign-off power sources are the M9 straps of the bump's net under
its pad, as points 2 um apart along each strap, not one point a bump. M9 is thin (0.4 ohm a
square), and the design review record (DR-9) cites 2.7% of drop with one point a bump against
1.3% with pad-sized sources. The top's grid script writes the bump
map and these points, and ``flow/gather_unit/power_sources.sh`` copies them into
``signoff/gather_unit.power.toml``, which the top's sign-off configuration includes. With
``--check`` it fails when the committed file no longer matches the floorplan. The slice needs no
sources, since sign-off feeds it over its M6 supply pins.

Straps
~~~~~~

.. list-table:: Top
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - VDD and VSS rails on the rows
     - 0.018
     - 0.54
     - band, strip, channels
   * - M5
     - VDD and VSS pairs
     - 0.12
     - 2.16, and 1.44 over each SRAM
     - band, strip, channels
   * - M6
     - VDD and VSS pairs
     - 0.288
     - 4.32
     - band, strip, channels
   * - M7
     - VSS and power pairs
     - 0.544
     - 10.8, 5.4 over the slices, one pair in the middle of each channel
     - everywhere
   * - M8
     - VSS and power, alternating
     - 1.44
     - 2.5 (5 for each net)
     - everywhere
   * - M9
     - VSS and power, alternating
     - 1.44
     - 2.5 (5 for each net), on the bump columns
     - everywhere

The power straps of M7, M8 and M9 carry VDD_SW over the slices and VDD over the band, the strip
and the channels, with a 1.6 um gap at each edge. Half of the M8 power straps over the slices'
height run unbroken from the first slice to the last, which joins the four slices' VDD_SW in
metal. The other half change to VDD over the channels, so that the channel cells reach the
channels' M9 straps, which carry VDD except under a VSS pad. The strip's M8 straps are all VDD,
because its memory-port registers (5 mW, estimate) take their VDD along the strip from the
channels, and their VSS from the first VSS strap over the slices. M8 and M9 are 1.44 um wide at
a 2.5 um step, so that the step divides the bump pitch and every pad lies over the same straps,
three of VSS centred on it and four of the power net beside them. The vias from M6 to M7 and
from M8 to M9 go at cut pitches of 0.078 and 0.114 um, which keep the kit's via spacing.

.. list-table:: Slice
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - VDD and VSS rails on the rows
     - 0.018
     - 0.54
   * - M5
     - VDD and VSS pairs
     - 0.12
     - 2.16, and 1.44 over each SRAM
   * - M6
     - VDD and VSS pairs, the slice's supply pins
     - 0.288
     - 4.32

Nothing of the slice's grid goes above M6. The M5 pitch is set by the clock buffers and clock
gates, whose current runs along the thin rails to the nearest M5 strap. At a 4.32 um pitch the
hottest of them read 1.3 to 1.6 times the drop, in the slice and in the clusters of clock gates
in the top's band alike.

Drop
~~~~

The grid was sized with a drop analysis of the grid alone (``make drop-estimate``), on the
placed top and the routed slice, at the typical corner with an activity of 0.2 on every net,
the SRAMs at their estimated power and each slice at its own estimate. That power is a guess:
84 mW a slice and 76 mW in the top, 412 mW in all. The analysis takes every instance at 1.25
times its power, and the grid holds each level's share even there, which leaves the guess a
margin of a quarter. The run record Power grid and drop estimate gives the maps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Level
     - At 1.25 times (estimate)
     - At the estimated power
     - Share
   * - VDD
     - top
     - 1.91%
     - 1.53%
     - 2.0%
   * - VDD_SW
     - top
     - 1.73%
     - 1.38%
     - 2.0%
   * - VSS
     - top
     - 1.87%
     - 1.50%
     - 2.0%
   * - VDD
     - slice
     - 0.26%
     - 0.21%
     - 0.4%
   * - VSS
     - slice
     - 0.31%
     - 0.25%
     - 0.4%

Sign-off's own analysis, at the workload's power on the final netlists, has not run yet.

Clock distribution
------------------

``clk`` enters at the centre of the north edge. A balanced trunk runs along the band, splitting
twice to reach each slice's clock pin at the middle of its north edge. The slice pins lie at 56,
170, 284 and 398 um from the west edge and the clock pin at 227 um, so the trunk branches at
113 and 341 um and each slice pin is 114 + 57 = 171 um of trunk from the root. The top's own
tree hangs from the same root.

Each slice's internal tree is built first, and its insertion delay is read from the slice's
timing view. The top's tree is then built so that the top's registers that talk to the slices
are clocked at the slices' internal latency, and the paths across each partition edge, which
run from flop to flop, see little skew. This also matters for the memory ports, whose budgets
count from the mean clock arrival at the port registers, all of which sit in the strips under
the slices. The slice's timing views are written without the clock port's driving cell, which would
otherwise add about 25 ps to every arc. The SRAMs' clock pins join the register tree, not a
separate macro tree. The first clock tree gives the insertion delays.

The memory-port registers in the strip under each slice are 230 um south of the band, and on
the register tree they were clocked about 120 ps after the band's registers, too late for the
memory inputs' hold. Each strip therefore has a branch of the trunk of its own. It leaves the
trunk's root net at the top of the channel between slices 0 and 1 (or 2 and 3), goes down the
channel in three LVT buffers, and ends in a tap and seven leaves in the strip. Delay buffers at
the branch's head place the strip's mean arrival within about 12 ps before the register tree's
at both SS and FF. LVT is used because most of the tree's registers sit behind RVT clock gates,
and an SLVT branch drifted 24 ps later at FF than at SS. The record Clock branches for the
memory-port strips has the steps.

``tck`` has a small tree of its own at the east end. Scan shift runs on ``clk`` through the same
trees at 5 ns.
