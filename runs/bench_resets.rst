Reset tests and mutant survivors
================================

We held the testbench's ``resets`` and ``reset_crossing`` runs against the reset rules of the
interface specification (sections Resets, Power and Test access). Each reset must be tested
alone in mid-traffic, with an access in the first cycle after it ends, at its minimum length
alone and together from a random start, and in each cycle of every transfer between ``clk``
and ``tck``, and no port may take a transfer while the logic behind it is in reset. The slice
reset comes only from the power sequence, so its tests run through ``CTRL.SLICES_ON`` and the
power controller model.

Coverage before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Covered before
     - Added
   * - ``rst_n`` alone in mid-traffic
     - ``resets`` (mid-traffic, each cycle of a line's flight), ``ports`` (each of 8 cycles after a transfer)
     -
   * - ``trst_n`` alone in mid-traffic
     - ``resets`` (mid-traffic), ``bist`` (in mid-test)
     -
   * - Slice reset alone in mid-traffic
     - ``power`` (power cycle in mid-workload, element stream always ready)
     - element groups piled up in the output buffer leave while the slices are held in reset, groups wait at the closed intake, a reordering memory, stray beats while off (``resets``)
   * - Access in the first cycle after ``rst_n``
     - ``resets`` (index group and ``ID`` read), ``registers`` (``STATUS`` read)
     - writes of ``CTRL`` and ``BASE_LO`` in that cycle act (``resets``)
   * - Access in the first cycle after ``trst_n``
     - ``resets`` and ``bist`` (the port moves at the first ``tck`` edge, ``IDCODE`` read)
     -
   * - Access in the first cycle after the slice reset
     - none
     - a waiting group is taken when the intake opens, and stray second beats from 4 edges before that to 1 after are dropped and counted once the slices are on (``resets``)
   * - ``rst_n`` and ``trst_n`` at minimum length, alone and together, from a random start
     - ``resets``
     - the same runs from a random register and memory state (``make sim START=random``)
   * - Slice reset at its minimum length, alone and together
     - none
     - the shortest power sequence (a controller answering in 2 cycles), with ``rst_n`` and ``trst_n`` from a random start and then alone (``resets``)
   * - Each cycle of the run bit's rise and of its fall in mid-test
     - ``reset_crossing``, ``rst_n`` and ``trst_n`` in each of 5 ``clk`` cycles
     -
   * - Each cycle of ``DONE``'s rise into ``tck``
     - ``reset_crossing``, both resets in each ``tck`` cycle from the last capture without ``DONE`` to the first with it
     -
   * - Each cycle of ``RUN``'s fall after ``DONE`` and ``DONE``'s fall into ``tck``
     - none
     - ``rst_n`` in each of 5 ``clk`` cycles, ``trst_n`` in each of 3 ``tck`` cycles (``reset_crossing``)
   * - No transfer during reset
     - every cycle: ``idx_ready``, ``elem_valid`` and every ``memN_req_valid`` at 0 during ``rst_n``, ``idx_ready`` and requests at 0 with the slices off; register writes and response beats during ``rst_n`` ignored
     - response beats during the slice reset change nothing but ``DROP_COUNT``

The new slice-reset tests use the pins alone. We cannot put a slice into a random state between
two power cycles at RTL without reaching into the design, so the slice reset from a random
start is tested together with ``rst_n`` only. The specification does not say whether a beat
dropped in the two cycles between the slice reset's release and the clamps' release is
counted, so the test allows 0 or 1 there and asks for exactly 1 from the first open cycle of
the intake on. The waiting group was taken 25 cycles after the edge at which the bench raised
``pwr_ack``, against 22 from the specification's figures (2, 16, 2 and 2 cycles). The test
allows 22 to 26 for the synchronizer's output and ready registers, which the specification does
not count.

In ``reset_crossing``, ``trst_n`` now goes only once in the run bit's fall in mid-test, where
it went in each of 5 ``clk`` cycles. ``RUN`` is already 0 at the update, and ``trst_n`` leaves
the ``clk`` domain alone, so the five passes were the same test. This takes 3,800 cycles off
and pays for part of the new sweep.

Results
-------

Every run passes on commit cc2853e: ``make sim-all`` (the simulator, seed 1),
``make sim-verilator``, ``make sim TEST=reset_crossing START=random`` with seeds 5 and 6, and
the sign-off bench check of the top. ``make sim TEST=resets START=random`` passes with seeds 2
to 5, on commits whose ``resets`` run is that of cc2853e. In four states, ``resets`` also
passes with seeds 2, 3, 4 and 7, and ``reset_crossing`` with seeds 2 and 3. No test misses on the design. Two of the new checks failed on the way, on faults of
the bench: the first-access window was first set 3 cycles early, and the counters' base was not
taken again after a reset.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 90 s

Bench time
----------

Times are each run's wall time in the sign-off bench check of the top, before (commit 3a8da6c)
and after (commit cc2853e). The two checks ran at different load on the shared machine, so the
cycle counts are the better comparison. The figure ``rtl_simulation_s`` read 23.0 s before and
25.1 s after, against the 40 s that sign-off asks for. ``make sim-verilator`` builds slower code
than sign-off does and read 42.0 s before and 48.1 s after, the second at a load average of
about 10.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Time before (s)
     - Time after (s)
   * - workload
     - 7,550
     - 7,550
     - 1.1
     - 1.1
   * - latency
     - 1,235
     - 1,235
     - 0.1
     - 0.1
   * - races
     - 14,847
     - 14,847
     - 2.0
     - 1.8
   * - protocol
     - 28,900
     - 28,900
     - 3.9
     - 4.0
   * - random
     - 4,259
     - 4,259
     - 0.6
     - 0.6
   * - resets
     - 30,334
     - 34,412
     - 4.0
     - 4.1
   * - reset_crossing
     - 45,175
     - 63,116
     - 5.6
     - 7.3
   * - power
     - 11,137
     - 11,137
     - 1.5
     - 1.8
   * - registers
     - 2,147
     - 2,147
     - 0.3
     - 0.3
   * - bist
     - 22,205
     - 22,205
     - 2.5
     - 2.7
   * - ports
     - 8,920
     - 8,920
     - 1.2
     - 1.2
   * - total
     - 176,709
     - 198,728
     - 23.0
     - 25.1

Mutant survivors
----------------

The slice's mutant check on commit 970757e caught 28 of 30 and 19 of 20 in control logic, with
the same three survivors as in CI on commit 6bcb406, whose RTL and bench are those that this
work started from.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 398 s
           note: survivor 14 (all): rtl/common/clock_gate.sv:9: u_release.g_register[0].g_half[0].u_gate.test_enable stuck at 0 at pin SE of u_release.g_register[0].g_half[1].u_gate.u_icg
           note: survivor 17 (all): rtl/slice/bloom_filter.sv:92: '!up_select[index]' stuck at 1 in 'down_select[index] && !up_select[index]', in the logic of u_filter.g_bank[0].g_counter[262].down_only
           note: survivor 100 (control): rtl/common/march_engine.sv:83: bit 0 of the value after 'running <= 1'b1;' stuck at 1 in 'if (!rst_n || !run) begin', in the logic of u_march.finishing (Yosys's $mux, pin A, bit 0 of 2)

Survivor 100 is equal to the design at the ports. The stuck bit sets ``finishing`` to 1 in the
cycle the engine starts and keeps bit 0 at 1, but ``finishing`` is read only when ``running``
is 0, and ``done`` still rises in the same cycle. After that the mutant's ``finishing`` stays
at 3 and holds ``done`` at 1, as the design's 0 does. The proof in
``tests/cases/march_finishing_mutant`` compares the slice's engine with the mutated copy in a
miter, with every register at its reset value of 0 and ``rst_n``, ``run`` and the compare
inputs free. It was run by ``sby -f equal.sby`` (Yosys with its built-in ``read_slang``, and
ABC's property-directed reachability), which gave PASS. The same proof with bit 1 stuck
instead fails at step 1,282, where ``done`` would rise.

Survivor 14 is not equal to the design, but it shows only while ``test_mode`` is 1, when every
clock gate is open. The RTL has no scan chains (its ``scan_out`` is 0), so a shift at RTL shows
nothing. Traffic with ``test_mode`` at 1 has no outcome in the specification, and it stops the
design itself: in a run of 400 workload groups and 600 random groups with ``test_mode`` at 1,
the design and the mutant gave the same log, with the top's own assertions failing in
``slice_dispatch``. No test from the specification can catch it at RTL. A netlist with that
gate's test enable tied low would fail the scan shift check, whose chains pass through the
half register behind it. It stays a survivor.

Survivor 17, which the notes did not name, is a real fault. An insert and a delete of bank 0's
counter 262 in one cycle take 2 off it, where the specification (section Miss merging) leaves
it unchanged. The counter family test in ``protocol`` is meant to make such meetings, but a
monitor in a copy of the filter outside the repository counted none over the whole run. At one
new line every four cycles a slice fills its memory port's beat rate, so every return commit
falls on one phase of the allocations. With two families interleaved the monitor counted one.

Counter meetings
~~~~~~~~~~~~~~~~

The family test is replaced by a test of counter meetings in ``protocol`` (commit 193e1a7). Each
trial opens two lines of one counter family, A1 and A2, and the memory returns them in beat slots
4 cycles apart. One group holds four new lines of the family, B1 to B4, all for one slice, and is
taken between the two last beats, so the slice allocates them in four consecutive cycles. One of
the two commits then falls on one of the four allocations as long as the delay from a last beat
to its commit exceeds the delay from an index to its allocation by -2 to 5 cycles. The monitor
read 9 and 8 cycles, so the test holds if either delay moves by 3 cycles. B1 and B2 then
return, and B3 and B4 are indexed again 12 cycles after B2's last beat and at least 20 cycles
before their own, with the family's counters at 2. The specification requires a merge there,
because a lone index reaches its request within 12 cycles. After a meeting that took 2 off, the
counter reads 0, the index is a definite miss, and the port sees a second outstanding request
for the line.

Slice ``s`` takes the ``s``-th quarter of the 512 family bases, and each bank's counter is a
one-to-one function of the base, so every counter of every bank meets once in the unit. A trial
sends 6 lines in 28 cycles, below the port's line rate, and the memory model sends each line's
first beat at an edge that the test gives it. The meetings are lost if the schedule slips, so the
test fails when a group is not taken at its planned edge or a line is requested after its
planned return. Both checks were seen to fail, once with the element stream stopped
(``256 groups taken by edge 15965, planned 257``) and once with B1's return placed before its
request (``512 lines requested after their planned return``). A line of the test may already
have been used by an earlier test of the run, so only the requests that the test itself causes
are counted.

On the design, ``protocol`` passes with seeds 1, 2 and 3 in Verilator, and with seed 1 in the
simulator (``make sim TEST=protocol``, four states). With each seed the monitor counted 128
meetings on 128 counters in every bank of every slice, which together cover all 512 counters of
each bank. A copy of the filter outside the repository, in which ``!up_select[index]`` is 1 for
bank 0's counter 262, fails ``protocol`` at the ports with seeds 1, 2 and 3 when it is built
without assertions, as the mutant check runs it. With assertions the miss table's
``definite_miss_sound`` fails first.

.. code-block:: text

   ERROR cycle 18034 (12875.919 ns): port 3: second outstanding request for line 0003ac09e9 (tags 2 and 9)
   ERROR cycle 19038 (13593.489 ns): counter meetings: 2 requests for line 0003ac09e9 of slice 3, expected 1
   BENCH FAIL

The slice's mutant check (``signoff run signoff/gather_slice.toml --only mutants``) on commit
193e1a7 took 6 minutes 7 seconds and catches survivor 17 in ``protocol``. The bench and coverage
checks pass on the same commit, with 100% of lines and branches.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 365 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 14 (all): rtl/common/clock_gate.sv:9: u_release.g_register[0].g_half[0].u_gate.test_enable stuck at 0 at pin SE of u_release.g_register[0].g_half[1].u_gate.u_icg
           note: survivor 100 (control): rtl/common/march_engine.sv:83: bit 0 of the value after 'running <= 1'b1;' stuck at 1 in 'if (!rst_n || !run) begin', in the logic of u_march.finishing (Yosys's $mux, pin A, bit 0 of 2)

The figures before are those of commit 71d2d84, where this work started, except the mutant
counts, which are those of commit 970757e above. The two bench checks ran at load averages of
about 2 and 4, so the cycle counts are the better comparison.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Meetings counted by the monitor in ``protocol``, per bank and slice
     - 0
     - 128
   * - Counters met in each bank, over the four slices
     - 0 of 512
     - 512 of 512
   * - Cycles of the family test, then of the meeting test
     - 8,322
     - 3,696
   * - Cycles of ``protocol``
     - 28,900
     - 24,229
   * - ``rtl_simulation_s`` in the slice's bench check
     - 36.8 s
     - 34.9 s
   * - Slice mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

Survivors of the top
~~~~~~~~~~~~~~~~~~~~

The top's mutant check draws from the whole unit, slices included. In the full sign-off of
run 55 it left four survivors.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5138 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
           note: survivor 4 (all): rtl/top/release_collect.sv:86: u_release_collect.g_slice[1].g_bank[1].u_queue.count[1] stuck at 0 in 'count[slice][bank] != '0', in the logic of u_release_collect.request (Yosys's $reduce_bool, pin A, bit 1 of 3)
           note: survivor 25 (all): rtl/slice/gather_slice.sv:437: u_slice3.u_release.busy stuck at 0 in 'intake_busy || table_busy || write_valid || request_busy || release_busy', in the logic of u_slice3.idle
           note: survivor 95 (control): rtl/slice/miss_table.sv:208: '!definite_miss' stuck at 1, in the logic of u_slice2.u_table.use_match
           note: survivor 105 (control): rtl/top/release_collect.sv:150: 'request[bank][half] != 4'd0' stuck at 1, in the logic of u_release_collect.g_bank[1].g_half[0].first

.. list-table::
   :header-rows: 1

   * - Survivor
     - Verdict
     - Shown by
   * - 4
     - a real fault, now caught
     - the one-SRAM release runs in ``races``
   * - 25
     - differs at the ports only in when ``STATUS.SLICE_IDLE`` rises, not caught
     - a copy with ``STATUS`` read in every cycle
   * - 95
     - equal at the ports wherever the design's check ``definite_miss_sound`` holds
     - the proof in ``tests/cases/table_match_mutant``
   * - 105
     - differs at the ports only in the cycle of some element groups, which the specification
       leaves free, not caught
     - a port trace of the design and a copy

**Survivor 4** is a real fault. In the mutated netlist the stuck bit feeds only the write request
of slice 1's queue for bank 1 towards half 1, since each half has its own reduction. With two
entries left and the head in half 1, the queue asks for no write, so unless a third release
comes into it, it never pops again. Two elements never reach the output buffer and the drain
stops. ``races`` already fills every queue in its release runs into one bank, but there the
waiters alternate between the halves, so a run can always end with the head in half 0 at a
count of 2. A monitor in a copy of ``release_collect`` outside the repository saw slice 1's bank-1
queue at 2 for 6 cycles in ``races``, and the mutant passed.

The new runs in ``races`` put every waiter into one SRAM, for each of the eight in turn. Only
every other group has an index, in one lane, so the slots of all 64 indices lie in one bank and
one half. The indices go to one line in each slice, the memory holds the four lines until all
are requested, and the four slices then release 16 elements each into one SRAM, which takes one
write a cycle. Each slice's queue for the bank fills and then empties through every count with
its head in that half. The specification requires that both elements are written when two
slices release into one output bank, with the order on the element stream unchanged (section
Miss merging), which the scoreboard checks. The runs add 2,980 cycles to ``races`` in Verilator (14,862 before
and 17,842 after).

A copy of the RTL outside the repository, in which that queue's request towards half 1 takes
its count with bit 1 cleared, fails ``races`` in the simulator with seeds 1, 2 and 3, and in
Verilator with seed 1, built as ``make sim-verilator`` builds the bench. The
same copy with the bench before this change passes ``races``. A first copy that cleared the bit
for both halves was also caught by the old runs, which is how we found that the netlist
mutates half 1 alone.

.. code-block:: text

   CHECK cycle 14484: races: four slices releasing runs of up to 64 elements of one line into one output bank at once, order and data kept
   ERROR cycle 21370 (15258.180 ns): 126 element groups not delivered within 6000 cycles (0 groups queued, 0 lines outstanding)
   BENCH FAIL

**Survivor 25** leaves the release engine's busy flag out of slice 3's idle flag. The engine is
the only busy part of a slice just while its last one or two elements wait in its release skid
buffer for ``rel_ready``, after the last waiter record has come free. The power sequence does not
see this, because draining also waits for the count of indices dispatched to the slice less
elements released, which includes those elements and reaches zero at the edge where the
design's idle rises. The only port that shows the mutant is ``STATUS.SLICE_IDLE``. A copy of the
bench outside the repository read ``STATUS`` in every cycle through the one-SRAM runs, on the
design and on a copy with the mutation. The mutant read ``SLICE_IDLE[3]`` as 1 in 56 cycles where
the design read 0, 7 cycles at the end of each of the 8 runs, and no other bit and no other
cycle differed.

No test from the specification can catch it. The specification says that ``idle`` means that
nothing is held in the slice, but it gives no latency for ``SLICE_IDLE`` and no port event at
which a slice hands an element to the top, and after the hand-off the element waits in the top's
queue for a time that depends on the other slices. A check would need the design's own pipeline
depths. It stays a survivor.

**Survivor 95** is equal to the design at the ports as long as the design's own check
``definite_miss_sound`` holds, which says that an index in S3 with a zero counter never matches
a way. With ``!definite_miss`` stuck at 1, the mutant merges such an index where the design
allocates. Since every counter holds the number of open lines that share it (section Miss
merging), a line with a valid way keeps all three of its counters at 1 or more, so the case
does not arise. When S3 holds no index, the two differ only in the link way, entry and allocate
flag, which S4 takes only with ``link_valid``.

The proof in ``tests/cases/table_match_mutant`` matches the design's miss table with a mutated
copy register by register, with the check as an assumption and those three link fields masked
while ``link_valid`` is 0. It is run by ``yosys -s equal.ys`` in that folder (Yosys's
``equiv_make``, ``equiv_simple`` and ``equiv_induct -set-assumes``, with its built-in
``read_slang``), and it took 72 s. The same script without the assumption leaves 11 points
unproven, among them ``allocate``, ``merge`` and ``stall_full``.

.. code-block:: text

   Found 6283 $equiv cells in equiv:
     Of those cells 6283 are proven and 0 are unproven.
     Equivalence successfully proven!

The invariant itself is not proved. It spans the filter, the miss table and the line kept in the
entry store for the commit's delete, and it is checked by the design's assertion in every bench
run that has assertions, which ``protocol``, ``races`` and ``random`` on the mutated copy also
passed in the simulator.

**Survivor 105** lets ``first`` of bank 1's half-0 SRAM step on in every cycle without a request,
so after an idle cycle the round robin can start from another slice. A write is still granted
in every cycle that has a request, and with requests in every cycle the arbiter is the design's.
A port trace of ``races`` on the design and on a copy with the mutation differed in 927 of 17,783
cycles, all between cycles 13,064 and 15,801, where the slices release into one bank together.
The element stream carried the same 2,263 groups in the same order, some a cycle earlier or
later, and later requests and register reads moved with them. The traces of ``random`` and
``workload`` were equal. The specification leaves free which of two slices' elements is written
first and gives no cycle for an element group, so no test from it can catch the mutant, and it
is not a fault. It stays a survivor.

Runs
~~~~

With the new runs, ``make sim-all`` (the simulator, seed 1, four states) passes every test in
40 s, and ``make sim-verilator`` passes every test in 51.3 s after a build of about 11 minutes.
Before the change ``make sim-verilator`` passed in 40.9 s after an 8.5-minute build. The second run shared the machine with two other builds, so
every test took longer, and the cycle counts are the better comparison. Only ``races`` changed.

.. list-table::
   :header-rows: 1

   * - Test
     - Cycles before
     - Cycles after
     - Verilator before (s)
     - Verilator after (s)
   * - workload
     - 7,505
     - 7,505
     - 1.7
     - 2.6
   * - latency
     - 1,247
     - 1,247
     - 0.3
     - 0.4
   * - races
     - 14,862
     - 17,842
     - 2.9
     - 4.4
   * - protocol
     - 24,214
     - 24,214
     - 5.1
     - 7.5
   * - random
     - 5,311
     - 5,311
     - 1.2
     - 1.4
   * - resets
     - 34,584
     - 34,584
     - 6.7
     - 8.8
   * - reset_crossing
     - 63,127
     - 63,127
     - 11.9
     - 13.8
   * - power
     - 11,137
     - 11,137
     - 2.2
     - 2.5
   * - registers
     - 2,155
     - 2,155
     - 0.4
     - 0.5
   * - bist
     - 22,187
     - 22,187
     - 4.7
     - 5.5
   * - ports
     - 8,909
     - 8,909
     - 2.0
     - 2.4
   * - sequence
     - 7,161
     - 7,161
     - 1.8
     - 1.5
   * - total
     - 202,399
     - 205,379
     - 40.9
     - 51.3

The top's sign-off mutant check was not rerun, so the counts that it gives with the new runs
are still to be read. ``START=random`` and seeds other than those above were not run for the new
runs, and the scratch copies for survivors 25 and 105 ran in the simulator only.

Open
----

- Each counter meets in one slice of the four, not in each. Meeting every counter in every
  slice would take 4 times the test's 3,696 cycles, and the bench already reads close to the
  40 s that sign-off allows.
- The meeting test places its burst for the present pipeline depths. If the delay from a last
  beat to its commit, less that from an index to its allocation, leaves -2 to 5 cycles, the test
  still passes but makes no meetings, which only a monitor in a copy of the filter shows.
- Survivor 14 stays, as above.
- Whether a beat dropped while the clamps are still active after the slice reset is counted is
  not given by the specification.
- Survivors 25 and 105 of the top stay, as above, and the invariant behind survivor 95 is
  checked in simulation only.
- The top's mutant check has not been rerun with the one-SRAM release runs.
