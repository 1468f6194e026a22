Interface specification
=======================

Tributary-GU takes groups of four 32-bit vertex indices, turns each index into the byte address of
an element, fetches the 64-byte lines that hold those elements through four memory ports, and
returns the elements in the order their indices arrived. This document gives what is seen at the
ports and registers. It is the reference for the testbench and for integration, and it is
written to be verified from without reading the RTL.

Every time below is in cycles of ``clk`` unless it names ``tck``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 714 ps (1.4 GHz) in normal operation, 5 ns during scan shift
     - all logic except the test access port
   * - ``tck``
     - 20 ns (50 MHz) or slower
     - test access port only, asynchronous to ``clk``

Top-level ports
---------------

All stream and memory ports are sampled and driven on the rising edge of ``clk``. An input is
taken into a flip-flop at the boundary and an output leaves a flip-flop at the boundary. A
``ready`` input only enables the boundary flip-flops of its stream.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - main reset, active low, asserted asynchronously
   * - ``idx_valid``
     - in
     - 1
     - an index group is offered
   * - ``idx_ready``
     - out
     - 1
     - the unit takes the group at this edge
   * - ``idx_data``
     - in
     - 128
     - four indices, lane ``k`` in bits ``32k+31:32k``
   * - ``idx_keep``
     - in
     - 4
     - lane ``k`` holds an index
   * - ``elem_valid``
     - out
     - 1
     - an element group is offered
   * - ``elem_ready``
     - in
     - 1
     - the receiver takes the group at this edge
   * - ``elem_data``
     - out
     - 256
     - four elements, lane ``k`` in bits ``64k+63:64k``
   * - ``elem_keep``
     - out
     - 4
     - the index group's ``idx_keep``
   * - ``memN_req_valid``
     - out
     - 1
     - port ``N`` (0 to 3) offers a line request
   * - ``memN_req_ready``
     - in
     - 1
     - the memory controller takes the request at this edge
   * - ``memN_req_addr``
     - out
     - 40
     - line address without its slice bits (byte address bits 47:8)
   * - ``memN_req_tag``
     - out
     - 6
     - line-buffer slot that the response must carry
   * - ``memN_rsp_valid``
     - in
     - 1
     - a response beat is present
   * - ``memN_rsp_tag``
     - in
     - 6
     - the request's tag
   * - ``memN_rsp_last``
     - in
     - 1
     - 0 on the first beat of a line (bytes 0 to 31), 1 on the second (bytes 32 to 63)
   * - ``memN_rsp_data``
     - in
     - 256
     - beat data, byte ``b`` of the beat in bits ``8b+7:8b``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite subordinate outputs
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - test access port
   * - ``tdo``
     - out
     - 1
     - test access port data out, changes on the falling edge of ``tck``
   * - ``pwr_req``
     - out
     - 1
     - request for the slice supply ``VDD_SW`` (1 on, 0 off)
   * - ``pwr_ack``
     - in
     - 1
     - the power controller's acknowledge, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - held at 1 for the whole of a scan test
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs

Index groups and slots
----------------------

A transfer on the index stream happens at a rising edge where ``idx_valid`` and ``idx_ready``
are both 1. Each accepted group takes the next four output slots, in order, whatever its
``idx_keep``. Lane ``k`` gets slot ``4g+k``, where ``g`` counts groups modulo 256. The 1,024 slots
form a ring, and a group is accepted only while its four slots are free. A slot is free again once
its element group has left on the element stream.

A lane whose keep bit is 0 has no index. It makes no memory request, and its slot is complete at
once with data 0. A group whose keep bits are all 0 still takes four slots and comes out as one
element group with ``elem_keep`` 0.

``idx_valid`` may rise and fall freely. The unit never takes back an ``idx_ready`` of 1 before the
transfer, but it may drop ``idx_ready`` while ``idx_valid`` is 0. The source must hold
``idx_data`` and ``idx_keep`` stable while ``idx_valid`` is 1 and ``idx_ready`` is 0.

Address formation
-----------------

The base address ``BASE`` (48 bits) and the element size come from the registers ``BASE_LO``,
``BASE_HI`` and ``ELEM_SIZE``. For an index ``i`` (unsigned, 32 bits) and ``s`` = 2 for 4-byte
and 3 for 8-byte elements:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - byte address ``A``
     - ``(BASE + (i << s)) mod 2^48``
   * - line
     - ``A[47:6]``
   * - word (32-bit word within the line)
     - ``A[5:2]``
   * - slice and memory port
     - ``A[7:6]``
   * - slice-local line ``L``, and ``memN_req_addr``
     - ``A[47:8]`` (40 bits)
   * - miss-table bank
     - ``L[1:0]``
   * - miss-table set
     - ``L[4:2]``
   * - miss-table tag
     - ``L[39:5]``

``BASE_LO[1:0]`` always reads 0. With 8-byte elements bit 2 of ``BASE`` is taken as 0, so every
element lies inside one line. Word ``w`` of a line is its bytes ``4w`` to ``4w+3``, with byte
``4w`` in bits 7:0. A 4-byte element is the word ``A[5:2]`` of its line. An 8-byte
element is the words ``A[5:3]*2`` (low half) and ``A[5:3]*2+1`` (high half).

Element groups
--------------

Element groups leave in the order of their index groups, one group for every index group, and
each carries the ``idx_keep`` of its index group. Lane ``k`` of a group holds the element of lane
``k`` of its index group. A 4-byte element is zero-extended to 64 bits. A lane whose keep bit is 0
carries 0. ``elem_valid`` stays 1 with the same data until ``elem_ready`` is 1 at an edge.

The element is the value that the memory returned for its line. An index whose line is already
requested by an earlier index gets the value of that earlier response (merging), so the memory
must not change a line between a request and a later request to the same line that merges with
it. The testbench keeps memory contents fixed.

Memory ports
------------

Port ``N`` serves slice ``N``, which owns every line whose byte address has ``A[7:6] = N``.

A request transfers at an edge where ``memN_req_valid`` and ``memN_req_ready`` are both 1. ``memN_req_valid`` stays 1 until its request transfers. The unit holds ``memN_req_addr`` and
``memN_req_tag`` stable while ``memN_req_valid`` is 1 and the request is not taken. The tag is a line-buffer slot between 0 and 63. No two outstanding requests
of one port carry the same tag, and no two outstanding requests of one port carry the same line.
A request is outstanding from its transfer until the beat with ``memN_rsp_last`` = 1 for its tag.

Each request is answered by exactly two beats with its tag, first with ``memN_rsp_last`` = 0
(bytes 0 to 31 of the line) and then with ``memN_rsp_last`` = 1 (bytes 32 to 63). The beats of
different requests may come in any order and may interleave. There is no response ready: the unit
takes a beat in every cycle that ``memN_rsp_valid`` is 1. The memory controller must send at most
two beats on one port in any four consecutive cycles (one line per four cycles).

Requests leave a port in the order in which their slice allocated them. The memory controller may
answer them in any order and after any latency.

A beat is taken only if its tag belongs to an outstanding request of that port, that is, one
whose transfer edge came before the beat's edge, and only in the order first beat, then second.
Every other beat is dropped. It changes nothing but the port's ``DROP_COUNT`` register, which
counts a dropped beat that has ``memN_rsp_last`` = 1. This holds in every power state, so beats
that arrive while the slices are off, in reset or powering up are dropped and counted too.

Each memory port belongs to the ``rst_n`` reset. When ``rst_n`` is asserted, or when the slices
are switched off, the memory controller drops the port's outstanding requests and sends no beat
for them afterwards.

Miss merging
------------

Within a slice, indices are taken one per cycle. A slice never has two outstanding requests for
one line. An index whose line is outstanding in its slice is merged into that request and makes
no request of its own. An index whose line is not outstanding makes exactly one new request.
A line stays open for merging from its request until its return is committed. The commit waits
for a free line register while releases are held up, so it may follow the second beat by any
number of cycles, and an index that arrives in between may either merge or make a new request
(both give the same element).

Each slice screens its lines with a counting Bloom filter of three banks, each of
``128 * WAYS`` four-bit counters indexed by ``H`` = 7 + log2(``WAYS``) bits. ``WAYS`` is 2 or 4,
because a bank must be a power of two. Bank ``k``
(0 to 2) is indexed by ``fold(rotl(L, 11k))``, where ``rotl`` rotates the 40-bit slice-local line
left and ``fold`` XORs its consecutive ``H``-bit pieces from bit 0 up, the last piece padded with
zeros. A new request adds 1 to its three counters and the return of its second beat takes 1 off.
A request and a return that meet on one counter in the same cycle leave it unchanged, so a
counter always holds the number of the slice's open lines that share it, and the slice reset
sets every counter to 0. A line whose three counters are all nonzero is searched for in
the miss table; any other line is a definite miss and allocates at once. A line waits on the
filter only while 15 open lines share one of its counters, as the table below says. For
example, with ``H`` = 9, the lines ``L`` and ``L ^ (d | d << 9)`` for any 9-bit ``d`` share
their bank-0 counter, and since neither ``d`` nor ``d << 9`` reaches the end of the rotation,
their counters in the other two banks as well.

The outcome of each race that can meet on one line or one resource is given below. In every case
every index gets its element exactly once and the element groups stay in order.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more lanes of one group on one line
     - one request; the lanes are taken by the slice one per cycle, lowest lane first
   * - Back-to-back groups on one line
     - one request while the line is outstanding
   * - An index for line L in the cycle L's last beat returns, or at any point while L's return is
       being committed, also while other outstanding lines share L's counters or fill L's set, or
       while the index waits behind a stalled index across the commit
     - the index either merges into L's request or makes a new request for L; the order is free,
       and both give the same element
   * - All ways of the set are taken
     - the slice stalls that index until a way is released; later indices of the slice wait
       behind it
   * - A filter counter would pass 15
     - the slice stalls that index until a release brings the counter down
   * - No free line-buffer slot or waiter record
     - the slice stalls that index until one is released
   * - A response beat with a tag that is not outstanding
     - dropped and counted
   * - Two slices release into one output bank in one cycle
     - both elements are written, one later; order on the element stream is unchanged
   * - AHB access during a power transition
     - completes normally with zero wait states; a write of ``CTRL.SLICES_ON`` is acted on at the
       next point where the power sequence may change direction (section Power)

Throughput and latency
----------------------

With ``elem_ready`` held at 1, memory answering every request after a fixed latency and taking a
request every fourth cycle on each port, and a workload in which one index in four opens a new
line and the lines are spread evenly over slices, banks and sets, the unit takes four indices
and returns four elements every cycle. This holds for memory latencies up to 200 cycles. Beyond
that the 1,024 output slots and each slice's 64 line-buffer slots run out and the rate falls.

From the edge at which an index group is accepted to the first cycle in which its line request is
valid at the memory port, at most 12 cycles pass when the index is alone in the unit. Lanes of
one group that go to one slice are taken one per cycle, so each later lane adds a cycle.

Registers
---------

The AHB-Lite subordinate answers every access with zero wait states and an OKAY response
(``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0). Every access is taken as a 32-bit access. Addresses
that are not listed read 0 and ignore writes. Bits outside the listed fields read 0 and ignore
writes. Writes to read-only registers are ignored. A write takes effect in the cycle after its
data phase. ``STATUS`` and the counters show an event at the ports within 8 cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4755_0001
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``SLICES_ON``: 1 keeps the slices powered, 0 switches them off
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0F10
     - bits 2:0 ``POWER_STATE`` (0 off, 1 powering up, 2 on, 3 draining, 4 powering down),
       bit 3 ``INTAKE_OPEN``, bit 4 ``EMPTY`` (no slot in use), bits 11:8 ``SLICE_IDLE``
   * - 0x00C
     - ``ELEM_SIZE``
     - RW
     - 0x0000_0000
     - bit 0: 0 for 4-byte elements, 1 for 8-byte elements
   * - 0x010
     - ``BASE_LO``
     - RW
     - 0x0000_0000
     - ``BASE[31:2]`` in bits 31:2, bits 1:0 read 0
   * - 0x014
     - ``BASE_HI``
     - RW
     - 0x0000_0000
     - ``BASE[47:32]`` in bits 15:0
   * - 0x018
     - ``INDEX_COUNT``
     - RO
     - 0
     - indices accepted (lanes with keep 1), modulo 2^32
   * - 0x01C
     - ``ELEMENT_COUNT``
     - RO
     - 0
     - elements sent (lanes with keep 1), modulo 2^32
   * - 0x020 + 4N
     - ``DROP_COUNT`` N
     - RO
     - 0
     - response lines dropped on port N, modulo 2^32
   * - 0x030 + 4N
     - ``STALL_COUNT`` N
     - RO
     - 0
     - cycles in which slice N stalled an index on a full set, modulo 2^32

``BASE_LO``, ``BASE_HI`` and ``ELEM_SIZE`` apply to every group that reaches address formation
after the write. Software changes them only while ``STATUS.EMPTY`` is 1 and no group is offered;
a group accepted around the write may use either value.

Power
-----

The top is always on. The four slices share the switched supply ``VDD_SW``, which the chip's
power controller turns on and off at the request of ``pwr_req``. The handshake is four-phase:
``pwr_req`` rises only while the synchronized ``pwr_ack`` is 0, and falls only while it is 1.
``pwr_ack`` = 1 means that ``VDD_SW`` is up and good. ``pwr_ack`` = 0 after a falling ``pwr_req``
means that ``VDD_SW`` is off. ``pwr_ack`` passes a two-flop synchronizer.

Every slice output is clamped in the top by an AND gate (to 0) or an OR gate (to 1) on ``VDD``
whenever the slices are not on. Valids, readies and data clamp to 0, and a slice's idle flag
clamps to 1.

.. list-table::
   :header-rows: 1

   * - State (``POWER_STATE``)
     - Clamps
     - Slice resets
     - ``pwr_req``
     - Intake
     - Leaves when
   * - off (0)
     - active
     - asserted
     - 0
     - closed
     - ``SLICES_ON`` = 1 and the synchronized ``pwr_ack`` has been 0 for 4 cycles
   * - powering up (1)
     - active, then released
     - asserted, then released
     - 1
     - closed
     - ``pwr_ack`` seen at 1, then 16 cycles of slice reset, then the slice resets are released,
       then the clamps 2 cycles later, then the intake 2 cycles after that
   * - on (2)
     - released
     - released
     - 1
     - open
     - ``SLICES_ON`` = 0
   * - draining (3)
     - released
     - released
     - 1
     - closed at a group boundary
     - every accepted index has been released by its slice, the top's pipeline up to the output
       buffer is empty, and every slice reports idle
   * - powering down (4)
     - active
     - asserted
     - falls at entry
     - closed
     - the synchronized ``pwr_ack`` is seen at 0, then state off

A ``SLICES_ON`` of 1 written while draining is taken only after the power-down has completed,
so the unit always passes through off. A ``SLICES_ON`` of 0 written while powering up is taken
once the state is on. Elements already in the output buffer keep leaving on the element stream in
every state. An index group offered while the intake is closed waits.

When ``test_mode`` is 1, ``pwr_req`` is forced to 1 and every clamp is forced open after the
sequencer's flip-flops, so that scan shift can neither switch the slices off nor clamp their
scan outputs. A scan test starts only once ``pwr_ack`` is 1. ``rst_n`` stays high for the
whole scan test, because it also resets the power controller, and is asserted after the test,
because the sequencer's flip-flops then hold scan data.

After ``rst_n`` the state is off with ``SLICES_ON`` = 1, so the unit powers its slices up by itself.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 cycles of ``clk``, and until ``pwr_ack`` has been 0 for 4 cycles
     - Clears every ``clk``-domain register of the top except the memory test's ``DONE`` and
       ``FAIL`` (section Test access), asserts the slice resets, activates the clamps and
       drives ``pwr_req`` to 0. Every slot is freed, the registers return to their reset values
       and the memory-test engines stop. The test access port keeps its state.
       With ``RUN`` still 1, the memory test starts again when ``rst_n`` ends and keeps the
       SRAMs until ``RUN`` is written 0.
   * - ``trst_n``
     - 2 cycles of ``tck``
     - Puts the test access port in Test-Logic-Reset with ``IDCODE`` selected and clears ``RUN``.
       A memory test that is running stops within 4 cycles of ``clk`` and the SRAMs return to
       their functions. The ``clk`` domain is not otherwise affected. Five rising edges of
       ``tck`` with ``tms`` at 1 reach Test-Logic-Reset from any state and do the same. The 4
       cycles then count from the edge that enters that state, and ``tck`` may stop after it.
   * - slice reset (one per slice, from the power sequencer)
     - 16 cycles of ``clk``
     - Clears the slice's filter, miss table, line buffer map and queues. Asserted whenever the
       slices are not on.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer, so the
top's logic is still in reset at the second rising edge of ``clk`` after ``rst_n`` rises and
first acts at the third. The AHB-Lite manager starts no transfer that is sampled before the
third rising edge; one sampled at the second is ignored. From the
first rising edge of ``clk`` after ``rst_n`` falls to the end of reset, ``idx_ready``,
``elem_valid`` and every ``memN_req_valid`` are 0. The sources and sinks of the
index, element and memory streams are reset with ``rst_n``. ``rst_n`` must also reset the power
controller's handshake, which returns ``pwr_ack`` to 0 and switches ``VDD_SW`` off, and the
minimum length covers that return.

Test access
-----------

The test access port follows IEEE 1149.1 with a 4-bit instruction register. It is used only for
memory built-in self-test.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x10A5_7001 (selected after Test-Logic-Reset)
   * - ``BIST_CTRL``
     - 0010
     - 1 bit, ``RUN``. Capture-DR loads the current ``RUN``.
   * - ``BIST_STATUS``
     - 0011
     - 29 bits, bit 0 ``DONE``, bits 28:1 ``FAIL`` (one per SRAM, read only)
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

Writing ``RUN`` = 1 (at Update-DR) starts a March C- test of all 28 SRAMs at the ``clk`` rate.
While it runs, the SRAMs are taken from their functions, so software keeps the unit empty and the
slices on. ``DONE`` rises when every SRAM has been tested and stays until ``RUN`` is written 0.
Each ``FAIL`` bit is valid while ``DONE`` is 1. Writing ``RUN`` = 0 gives the SRAMs back and clears
``DONE`` and ``FAIL``. Test-Logic-Reset, whether reached by ``trst_n`` or by ``tms``, clears ``RUN``
in the same way. With the slices off, ``DONE`` stays 0.

``DONE`` passes to ``tck`` through a two-flop synchronizer whose output returns to ``clk`` as an
acknowledge. ``DONE`` falls only after the port has seen it at 1, and the ``FAIL`` bits change only
after the port has seen ``DONE`` at 0. A capture with ``DONE`` at 1 therefore always holds the
results of the test that raised it, also when ``rst_n`` or ``RUN`` = 0 stops the engines in the
``tck`` cycles before the capture. ``trst_n`` sets the synchronizer, so that ``DONE`` settles at 0
after power-on, and ``DONE`` reads 0 from the second rising edge of ``tck`` after ``trst_n`` rises.

``FAIL`` bit order (bit 1 of the data register is ``FAIL[0]``):

.. list-table::
   :header-rows: 1

   * - ``FAIL`` bits
     - SRAMs
   * - 0 to 7
     - output buffer, bank ``b`` half ``h`` at bit ``2b+h``
   * - 8+5N to 12+5N
     - slice ``N``: miss-table entry store, waiter store 0, waiter store 1, line buffer beat 0,
       line buffer beat 1

A March C- test of a 128-word SRAM takes 1,280 cycles of ``clk`` and of a 64-word SRAM 640. The
engines run in parallel, so ``DONE`` rises within 2,000 cycles of ``clk`` after ``RUN``.

Scan
----

Scan uses muxed scan flip-flops in 36 chains. Chains 0 to 3 are the top's. Chains ``4+8N`` to
``11+8N`` are slice ``N``'s, whose outputs pass the clamps, which ``test_mode`` holds open.
``scan_en`` selects shift. The test access port's registers and the two flip-flops of the
``rst_n`` synchronizer are not on any chain. Shift runs at up to 200 MHz.

Slice boundary
--------------

The slice ``gather_slice`` is a hardened partition. Its ports are given here for integration. All
of them are registered inside the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous slice reset from the power sequencer, active low. Registered at the boundary,
       so the slice acts on it at the second edge that samples it low. The top offers no
       request from the edge at which it asserts it.
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - one index a cycle from the top
   * - ``req_slot``
     - in
     - 10
     - output slot
   * - ``req_line``
     - in
     - 40
     - slice-local line ``L``
   * - ``req_word``
     - in
     - 4
     - 32-bit word within the line (even for 8-byte elements)
   * - ``req_wide``
     - in
     - 1
     - 8-byte element
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - 1, 1
     - one released element a cycle to the top
   * - ``rel_slot``
     - out
     - 10
     - the element's slot
   * - ``rel_data``
     - out
     - 64
     - the element, zero-extended
   * - ``mem_req_valid``, ``mem_req_ready``, ``mem_req_addr[39:0]``, ``mem_req_tag[5:0]``
     - out, in, out, out
     -
     - the memory port's request side
   * - ``mem_rsp_valid``, ``mem_rsp_tag[5:0]``, ``mem_rsp_last``, ``mem_rsp_data[255:0]``
     - in
     -
     - the memory port's response side. A beat counts for its request only from the second
       edge after the request's transfer at these ports; the top's strip delivers beats three or
       more edges after it.
   * - ``idle``
     - out
     - 1
     - nothing is held in the slice (no index, no outstanding line, no waiter)
   * - ``stall_pulse``
     - out
     - 1
     - an index stalled on a full set in this cycle
   * - ``drop_pulse``
     - out
     - 1
     - a response line with a tag that is not outstanding was dropped
   * - ``bist_run``
     - in
     - 1
     - memory test run bit, already synchronized to ``clk``
   * - ``bist_done``
     - out
     - 1
     - the slice's memory test has ended
   * - ``bist_fail``
     - out
     - 5
     - result per SRAM, valid with ``bist_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the slice's chains

Every valid stays 1 with the same data until its ready is 1 at an edge.
