Top sign-off
============

Run 75
------

The top of run 75 times every port budget also from the unit's mean clock arrival with no
clock path credit, and routes the ECO's branch trim before the ECO reads the clock nets (record
Top port budgets without clock path credit). Its full sign-off ran with ``signoff run
signoff/gather_unit.toml -j 6 --record`` in run 75's build folder, whose RTL, bench and
constraints are those of commit 159ec94, beside the slice's sign-off report of run 74 on the
same slice files. It took 116 minutes, with the netlist checks, flat timing and a CI trial on
the same machine. Every check passed. The run wrote its figures to ``runs/signoff.csv``, so its
record check had nothing to compare.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 1043 s
   PASS  electrical   28 of 28 items passed, 1901 s
   PASS  slack        63 of 63 items passed, 1915 s
   PASS  gatesim      24 of 24 items passed, 2406 s
   PASS  ir           3 of 3 items passed, 2594 s
   PASS  mutants      2 of 2 items passed, 6248 s
   PASS  drc          3 of 3 items passed, 6946 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gather_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Slack by mode and corner (ps), run 75
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +2.3 (port 3's ready into its request registers)
     - +20.6
   * - func
     - TT
     - +63.4
     - +10.5
   * - func
     - FF
     - +101.3
     - +2.9 (``mem0_rsp_data[117]`` and port 2's ready)
   * - slices_off
     - SS
     - +4.3
     - +20.6
   * - slices_off
     - TT
     - +64.8
     - +10.5
   * - slices_off
     - FF
     - +100.9
     - +4.2
   * - shift
     - SS
     - +326.4
     - +20.6
   * - shift
     - TT
     - +460.0
     - +10.5
   * - shift
     - FF
     - +530.8
     - +2.9

Power is 488.0 mW on the workload at TT. The drop is 1.83% on VDD (``trunk_strip1_leaf_11``),
1.84% on VDD_SW (slice 2) and 1.82% on VSS (an output-buffer SRAM of bank 2), against 2.0%. Port
skew is 15.5 ps at SS against 35.7 ps, and no pin is over the slew limit. Coverage is 99.8% of
lines and 99.5% of branches, and the mutant check catches 27 of 30 and 18 of 20 in control
logic, with survivors 0, 23, 25, 95 and 106 as on run 69. The bench's twelve runs took 63 s in
this run with the machine loaded (38.2 s idle, record Top TMS reset mend and its layout).

Run 74's full sign-off, on the layout before the trim round, failed its slack check by 4.2 ps
of setup at SS on port 3's ready and was stopped after 58 minutes (record Top port budgets
without clock path credit).

Run 73
------

The top of run 73 is laid out again for the test access port's mend (record Top TMS reset mend
and its layout). Its full sign-off ran with ``signoff run signoff/gather_unit.toml -j 6
--record`` in run 73's build folder, whose RTL, bench and constraints are those of commit
82abac8, beside the slice's sign-off report on the same slice files. It took 80 minutes, with a
CI trial running beside it for the last 50. Every check passed. The run wrote its figures to
``runs/signoff.csv``, so its record check had nothing to compare.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 780 s
   PASS  electrical   28 of 28 items passed, 1347 s
   PASS  slack        63 of 63 items passed, 1353 s
   PASS  gatesim      24 of 24 items passed, 1910 s
   PASS  ir           3 of 3 items passed, 2236 s
   PASS  mutants      2 of 2 items passed, 4577 s
   PASS  drc          3 of 3 items passed, 4787 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gather_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Slack by mode and corner (ps), run 73
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +0.9 (port 3's ready into its request registers)
     - +20.6
   * - func
     - TT
     - +62.5
     - +10.4
   * - func
     - FF
     - +98.4
     - +4.4 (``idx_data[38]`` into the intake's spare stage)
   * - slices_off
     - SS
     - +1.5
     - +20.6
   * - slices_off
     - TT
     - +61.8
     - +10.4
   * - slices_off
     - FF
     - +97.8
     - +5.2
   * - shift
     - SS
     - +512.7
     - +20.6
   * - shift
     - TT
     - +580.5
     - +10.4
   * - shift
     - FF
     - +620.6
     - +4.4

Power is 487.8 mW on the workload at TT. The drop is 1.83% on VDD (``trunk_strip1_leaf_11``),
1.84% on VDD_SW (slice 2) and 1.82% on VSS (an output-buffer SRAM of bank 2), against 2.0%. Port
skew is 14.0 ps at SS against 35.7 ps, and no pin is over the slew limit. Coverage is 99.8% of
lines and 99.5% of branches, and the mutant check catches 27 of 30 and 18 of 20 in control
logic, with survivors 0, 23, 25, 95 and 106 as on run 69. The bench's twelve runs took 48.3 s
in this run, with the CI trial's flow on the same machine. On the idle machine afterwards
``make sim-verilator`` ran them in 38.2 s together (bist 9.2 s, reset_crossing 9.5 s), within
the 40 s that the sign-off command's guide asks for, against 35.6 s before the new test.

Run 69
------

The top of run 69 is laid out again for the mends of its RTL (record Top RTL mends and their
layout). Its full sign-off ran with ``signoff run signoff/gather_unit.toml -j 4`` in run 69's
build folder at commit 0569fe8, beside the slice's sign-off report of run 65's build, whose slice
files are the same. It took 85 minutes. Every check but one passed; the record check failed on
two figures that the new layout moved.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 632 s
   PASS  coverage     3 of 3 items passed, 711 s
   PASS  electrical   28 of 28 items passed, 1571 s
   PASS  slack        63 of 63 items passed, 1574 s
   PASS  gatesim      24 of 24 items passed, 1634 s
   PASS  ir           3 of 3 items passed, 2028 s
   PASS  mutants      2 of 2 items passed, 4633 s
           note: survivor 0 (all): rtl/slice/bloom_filter.sv:86: u_slice3.u_filter.g_bank[2].up_select[92] inverted
           note: survivor 23 (all): rtl/common/clamp_low.sv:11: g_clamps[2].u_clamps.u_bist_done.pass stuck at 1 at pin B of g_clamps[2].u_clamps.u_mem_req_addr.g_bit[20].u_clamp
           note: survivor 25 (all): rtl/slice/gather_slice.sv:444: u_slice3.u_release.busy stuck at 0 in 'intake_busy || table_busy || write_valid || request_busy || release_busy', in the logic of u_slice3.idle
           note: survivor 95 (control): rtl/slice/miss_table.sv:209: '!definite_miss' stuck at 1, in the logic of u_slice2.u_table.use_match
           note: survivor 106 (control): rtl/top/release_collect.sv:153: 'request[bank][half] != 4'd0' stuck at 1, in the logic of u_release_collect.g_bank[1].g_half[0].first
   PASS  drc          3 of 3 items passed, 5098 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       25 of 27 items passed, 0 s
           fail excepted_endpoints: 496, recorded as 478 (within 0.02)
           fail wire_length_um: 7.5514e+05, recorded as 7.2389e+05 (within 1.45e+04)
   SIGNOFF FAIL gather_unit (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Slack by mode and corner (ps), run 69
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +5.3
     - +22.1
   * - func
     - TT
     - +66.7
     - +15.8
   * - func
     - FF
     - +97.0
     - +5.1 (``mem3_rsp_data[161]`` into port 3's response register)
   * - slices_off
     - SS
     - +5.0 (port 3's ready into its request registers)
     - +22.7
   * - slices_off
     - TT
     - +66.7
     - +16.0
   * - slices_off
     - FF
     - +96.2
     - +6.1
   * - shift
     - SS
     - +235.8
     - +22.1
   * - shift
     - FF
     - +483.7
     - +5.1

The top draws 487.0 mW with its four slices, the drop reads VDD 1.90%, VDD_SW 1.84% and VSS
1.82%, port skew is 15.8 ps, coverage 99.8% of lines and 99.5% of branches, and the bench's
runs took 31.0 s. The mutant check catches 27 of 30 and 18 of 20 in control logic. Survivors 25
and 95 stay from run 61 with the reasons given in the record Reset tests and mutant survivors,
and 106 is run 61's 105 under a new number. Survivor 23 leaves one of slice 2's request-address
clamps open: since the strip's output stage loads zeros without an offer and its spare stage
loads only with one, an unclamped address bit no longer reaches any output, so no test on the
ports can see it. Survivor 0 inverts one counter select in one bank of slice 3's filter. No
test yet aims at that counter, and it stays listed without a better test.

The two figures were then written to ``runs/signoff.csv`` by ``signoff run
signoff/gather_unit.toml --record --only routing,exceptions`` (34 minutes), which gave the same
wire length and excepted endpoints. The full sign-off then ran again on the same build with
``-j 6`` and gave SIGNOFF PASS with 30 checks in 64 minutes, with the same slack, power, drop,
coverage and mutant survivors:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1098 s
   PASS  ir           3 of 3 items passed, 1373 s
   PASS  routing      6 of 6 items passed, 3094 s
   PASS  mutants      2 of 2 items passed, 3528 s
   PASS  drc          3 of 3 items passed, 3853 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS gather_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 61
------

Run 61 is ``make signoff`` in a fresh clone of commit 059e3fa with an empty build folder, at 8
threads and 4 sign-off jobs, which took 138 minutes for both levels and the project's checks
after them. Its top is run 60's layout (the same final DEF), with the SRAMs' own straps built
after placement, the strip's east-end VDD bump and the ECO's third pass and slew rounds. The
top's sign-off gave SIGNOFF PASS with 29 checks in 79 minutes, after the slice's own SIGNOFF
PASS on the same build. The lock check was not applicable, since the clone stood outside the
folder that holds the requirements' lock, and ``signoff run signoff/gather_unit.toml --only
lock`` passed on the same limits from the project's own checkout.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1286 s
   PASS  electrical   28 of 28 items passed, 1432 s
   PASS  slack        63 of 63 items passed, 1434 s
   PASS  gatesim      24 of 24 items passed, 1955 s
   PASS  ir           3 of 3 items passed, 2091 s
   PASS  clocks       24 of 24 items passed, 3364 s
   PASS  mutants      2 of 2 items passed, 4346 s
           note: survivor 25 (all): rtl/slice/gather_slice.sv:437: u_slice3.u_release.busy stuck at 0 in 'intake_busy || table_busy || write_valid || request_busy || release_busy', in the logic of u_slice3.idle
           note: survivor 95 (control): rtl/slice/miss_table.sv:208: '!definite_miss' stuck at 1, in the logic of u_slice2.u_table.use_match
           note: survivor 105 (control): rtl/top/release_collect.sv:150: 'request[bank][half] != 4'd0' stuck at 1, in the logic of u_release_collect.g_bank[1].g_half[0].first
   PASS  drc          3 of 3 items passed, 4727 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS gather_unit: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table:: Run 61 against run 55 (top)
   :header-rows: 1

   * - Figure
     - Run 55
     - Run 61
   * - worst setup slack (mode, corner)
     - +2.7 ps (func, SS)
     - +2.3 ps (slices_off, SS)
   * - worst hold slack
     - +2.8 ps (FF)
     - +3.5 ps (func, FF)
   * - pins over the slew limit
     - 0
     - 0
   * - drop, VDD / VDD_SW / VSS
     - 2.10% / 1.84% / 2.42%
     - 1.82% / 1.84% / 1.82%
   * - port skew, func at SS
     - 12.9 ps
     - 12.8 ps
   * - power with the four slices
     - 486.4 mW
     - 486.3 mW
   * - coverage, lines and branches
     - 99.5% / 97.2%
     - 99.5% / 97.2%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20 (one proved equal)

The mutant check's steps that look for equivalent survivors ran this time and proved mutant
103 (a queue's ``read_pointer == LAST`` stuck at 0) equal to the design. Survivor 4 fails in
the bench's ``races`` run since its one-SRAM release runs went in. Survivors 25, 95 and 105
stay, with the verdicts of the record of the reset tests and mutant survivors: 95 is equal
to the design wherever the design's definite-miss check holds, and 25 and 105 change only
timing that the specification leaves free.

After the sign-off, ``make signoff`` ran the project's checks on run 61's final netlists.
The clamp structure (560 of 560), the scan chains and their shift (36 chains, 4,160 cycles),
the unknown-after-reset check, the SLVT share (top 13.9%, slice 9.5%, unit 10.2%) and flat
timing pass. The power, BIST and ports runs pass on the netlists with the slices on, and with
the slice outputs forced unknown they find only the listed open item, every
``memN_req_addr`` unknown in the power-ups:

.. code-block:: text

   power: BENCH PASS SLICE OFF OPEN, only request addresses unknown in power-ups
   bist: BENCH PASS SLICE OFF OPEN, only request addresses unknown in power-ups
   ports: BENCH PASS SLICE OFF OPEN, only request addresses unknown in power-ups
   open: gather_unit.netlist_slices_off, listed in signoff/pending

Run 55
------

The sign-off command ran in full on the top of run 55 (the build of commit 3ecf759, whose
layout the later commits leave unchanged), with ``signoff run signoff/gather_unit.toml -j 4``,
in 97 minutes, after the slice's own full run on the same slice. The run ended with SIGNOFF
OPEN: 29 checks passed and ir stayed open under its pending row.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1641 s
   PASS  slack        63 of 63 items passed, 1645 s
   OPEN  ir           1 of 3 items passed, 2434 s
           fail drop/VDD: 2.0957 % (at most 2), 14.7 mV at u_output_buffer.g_bank[1].g_half[0].u_ram.u_ram (190.372, 258.864)
           fail drop/VSS: 2.4163 % (at most 2), 16.9 mV at u_output_buffer.g_bank[3].g_half[0].u_ram.u_ram (442.66, 258.48)
   PASS  gatesim      24 of 24 items passed, 2458 s
   PASS  clocks       24 of 24 items passed, 3960 s
   PASS  mutants      2 of 2 items passed, 5138 s
   PASS  drc          3 of 3 items passed, 5785 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF OPEN gather_unit (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Setup slack is +2.7 ps and hold +2.8 ps at the worst mode and corner (func at SS and FF), port
skew 12.9 ps, and the top draws 486.4 mW with its four slices. Coverage is 99.5% of lines and
97.2% of branches. The mutant check caught 93.3% of all mutants and 90% in control logic, with
survivors 4 and 105 in ``release_collect``, 25 in a slice's idle logic and 95 in the miss
table's match, which were not examined this time.

Run 47
------

The sign-off command ran in full on the top of run 47 (the build of commit 16c2029, whose
layout the later commits leave unchanged), with ``signoff run signoff/gather_unit.toml -j 4
--record``, in 100 minutes. Its slice is run 41's, unchanged, with the slice's GDS of run 41
(a fresh merge of the same database differs only in its timestamps). The run ended with
SIGNOFF FAIL: 23 checks passed, gatesim and clocks failed only because their pending rows
were still listed (both pass every item), and slack, electrical, ir and levels stayed open.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 119 s
   PASS  crossings    11 of 11 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 972 s
   PASS  coverage     3 of 3 items passed, 981 s
   PASS  bench        16 of 16 items passed, 988 s
   OPEN  electrical   22 of 28 items passed, 1580 s
           fail slew/func/SS: 34 pins over; worst _067631_/B2 0.3345 ns (at most 0.2), scan_out_buffer_0/A 0.3213 ns (at most 0.2)
   OPEN  slack        59 of 63 items passed, 1583 s
           fail hold/func/FF: -0.001132 ns (at least 0), mem2_rsp_tag[5] to u_memory_port2.slice_rsp_tag[5]$_DFF_P_/D; 1 of 31325 endpoints miss
           fail setup/slices_off/SS: -0.002853 ns (at least 0), mem0_rsp_data[125] to u_memory_port0.slice_rsp_data[125]$_DFF_P_/D; 19 of 21803 endpoints miss, by 0.03836 ns in all
   OPEN  ir           1 of 3 items passed, 1848 s
           fail drop/VDD: 2.4694 % (at most 2), 17.3 mV at u_output_buffer.g_bank[1].g_half[0].u_ram.u_ram (190.372, 258.864)
           fail drop/VSS: 2.6704 % (at most 2), 18.7 mV at u_output_buffer.g_bank[2].g_half[1].u_ram.u_ram (334.228, 258.48)
   FAIL  gatesim      24 of 25 items passed, 2300 s
           fail pending/*: nothing fails under the pending row gather_unit:gatesim: remove the row
   FAIL  clocks       24 of 25 items passed, 4118 s
           fail pending/*: nothing fails under the pending row gather_unit:clocks: remove the row
   PASS  mutants      2 of 2 items passed, 5238 s
   PASS  drc          3 of 3 items passed, 5986 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail gather_slice: build/signoff/gather_slice/report.json says PASS, but changed since: rtl/top/memory_port.sv

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +1.2 (``mem0_rsp_data`` into strip 0)
     - +24.6
   * - func
     - TT
     - +60.1
     - +13.4
   * - func
     - FF
     - +97.0
     - -1.1 (one end, ``mem2_rsp_tag[5]``)
   * - slices_off
     - SS
     - -2.9 (19 ends of ``mem0_rsp_data``, TNS -38.4)
     - +24.6
   * - slices_off
     - FF
     - +94.0
     - -0.4 (the same end)
   * - shift
     - FF
     - +602.6
     - -1.1 (the same end)

Port skew passes at every corner, the worst port register 17.8 ps from the mean at FF (limit
35.7 ps), against 40.2 ps on run 35. The gate-level power test now passes, since the bench
pauses its idx_ready check while the chains hold scan data. Of the slew misses, 16 are
clock-gate SE pins of slice_dispatch's slice-1 queues (up to 218 ps), 15 others are 202 to
223 ps and three are over 320 ps; the ECO repairs timing, not slew, and these came after it.
The drop fails at the output-buffer SRAMs as on run 35, now with the slices' current (VDD_SW
passes at 1.66%); the record Top static IR drop covers a grid that meets the share but is not
yet in the flow. The levels check found that the slice's passing run had read the top's
memory-port RTL from before its change in this commit, since the slice's configuration lists
the top's RTL for its bench. The slice's run made again on the present RTL passed, and the
levels check, run alone afterwards, passed on run 47 (record Slice sign-off).

Run 35
------

The sign-off command ran in full on the top of run 35 (commit 1e5441c), with
``signoff run signoff/gather_unit.toml -j 3 --record``, beside the slice's own run for its
first 35 minutes. The top reads the slices through their LEF, their timing views of each
corner and their GDS.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 101 s
   PASS  crossings    11 of 11 items passed, 173 s
   PASS  rtl          6 of 6 items passed, 802 s
   PASS  bench        14 of 14 items passed, 855 s
   PASS  lvs          7 of 7 items passed, 1346 s
   PASS  coverage     3 of 3 items passed, 2341 s
   FAIL  electrical   19 of 28 items passed, 2471 s
           fail slew/func/SS: 935 pins over; worst u_release_collect.g_slice[3].g_bank[2].u_queue.g_entry[2].stored[22]$_DFF_P_/SE 0.8881 ns (at most 0.2)
   FAIL  slack        52 of 63 items passed, 2475 s
           fail setup/func/SS: -0.014685 ns (at least 0), mem0_req_ready to u_slice0/mem_req_ready; 5 of 30440 endpoints miss, by 0.04886 ns in all
           fail hold/func/SS: -0.011622 ns (at least 0), mem3_rsp_data[122] to u_memory_port3.slice_rsp_data[122]$_DFF_P_/D; 147 of 30437 endpoints miss, by 0.5276 ns in all
           fail hold/func/FF: -0.014099 ns (at least 0), mem2_req_ready to u_slice2/mem_req_ready; 366 of 30437 endpoints miss, by 1.489 ns in all
   FAIL  ir           1 of 3 items passed, 2968 s
           fail drop/VDD: 2.4801 % (at most 2), 17.4 mV at u_output_buffer.g_bank[1].g_half[0].u_ram.u_ram (190.372, 258.864)
           fail drop/VSS: 2.2556 % (at most 2), 15.8 mV at u_output_buffer.g_bank[2].g_half[1].u_ram.u_ram (334.228, 258.48)
   FAIL  gatesim      19 of 20 items passed, 3198 s
           fail final/test=power: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 10504 (7499.499 ns): idx_ready is 1 with pwr_req 1 and pwr_ack high for 4 cycles

.. list-table:: Slack by mode and corner (ps), with TNS where negative
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - -14.7 (TNS -48.9, ``mem0_req_ready``)
     - -11.6 (TNS -527.6, ``mem3_rsp_data`` into the strip)
   * - func
     - TT
     - +51.5
     - -11.8 (TNS -1,738, ``mem1_rsp_data`` into the strip)
   * - func
     - FF
     - +86.1
     - -14.1 (TNS -1,489, ``mem2_req_ready``)
   * - slices_off
     - SS
     - -14.5 (TNS -45.5)
     - -9.3 (TNS -268.9)
   * - slices_off
     - TT
     - +49.7
     - -11.9 (TNS -1,787)
   * - slices_off
     - FF
     - +87.1
     - -12.2 (TNS -862.7)
   * - shift
     - SS
     - +446.6
     - -11.6 (TNS -527.6)
   * - shift
     - TT
     - +529.4
     - -11.8 (TNS -1,738)
   * - shift
     - FF
     - +573.4
     - -14.1 (TNS -1,489)

The output budgets met at every corner, the worst being ``mem3_req_addr`` with +45.1 ps at SS.
The causes of the slack and slew misses are in the record Scan enable, test_mode and the ECO
stage. The hold misses of the response registers in the strips come at SS and TT as well as
FF, while the flow's ECO, which times SS and FF, reads their hold as met. The check of slew
counts constant nets, which the flow's repair does not.

The drop fails on VDD and VSS at the output-buffer SRAMs in the band, whose power is an
estimate (3 mW each). VDD_SW read 0.00%, because the top's analysis draws no current through
the slices. The slice's own grid read 0.32% in its own run.

The power test on the final netlist fails in every start: ``idx_ready`` rises while the
power sequence holds the slices off. The same test on the same netlist passes in the project's
own four-state netlist simulation (``make netlist-sim``, with the slices' netlists), the bench
passes on the RTL, and the equivalence of the netlist with the RTL passes. The cause has not
been found; the sign-off simulation runs the top's netlist with the slices as RTL in two
states, which is one difference left to examine.

The mutant check passed, 2 of 2, after 112 minutes. Its two steps that look for
equivalent survivors on the whole flattened top were stopped by the kernel for lack of memory
(36 GB of the machine's 47 GB, with other checks beside it), so its survivors were not tried for
equivalence. It names survivors the bench should catch and does not, for example a stuck bit of
a release queue's count in ``release_collect`` and the BIST-done clamp enable of slice 2 stuck
open; no test was added for them yet.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6716 s
           note: survivors were not tried for equivalence: yosys exited with -9: Mapping memory \u_slice1.u_li
   FAIL  clocks       22 of 24 items passed, 6728 s
           fail port_skew/func/SS/clk: 0.04023 ns (at most 0.0357), u_memory_port1.slice_rsp_data[242]$_DFF_P_/CLK at 0.5102, mean 0.47; 74 of 2325 port registers over
   PASS  exceptions   3 of 3 items passed, 6728 s
   PASS  constrained  26 of 26 items passed, 6728 s
   PASS  sdc          30 of 30 items passed, 6732 s

The clocks check fails on port skew at SS: the response registers of memory port 1 are clocked
up to 40.2 ps after the port registers' mean, against 5% of the period (35.7 ps). The strip's
branch is balanced to within 25 ps of the register tree, which leaves too little for the spread
inside the strip.

The run ended after 134 minutes with SIGNOFF FAIL: 23 checks passed, and gatesim, ir, slack,
clocks, electrical and levels failed. DRC passed on the 312 of the die's 1,560 windows that it
samples, with 411,731 markers in 16 rules that stock blocks break too, which it does not judge.
The levels check failed because it looks for the slice's own sign-off report under
``build/signoff/gather_slice``, and the slice's run had been given a folder of its own;
``make signoff`` writes both reports where that check looks.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7995 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail gather_slice: no run of its own has judged this GDS
   SIGNOFF FAIL gather_unit (not signed off): 23 passed; failed: gatesim, ir, slack, clocks, electrical, levels
