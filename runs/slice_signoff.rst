Slice sign-off
==============

Run 74
------

The slice's sign-off ran in full with ``signoff run signoff/gather_slice.toml -j 4`` on run
74's build, made from an empty build folder on a new machine at commit 760b882. The slice's
files are run 41's layout, and run 75 kept them byte for byte (the same SHA-256 sums of the
final database, DEF, netlist and GDS). It gave SIGNOFF PASS with 29 checks in 85 minutes,
beside the top's flow and sign-off.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1282 s
   PASS  coverage     3 of 3 items passed, 2190 s
   PASS  bench        15 of 15 items passed, 3386 s
   PASS  ir           2 of 2 items passed, 4540 s
   PASS  drc          3 of 3 items passed, 4730 s
   PASS  gatesim      24 of 24 items passed, 4784 s
   PASS  mutants      2 of 2 items passed, 5099 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack is +24.9 ps and hold +6.6 ps, power 91.55 mW and the drop 0.32%, as on run 73.
The bench's twelve runs took 59 s, with the top's flow and sign-off running on the same
machine (38.2 s on an idle machine, record Top TMS reset mend and its layout), where the
sign-off command's guide notes that over 40 s slows its gate-level and mutant checks. Coverage
is 100% of lines and branches, and the mutant check catches 29 of 30 and 19 of 20 in control
logic, with survivors 14 and 100 as before.

Run 73
------

The slice's sign-off ran again in full with ``signoff run signoff/gather_slice.toml -j 4`` in the
build folder of runs 70 to 73, because its bench and the top's RTL, which the slice's bench
runs, changed with the test access port's mend. The slice's files are run 41's (the same
final DEF and GDS). It gave SIGNOFF PASS with 29 checks in 46 minutes, while the top's flow ran
beside it.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 927 s
   PASS  bench        15 of 15 items passed, 1109 s
   PASS  slack        36 of 36 items passed, 1130 s
   PASS  rtl          6 of 6 items passed, 1454 s
   PASS  ir           2 of 2 items passed, 2261 s
   PASS  drc          3 of 3 items passed, 2586 s
   PASS  gatesim      24 of 24 items passed, 2599 s
   PASS  mutants      2 of 2 items passed, 2781 s
   SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack is +24.9 ps and hold +6.6 ps, power 91.55 mW and the drop 0.32%, as on run 65.
The bench's twelve runs took 38.8 s of the 40 s allowed, with the flow's eight threads running
on the same machine (32.4 s on run 65's build). Coverage is 100% of lines and branches, and the
mutant check catches 29 of 30 and 19 of 20 in control logic, with survivors 14 and 100 as
before.

Run 65
------

The slice's sign-off ran in full with ``signoff run signoff/gather_slice.toml -j 4`` on the
build folder of run 65 at commit 53047f7, whose RTL carries the checks' ``test_mode`` inputs and
whose bench carries the new memory-test, drop-count, scan and reset tests. Synthesis of the new
slice RTL gave run 41's netlist byte for byte, so the layout is run 41's again (the same final
DEF and GDS). It gave SIGNOFF PASS with 29 checks in 41 minutes, with the lock check passing
from a checkout beside the requirements' lock. The same slice files are the ones that the top's
sign-off on run 69 read.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 180 s
   PASS  rtl          6 of 6 items passed, 1035 s
   PASS  slack        36 of 36 items passed, 1088 s
   PASS  bench        15 of 15 items passed, 1184 s
   PASS  coverage     3 of 3 items passed, 1352 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  gatesim      24 of 24 items passed, 2253 s
   PASS  mutants      2 of 2 items passed, 2427 s
   SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack is +24.9 ps and hold +6.6 ps, power 91.55 mW and the drop 0.32%, as on run 61. The
bench's twelve runs took 32.4 s of the 40 s allowed, coverage is 100% of lines and branches,
and the mutant check catches 29 of 30 and 19 of 20 in control logic, with survivors 14 and 100
as before.

Run 61
------

Run 61 is ``make signoff`` in a fresh clone of commit 059e3fa with an empty build folder, at 8
threads and 4 sign-off jobs. Its slice layout is run 41's again (the same final DEF; the GDS
now carries no time stamps). The slice's sign-off gave SIGNOFF PASS with 28 checks in 55
minutes. The lock check was not applicable there, because the clone stood outside the folder
that holds the requirements' lock, and ``signoff run signoff/gather_slice.toml --only lock``
passed on the same limits from the project's own checkout (2 of 2 items). The bench now holds
the one-SRAM release runs in ``races``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1416 s
   PASS  ir           2 of 2 items passed, 1950 s
           drop/VDD: 0.31557 % (at most 0.4), 2.21 mV at u_waiters.u_entry_store.u_ram (109.156, 155.184)
           drop/VSS: 0.30571 % (at most 0.4), 2.14 mV at u_waiters.u_entry_store.u_ram (109.156, 154.8)
   PASS  gatesim      24 of 24 items passed, 2401 s
   PASS  drc          3 of 3 items passed, 2540 s
   PASS  mutants      2 of 2 items passed, 2697 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gather_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup slack is +24.9 ps and hold +6.6 ps, port skew 6.1 ps, power 91.55 mW, and coverage 100%
of lines and branches. The mutant check catches 29 of 30 and 19 of 20 in control logic, with
survivors 14 and 100 as before. Drop maps of this run, drawn by ``make drop-maps RUN=61``:

.. image:: drop_maps/gather_slice/VDD_drop.png
.. image:: drop_maps/gather_slice/VSS_drop.png

Run 55
------

The slice's layout is still run 41's, and run 55 carries it unchanged (same database, GDS and
views). The sign-off command ran on it in full again on commit 01fdd06, whose bench adds the
counter-meeting test, with ``signoff run signoff/gather_slice.toml -j 3``, and gave SIGNOFF
PASS with 29 checks in 61 minutes, beside other runs. Setup slack is +24.9 ps and hold +6.6 ps
at the worst mode and corner, as before. The mutant check now catches 29 of 30 and 19 of 20 in
control logic (28 and 19 before), since survivor 17 fails in the bench's protocol run. The
survivors are 14 and 100, whose verdicts stand in the record of the reset tests.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1928 s
   PASS  bench        15 of 15 items passed, 1951 s
   PASS  gatesim      24 of 24 items passed, 3048 s
   PASS  drc          3 of 3 items passed, 3402 s
   PASS  mutants      2 of 2 items passed, 3624 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice draws 91.55 mW in the top's workload and its own drop is 0.32%. The bench took 29 s
of simulation against the 40 s limit.

Run 41
------

The sign-off command ran in full on the slice of run 41 (commit 6bcb406, its layout unchanged
since) with ``signoff run signoff/gather_slice.toml -j 4 --record``, and gave SIGNOFF PASS:
28 checks passed, in 45 minutes. Setup slack is +24.9 ps and hold +6.6 ps at the worst mode
and corner, the slice draws 91.5 mW in the top's workload, and its own drop passes the 0.4%
share. An earlier run of the same layout that afternoon failed only on three pending rows
(electrical, drc, lvs) under which nothing failed any more, which were then removed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gather_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's configuration lists the top's RTL for the bench that tests it, so the top's
levels check found that run older than the memory-port change of run 47's commit. The
slice's run was made again on commit 9862541 (same layout, 48 minutes) and gave SIGNOFF PASS
with the same 28 checks, and the top's levels check then passed on run 47
(``signoff run signoff/gather_unit.toml --only levels``).

Run 35
------

The sign-off command ran in full on the slice of run 35 (commit 1e5441c), with
``signoff run signoff/gather_slice.toml -j 3 --record``, beside the top's own run. It took 69
minutes, and its largest process used 26.2 GB. Every check passed but one, the RTL check, whose
reader was stopped by the kernel for lack of memory.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 230 s
   PASS  crossings    2 of 2 items passed, 291 s
   ERROR rtl          0 of 1 items passed, 558 s
           error run: read_slang: yosys exited with -9: no output
   PASS  equiv        6 of 6 items passed, 657 s
   PASS  electrical   19 of 19 items passed, 1528 s
   PASS  slack        36 of 36 items passed, 1530 s
   PASS  coverage     3 of 3 items passed, 2038 s
   PASS  bench        13 of 13 items passed, 2218 s
   PASS  ir           2 of 2 items passed, 2657 s
   PASS  drc          3 of 3 items passed, 3899 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4163 s
   SIGNOFF FAIL gather_slice (not signed off): 26 passed; failed: rtl

.. list-table:: Slack by mode and corner (ps); TNS is 0 wherever WNS is positive
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +2.8 (``mem_req_ready`` to a request register)
     - +20.1
   * - func
     - TT
     - +53.6
     - +10.3
   * - func
     - FF
     - +81.4
     - +2.6 (``mem_rsp_data[244]`` to a beat register)
   * - shift
     - SS
     - +2,388.3
     - +20.1
   * - shift
     - TT
     - +2,453.1
     - +10.3
   * - shift
     - FF
     - +2,486.5
     - +2.6

The output budgets to ``mem_req_addr`` kept +19.3 ps at SS. The static drop of the slice's own
grid from its M6 pins was 0.32% on VDD and 0.31% on VSS, against the share of 0.4%. The bench
measured 4.00 indices and 4.00 elements a cycle in the sustained workload (3.56 and 3.57 in
the random one) and 7 cycles from index to line request.

The RTL check's reader (read_slang) was killed at 26 GB of the machine's 47 GB, as in both
earlier full runs of this session, each time with other checks beside it. It is open as a fault
of the command's memory use, with the equivalence of the synthesized and routed netlists with
the RTL standing in. It was not run alone.

The mutant check passed with two survivors, which the bench should catch and does not: the
test enable of one clock gate in the release engine stuck at 0, which only a scan shift on RTL
would show, and a stuck bit in the memory test engine's ``finishing`` logic. No test was added
for them yet.

The DRC check samples windows of the die: 56 of 276 ran. The SRAMs are black boxes with their
LEF pins, and power and IR drop rest on estimated SRAM powers, so both are estimates.
