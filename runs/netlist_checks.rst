Netlist checks
==============

The four netlist checks (documents, Netlist checks) were first run before either level had a
final netlist. We wrote netlists from DEF with ``make netlist-from-def`` and ran
``make netlist-checks`` on two sets, each a consistent build of both levels. The SHA-256
prefixes below name the inputs.

.. list-table::
   :header-rows: 1

   * - Set
     - Slice (routed DEF)
     - Top (clock-tree DEF)
     - Slice LEF view
   * - 1
     - ``d3f16e4e4d117304``
     - ``ef124ae37444e5fd``
     - ``2c1ead69009de2be``
   * - 2
     - ``4588fb0e6b251584``
     - ``40d807e910d462cd``
     - ``6b76405369918788``

Set 2 is the next build of both levels, on RTL in which the top registers the memory
responses once more before the slices. Neither top was routed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Set 1
     - Set 2
   * - ``scan-check``, trace
     - pass: 13,087 top flops in 4 chains (3,271 to 3,272), 16,173 slice flops in 8 (2,021 to
       2,022)
     - pass: 14,147 top flops, 16,181 slice flops
   * - ``scan-check``, shift
     - pass: 36 chains, 3,784 shift cycles, every chain at its traced length and polarity
     - pass: 4,049 shift cycles
   * - ``xcheck``
     - pass: 465 cycles checked, ``STATUS`` 0x0000_0F1A
     - pass: the same
   * - ``netlist-sim``, ``power``
     - pass: bench pass, 59 periods off, 1,551 forced cycles, no output unknown
     - fail: 2,647 bench errors, lanes 0 and 3 of every element group unknown; 59 periods
       off, no output unknown while off
   * - ``netlist-sim``, ``bist``
     - pass: all 28 SRAMs pass twice, 2 periods off, 3,537 forced cycles
     - fail: all 28 SRAMs pass, 327 bench errors on traffic, lanes 0 and 3 unknown
   * - ``clamp-check``
     - fail: 148 errors
     - fail: 35 errors
   * - wall time, 4 threads
     - 2 min 18 s (1 min 30 s on a second run with the simulator's cache filled)
     - 2 min 37 s

The scan check's lines for set 1 read, for example::

    SCAN pwr_ack high 21 cycles after test_mode, shift starts
    SCAN chain 0: 3271 flops, inverting, 513 bits intact
    SCAN chain 4: 2021 flops, inverting, 1763 bits intact
    SCAN chain 5: 2022 flops, not inverting, 1762 bits intact
    SCAN 36 chains, 3784 shift cycles, errors 0

Every chain's polarity matched the parity of its flop count, since no chain holds an
inverter. The shift ran without delays through the clock tree and its clock gates, and no
chain came out shorter than traced, so we saw no race there.

Clamp structure
---------------

The clamp check fails on both sets, with the same two kinds of fault::

    errors, buffer before the clamp: 140
    errors, load that is not a clamp: 8
    ERROR u_slice0/bist_done passes rebuffer3068 (BUFx2_ASAP7_75t_L) before g_clamps[0].u_clamps.u_bist_done.g_bit[0].u_clamp/A
    ERROR u_slice3/bist_fail[0] -> remap10584/B (AND3x1_ASAP7_75t_R): not a clamp input

In set 1, 140 slice outputs pass a buffer of the top's repair (``rebuffer``, ``load_slew``)
before their clamp, mostly ``rel_data`` (86), ``scan_out`` (21) and ``rel_slot`` (12). Eight
outputs, on slices 2 and 3, lost their clamp cell when the repair merged it with the gate
behind it into an AND3 or AND4. Set 2 has 34 and 1. The same check passes on the top's
synthesized netlist, and on a netlist written from the top's placed DEF of set 1 it found
129 buffers and 7 merged clamps, so the faults come from the repair during placement and
after it. Every clamp enable traced to its own slice's ``pass_q`` flop and ``test_mode``, and
every clamp is on VDD in the DEF. The design is unchanged by these checks, and the fault stays
open for the top's flow, which should keep its repair away from the clamps and the nets
between them and the slice pins.

Gated clocks on output-buffer SRAMs
-----------------------------------

On set 2 both testbench runs fail on traffic, with lanes 0 and 3 unknown in every element
group::

    ERROR cycle 257 (183.141 ns): element group 0 (accepted at cycle 125): got keep 1111 data xxxxxxxxxxxxxxxx00000000...

Lane ``k`` lives in output-buffer bank ``k``. The SRAMs of banks 0 and 3 were written with
known data and read unknown, and their clock nets come from the clock-tree script's SRAM
buffers ``clkbuf_sram_1``, ``_2``, ``_7`` and ``_8``. Those are fed from nets below clock
gates, ``u_release_collect.g_slice[0].g_bank[0].u_queue.g_entry[1].u_gate.u_icg`` for the
first two and two gates of ``u_slice_dispatch``'s queues for the others. The script feeds each
SRAM's buffer from the input net of the nearest leaf buffer, and a leaf buffer below a clock
gate counts as a leaf there. In set 1 all eight came from the main tree. The memory test
still passes in set 2, and we did not trace how its accesses reach those SRAMs. The RTL with
the same changes passes ``bist`` (``make sim TEST=bist``, 0 errors). This stays open for the
top's clock-tree script.

Harness fixes
-------------

The first ``power`` run on set 1 reported unknown memory-request valids and slice scan
outputs in cycles 10,418 to 10,428, where the testbench raises ``test_mode`` with the slices
off. ``test_mode`` opens the clamps by design, so the harness now forces the slices' outputs
only while ``test_mode`` is 0. The second run gave 402 bench errors in the testbench's scan
entry, such as ``port 0: request for line 5ffb43adae, which no index in flight needs`` and
``idx_ready is 1 with pwr_req 1 and pwr_ack high for 5 cycles``. On the netlist ``scan_en``
shifts every flop, while the testbench was written for the RTL, which has no chains. The
harness now holds the netlist's ``scan_en`` at 0, and the third run passed. The design was not
changed.

Checks on bad inputs
--------------------

Each check was run on hand-edited copies of the set 1 netlists (and for the clamp check also
of the top's synthesized netlist, which passes unedited). Every run failed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Result
   * - Slice chain 3 cut at its 1,000th flop (``SI`` tied to 0)
     - ``scan-check``
     - trace fails (chains 7, 15, 23 and 31 end after 999 flops, 2,022 slice flops on no
       chain), shift fails (the marker never arrives on those four chains)
   * - ``test_mode`` input of the ``pwr_req`` gate tied to 0
     - ``scan-check``
     - shift fails: ``pwr_ack not 1 within 200 cycles of test_mode (pwr_req x), no shift``
   * - ``test_mode`` removed from slice 0's clamp control gate
     - ``scan-check``
     - shift fails: ``147 clamps are not open in shift cycle 0`` and in every later cycle
   * - ``elem_valid``'s flop fed from its own output, so no reset reaches it
     - ``xcheck``
     - fails from cycle 3: ``control output unknown: ... elem_valid x ...``
   * - ``mem0_req_valid``'s clamp enable tied to 1
     - ``clamp-check``
     - fails, one more error: ``other input comes from ['constant 1'], not a clamp enable``
   * - The same
     - ``netlist-sim``, ``bist``
     - slices-off check fails, ``mem0_req_valid`` unknown in 3,536 of 3,537 forced cycles,
       bench fails
   * - Slice 1's ``rel_valid`` clamp removed from the synthesized top
     - ``clamp-check``
     - fails: ``u_slice1/rel_valid -> _46968_/A: other input comes from ['u_release_collect.rel_ready[1]$_SDFF_PP0_']``

The clamp held open first passed the slices-off part of ``bist``'s first period unnoticed,
because that period began with the output already unknown and the harness then took every
output unknown at a period's start as given. The harness now allows that only for data that
no reset clears, and the same input then failed from cycle 39.

Run 41, final netlists
----------------------

Run 41 is the first build with final netlists of both levels (``final.v`` of the slice and of
the top, with the top's repair and ECO buffers, and the top's ``final.def``). We ran
``make netlist-checks`` on them twice at 4 threads, first with the checks as above and then
with these extensions:

- the slices-off period now runs on through the power-up until 32 cycles after every clamp is
  open, instead of ending when the supply is on
- the testbench's run ``ports`` joins ``power`` and ``bist``, and the harness counts the
  strips holding a request in the spare stage or the output stage as each drain begins, with
  at least one such drain required in ``ports``
- a simulation that runs past 900 s fails
- ``make netlist-bad-inputs`` runs eight bad inputs on these netlists, and
  ``make bad-sram-each`` a fault in each of the 28 SRAMs

.. list-table::
   :header-rows: 1

   * - Check
     - Run 41, first checks
     - Run 41, extended checks
   * - ``clamp-check``
     - pass: 560 slice outputs, 560 clamps (556 to 0, 4 to 1), all on VDD
     - pass, the same
   * - ``scan-check``
     - pass: 14,591 top flops, 16,181 slice flops, 36 chains, 4,160 shift cycles
     - pass, the same
   * - ``xcheck``
     - pass: 465 cycles checked
     - pass, the same
   * - ``netlist-sim``, ``power``
     - pass: 59 periods, 1,642 forced cycles
     - bench pass; slices off fails: 55 periods, 1,642 forced cycles and 3,061 power-up
       cycles, 31 cycles with ``memN_req_addr`` unknown
   * - ``netlist-sim``, ``bist``
     - pass: all 28 SRAMs pass twice, 2 periods, 3,537 forced cycles
     - bench pass; slices off fails on the same 31 cycles
   * - ``netlist-sim``, ``ports``
     - not run
     - bench pass; slices off fails on the same 31 cycles
   * - wall time, 4 threads
     - 1 min 17 s
     - 1 min 16 s to 1 min 45 s over four runs

The harness's lines for ``power`` read::

    SLICE OFF 55 periods with the slices off, 1642 cycles with their outputs forced unknown, 3061 cycles checked in the power-ups after them, 31 cycles with a top output unknown, 261 data bits already unknown when a period began
    SLICE OFF top outputs unknown from cycle 102 to cycle 132
    SLICE OFF 57 drains, 12 begun with a request in a strip's spare stage (42 requests), 16 with one in an output stage, 0 wanted with a spare stage held

and ``ports`` had 2 drains, one begun with all four spare stages held (4 requests). The
testbench passed all three runs, so no element was lost, duplicated or out of order across
the 57 drains of ``power``, two of them in mid-workload, and those of ``ports``.

With seeds 2 and 3 (``make netlist-sim NETLIST_TESTS="power ports" NETLIST_SEED=N``, 49 s and
60 s) both runs passed the testbench again, with 13 of 57 drains in ``power`` begun with a
spare stage held (41 and 45 requests) and the same open miss, 31 cycles from cycle 106 and
from cycle 103.

Request address unknown after power-up
--------------------------------------

Every run fails the extended slices-off check in the same 31 cycles::

    ERROR cycle 102: top outputs unknown in the power-up after the slices were off: mem0_req_addr (40) mem1_req_addr (40) mem2_req_addr (40) mem3_req_addr (40)

These are the cycles from the one after the clamps open to the end of the window, in the
power-up that follows ``rst_n``, while every ``memN_req_valid`` is 0. The strip's output stage
loads ``req_addr`` from the slice in every cycle in which it holds no request, and the slice's
request register is not cleared by its reset. The first power-up starts the slices from
unknown, so the pins carry the unknown register until the first request. Later power-ups in
the simulation keep the slices' state, so the pins keep the last address and the check does
not see it, although silicon loses that state at every power-off. No output became unknown
while the slices were off. The design was not changed here. Loading the output stage only on
a transfer, or clearing the slice's request register at reset, should clear the miss, which
is listed in the pending list as ``gather_unit.netlist_slices_off``. With the row in place
the three runs end ``SLICE OFF OPEN, only request addresses unknown in power-ups`` and
``make netlist-checks`` exits 0 with the line
``open: gather_unit.netlist_slices_off, listed in signoff/pending``. Without any run to show
the miss, the listed row fails the check.

Bad inputs on run 41
--------------------

``make netlist-bad-inputs`` ran in 1 min 45 s at 4 threads, with the miss listed, and every
check failed on its bad input. The netlist and DEF faults were written into copies of run 41's top, and the SRAM and
release faults were planted by the harness.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - What the check printed
   * - Slice 1's ``mem_req_valid`` clamp removed
     - ``clamp-check``
     - ``ERROR u_slice1/mem_req_valid -> _47653_/B: other input comes from ['u_memory_port1.slice_req_ready$_SDFF_PP0_'], not a clamp enable``
   * - A buffer before slice 3's ``mem_req_addr[5]`` clamp
     - ``clamp-check``
     - ``ERROR u_slice3/mem_req_addr[5] passes fault_buffer (BUFx2_ASAP7_75t_R) before g_clamps[3]...u_clamp/A``
   * - Slice 1's ``mem_req_valid`` clamp on VDD_SW in the DEF
     - ``clamp-check``
     - ``ERROR clamp g_clamps[1].u_clamps.u_mem_req_valid.g_bit[0].u_clamp is on VDD_SW, not VDD``
   * - The same clamp removed, slice output left unclamped
     - ``netlist-sim``, ``power``
     - ``ERROR cycle 40: top outputs unknown with the slices off: mem1_req_valid (1)``, and the
       address and tag from cycle 42
   * - Slice 2's line buffer beat 0 SRAM, write data bit 0 at 0
     - ``netlist-sim``, ``bist``
     - ``first test: DONE 1 FAIL 0000001000000000000000000000`` (bit 21), both tests, and 3
       element groups with one data bit wrong
   * - Output-buffer bank 1 half 0, write data bit 0 at 0
     - ``netlist-sim``, ``bist``
     - ``first test: DONE 1 FAIL 0000000000000000000000000100`` (bit 2), both tests
   * - A release of slice 1 dropped in the first mid-workload drain (cycle 528)
     - ``netlist-sim``, ``power``
     - ``ERROR cycle 4528 (3233.349 ns): power state 0 not reached within 4000 cycles (it is 3)``, then
       ``BENCH FAIL``
   * - The request in strip 0's spare stage lost as the first drain of ``ports`` began
       (cycle 5,937)
     - ``netlist-sim``, ``ports``
     - ``ERROR cycle 10038 (7167.489 ns): power state 0 not reached within 4000 cycles (it is 3)``, then
       ``BENCH FAIL``

The dropped release leaves slice 1's count of indices in flight at one, so the sequencer
never leaves draining. The same fault in steady traffic would stop the in-order drain at the
empty slot instead. The lost request never reaches memory, so its line never returns and its
slice never reports idle, which holds the drain in the same way.

``make bad-sram-each`` then planted the write-data fault in each of the 28 SRAMs in turn, in
8 min 10 s, and ``BIST_STATUS`` read that SRAM's ``FAIL`` bit alone every time, in the order of
the interface specification. Its first version planted the faults from the start of the run,
and the faults in waiter store 0 of slices 0, 1 and 2 (bits 9, 14 and 19) then stopped the
traffic that ``bist`` drains before its first test::

    ERROR cycle 10211 (7290.654 ns): 93 element groups not delivered within 6000 cycles (0 groups queued, 0 lines outstanding)

so no status was read. That sweep also stopped at bit 21 when the machine's disk filled. The
faults are now planted once ``RUN`` reaches the ``clk`` domain (cycle 4,940 of ``bist``).

Not run
-------

Sets 1 and 2 had no final netlist for either level, so their results are on netlists written
from the slice's routed DEF and the top's unrouted clock-tree DEF. Run 41's results are on the
final netlists. The simulations have no delays. The LVT and SLVT cells ran on the kit's RVT
models under their names. Capture with ``scan_en`` at 0 was not simulated, and neither was an
unpowered slice's loss of state, so only the power-up after ``rst_n`` starts the slices from
unknown. We tried to model that loss on run 41 by setting every flop, latch and clock gate of
the slices unknown at each power-up, through the kit models' timing-check inputs, and the
simulation then slowed so far that ``power`` printed nothing after cycle 123 in 30 minutes, so it was
stopped and left out. The bad inputs of the scan and reset checks were run on set 1 and not
again on run 41. ``bist`` ran with seed 1 only, ``power`` and ``ports`` with seeds 1 to 3.
