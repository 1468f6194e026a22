Top port budgets without clock path credit
==========================================

Flat timing missed by 4.40 ps of setup at SS on run 73, on the output ``ahb_hrdata[27]``
(record Top TMS reset mend and its layout). The top's own timing, as sign-off reads it, counts
each port budget from the register nearest the mean clock arrival of the top's registers, and
credits back the clock path that this register shares with the port's register. For the AHB
read data that reference sits behind the same branch of the register tree, and the credit
was 23.7 ps. The integration notes count the budgets from the unit's mean clock arrival over
every register, the slices' included, and the chip's register at the far end of a port shares
only the clock port and the trunk's root with the unit's. Flat timing picks a slice register as
reference and gave 6.8 ps of credit. The ECO of run 73 shifted the port delays by the
difference of the two means, which kept the credit of the top's reference, so the top was
closed against a budget that the unit does not meet at its pins. The same credit goes to every
port whose register shares clock path with the top's reference. The slice's RTL and layout are
unchanged.

The mend
--------

The slice's views stage now writes, for each corner, the number of the slice's rising-edge
registers on ``clk`` (without SRAMs and clock gates) and their mean early and late clock
latency from the slice's ``clk`` pin at zero slew (``flow/common/run_views.tcl``). At SS that
is 16,186 registers, 176.9 ps early and 206.9 ps late. The top's ECO reads these records in
every round. For each slice instance it adds the early and late arrival at the slice's ``clk``
pin and the change that the view's clock tree paths give for the slew at that pin, and it
averages over the top's 14,623 registers and the slices' 64,744. Every port delay on ``clk`` is
then set a second time with ``-add_delay``, without its reference register and so without
clock path credit, at its budget moved by that mean: an input's setup by the late mean, its
hold and an output's setup by the early mean, and an output's hold by the late mean
(``flow/common/run_eco.tcl``, section Port budgets as the chip times them). Sign-off's own
budgets stay, so each port meets the worse of the two. The make include makes the top's ECO
depend on the slice's three latency records.

.. code-block:: text

   the unit's mean clock arrival over 79,367 registers, ECO of run 75 (ps)
             early    late
   SS        325.8   375.2
   TT        255.9   293.8
   FF        218.8   250.3
   3,604 port delays added in each round

Run 73's shift by the difference of the means is kept in ``flow/retired/run73_port_shift.tcl``
and runs at commit d411edf.

Run 74
------

Run 74 is ``make flow THREADS=8`` at commit 760b882 from an empty build folder on a new
machine, 68.6 minutes in all. Synthesis gave both levels' netlists as before (74,318 and
43,168 cells), the slice's ECO, views and final stage gave run 41's figures (+24.0 ps setup
and +6.7 ps hold in its ECO), and the top's placement, clock tree and route are those of run
73: the same figures at each stage and the same cell counts up to the ECO (42,984 logic and
registers, 6,823 repair, 1,695 port buffers, 1,432 clock tree and 1,082 scan enable and scan
out). Global route has no overflow.

The ECO closed against both budgets at once. Its final check read setup +1.7 ps at SS, hold
-2.2 ps at FF (TNS -8.1 ps) and -0.4 ps at TT, against its 4 ps margins on the memory inputs,
with no router violation; run 73 read +0.6 and -4.0 ps. Input hold counted from the unit's
early mean needs more delay than from the top's reference, and the top had 9,745 hold cells
against run 73's 8,696. Flat timing passed with each level's sign-off parasitics: setup +2.87
ps at SS and hold +2.49 ps at FF, and ``ahb_hrdata[27]`` at +24.3 ps. The netlist checks
passed.

The slice's full sign-off ran on run 74's slice files with ``signoff run
signoff/gather_slice.toml -j 4`` and gave SIGNOFF PASS with 29 checks in 85 minutes, beside the
top's flow and sign-off: setup +24.9 ps, hold +6.6 ps, power 91.55 mW, the drop 0.32%, coverage
100% of lines and branches, and the mutant check 29 of 30 and 19 of 20 in control logic with
survivors 14 and 100. The bench's runs took 59 s with the machine loaded (38.2 s idle, record
Top TMS reset mend and its layout).

The top's full sign-off failed its slack check: setup -4.2 ps at SS in ``func`` on 15 ends and
-3.9 ps in ``slices_off`` on 12, all ``mem3_req_ready`` into port 3's request registers. It was
stopped after 58 minutes, once run 75 had replaced the final files; every other check that had
finished by then passed (among them electrical, ir, lvs, gatesim, coverage and bench).

.. code-block:: text

   mem3_req_ready to u_memory_port3.req_addr[5] at SS in func, capture clock (ps)
                                         ECO (route's clock nets)   sign-off (final)
     trunk_strip3_0_delay_1/Y                      56.0                  50.2
     u_memory_port3.req_addr[5]/CLK              1042.0                1036.4

The branches round sizes port 3's first delay buffer down to BUFx3, and the ECO read the
clock nets as sign-off extracts them from the routed database, before that trim. The slow
round then routed the trimmed buffer's nets again, the trunk's long wire from its root among
them, and on the final database the buffer's stage read 5.7 ps less. The ECO had closed port
3's ready paths against a strip clock 5.7 ps later than the one it wrote, and the hold buffers
that it put on them cost the setup that sign-off missed.

Run 75
------

The trim is now made in a round of its own after the branches round: it applies the trims to
the routed database, routes their nets again (two nets, 18 s, no router violation) and writes
``trim.odb``, whose clock nets the make include extracts for every round after it. The first
pass reads that database and no longer applies the trims. The trimmed buffer reads 55.8 ps on
the trim round's database and 55.9 ps on the final one, so the ECO now times the clock that it
writes.

Run 75 is ``make flow THREADS=8`` at commit 159ec94 in run 74's build folder, which redid the
ECO stages (the slice's wrote its database as read, byte for byte) and the top's final stage
and GDS, 42.4 minutes in all. The slice's files are run 74's, with the same SHA-256 sums. The
ECO's final check reads setup -0.5 ps at SS on port 3's ready paths and hold -2.8 ps at FF
(TNS -7.8 ps) on port 2's, -1.0 ps at TT, against its 4 ps margins on the memory inputs, with
no router violation. The limiting hold is the budget counted from the unit's mean early
arrival. The top has 63,756 cells, 9,740 of them hold cells, and SLVT is 15.3% of them.

The top's full sign-off on run 75 gave SIGNOFF PASS with 29 checks in 116 minutes (record Top
sign-off). Setup is +2.3 ps at SS on port 3's ready into its request registers and hold +2.9 ps
at FF on ``mem0_rsp_data[117]`` and port 2's ready, power 488.0 mW, the drop 1.83% on VDD,
1.84% on VDD_SW and 1.82% on VSS, port skew 15.5 ps, and the mutant check 27 of 30 and 18 of 20
with the survivors of run 69. The memory-ready window stays the top's narrowest figure.

A CI trial of commit cf71f77, which carries this flow, rebuilt both levels from an empty build
folder and gave run 75's final DEF, netlists, SPEF and GDS byte for byte; all 13 of its steps
passed in 94 minutes, beside the top's sign-off.

Flat timing
-----------

``make flat-timing`` on run 75's final netlists, with each level's sign-off parasitics for its
corner, passes in every mode and corner: setup +5.56 ps at SS in ``func`` and +5.79 ps in
``slices_off``, hold +2.20 ps at FF, paths through a slice's boundary +25.8 ps of setup and
+34.1 ps of hold (record Flat timing of the top and its slices). The worst setup ends are port
3's request registers from ``mem3_req_ready`` and the worst hold ends port 2's from
``mem2_req_ready``. With the flow's own final SPEF of both levels it reads +0.85 ps of setup
and +1.62 ps of hold.

Flat timing takes as reference the register nearest the unit's mean on each layout. On run 74
that was a slice register, and ``ahb_hrdata[27]`` read +24.3 ps with 6.8 ps of credit (arrival
644.4 ps against run 73's 670.0). On run 75 it is a top register that shares the AHB read
register's branch, and the same output reads +46.7 ps with 23.7 ps of credit (a session of the
check's own script with that report added, on the same inputs). The ECO's budgets hold the port
whichever register flat timing picks: in its final timing at SS, counted with no credit, no AHB
output is among the 40 worst ends, whose last has +5.4 ps.

Netlist checks
--------------

On run 75's final netlists the clamp check (560 of 560 on VDD), the scan check (36 chains,
4,166 shift cycles), the check of unknown outputs after reset (465 cycles) and the slices-off,
power-cycle and memory-test runs pass (``make netlist-checks``, 2.4 minutes on 4 threads beside
the top's sign-off). SLVT is 15.3% of the top's cells, 9.5% of the slice's and 10.4% of the
unit's (``make slvt-check``).
