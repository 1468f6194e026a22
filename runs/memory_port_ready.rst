Memory ready into the strips
============================

Run 41 left the top 15.6 ps short of setup at SS after its ECO, on ``mem1_req_ready`` into
the skid buffer of memory port 1, and sign-off read it 21.1 ps short with hold 2.7 ps short at
FF. This was the third design that missed on this input, after the ready straight into the
slice (run 35) and the registered strip (runs 37 to 41). Runs 42 to 47 find the cause in
the strip's layout and clock, and bring the ready paths to within a few ps of sign-off's
limits at both corners.

The ready paths on run 41
-------------------------

``make ready-paths`` times the worst setup path from each port's ready pin at SS on the
final database and splits it by stage. On run 41 every port's worst path spent about
140 ps in cells and only 7 to 13 ps in wire (excerpt, port 1):

.. code-block:: text

   mem1_req_ready at (206.4, 0.0) um: 49 ends reached, 36 short of setup
   worst -26.7 ps at u_memory_port1.spare_valid$_SDFF_PP0_/D
     pin                                      cell                  fanout wire_ps cell_ps distance_um
     input446/Y                               BUFx6f_ASAP7_75t_SL       5            26.0     46.7
     rebuffer13196/Y                          BUFx2_ASAP7_75t_R         2            32.4     51.9
     remap13143/Y                             OA21x2_ASAP7_75t_SL       2            28.3     52.2
     remap21500/Y                             OR3x1_ASAP7_75t_SL        1            28.2     51.4
     _66969_/Y                                INVx1_ASAP7_75t_SL        1            25.2     50.5
     u_memory_port1.spare_valid$_SDFF_PP0_/D  SDFHx1_ASAP7_75t_R                1.9             45.8
     total: wire 6.9 ps, cells 140.1 ps, of which the port buffer 26.0 ps

.. list-table:: Worst path from each ready pin, run 41, SS, flow extraction
   :header-rows: 1

   * - Port
     - Slack (ps)
     - Endpoint
     - Stages after the port buffer
     - Wire / cells (ps)
     - Distance from the pin (um)
   * - 0
     - -3.7
     - ``req_addr[34]``, an output-stage register
     - OR2x6 (fan-out 27), AO32x2, hold buffer
     - 10.7 / 138.0
     - 28
   * - 1
     - -26.7
     - ``spare_valid``
     - BUFx2 (RVT), OA21x2, OR3x1, INVx1
     - 6.9 / 140.1
     - 46
   * - 2
     - -2.0
     - ``slice_req_ready``
     - NOR2x2 (fan-out 5), AND2x4, hold buffer (RVT), NOR2x1
     - 13.1 / 120.6
     - 37
   * - 3
     - +8.8
     - ``req_addr[23]``
     - OR2x6 (fan-out 23), AO32x2, hold buffer
     - 9.8 / 133.3
     - 26

The ready's fan-out is small (three control registers and the enable of 46 output-stage
registers), and the registers sit 26 to 46 um from the pin, so neither the fan-out nor the
pin's place was the cause. The cause was the depth of logic: the control registers took
the ready through three or four gates, and ``spare_valid``'s RVT scan flop spent 39 ps in
setup against 13 ps for an SLVT one. Sign-off also measures these inputs from a reference
register that shares the strip's whole clock path, so 5% OCV costs them about 47 ps of the
249 ps that the input budget leaves at SS, and 24 ps of hold at FF.

Changes
-------

- The skid buffer's next state is written so that ``memN_req_ready`` enters every register's
  cone through one gate at its end (rtl/top/memory_port.sv). ``busy`` is ``req_valid`` alone,
  since the spare stage fills only behind a valid output stage, which an assertion checks.
  The RTL was proved equal to run 41's by induction (yosys, ``equiv_make``,
  ``equiv_simple -seq 5``, ``equiv_induct -seq 5``), and the same proof fails when ``busy`` is
  taken from ``spare_valid`` instead.
- Every register that a memory ready reaches takes the SLVT flop (174 registers at the top).
- Run 42 placed the new logic in the channels: repair joined the band's synchronized reset
  with the next state, and a gate with a net outside the strip could not join the strip's
  fence. The NOR2 of port 3's ready stood 80 um away, behind four slew buffers (-88.3 ps at
  placement). Cells now join a strip whatever a net of more than 64 loads does, which lets
  the reset's gates in.
- The strips' clock branches are balanced in finer steps (each delay buffer tries four
  sizes) and to a target of their own for each branch and corner, since each strip moves
  against the mean by its own amount from the clock tree to the final extraction, repeating
  within 2 ps from run to run (west strips 14 to 18 ps at SS, east strips 6 to 8 ps).
- The ECO times the memory inputs' hold against a minimum input delay lowered by a margin,
  8 ps in runs 44 and 46 and 14 ps in run 47, because sign-off's extraction reads these
  inputs shorter of hold at FF than the flow's does (next section).

Runs 42 and 45 failed and are kept in the table. Run 45 was the first placement of the
clamp-enable copies of the power sequencer (design review, section Clamp-enable copies). It
read -95.6 ps at placement on slice 3's release data into its release queues, which placed
far from the slice, where runs 43 and 44 placed at +26.2 ps, so the copies were taken out
again and the top's placement still does not hold from one netlist to the next.

Results
-------

.. list-table:: Top, memory ports
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - ECO setup / hold (ps)
     - Sign-off setup at SS / hold at FF (ps)
     - Hold ends missed at FF
     - Strips from the mean at SS / FF (ps)
   * - 41
     - -4.0
     - -15.6 / +2.0
     - -21.1 / -2.7
     - 32
     - not read
   * - 42
     - -88.3
     - -24.7 / -2.9
     - not run
     - not run
     - not read
   * - 43
     - +26.2
     - -8.6 / +1.0
     - -2.3 / -8.1
     - 565
     - -14.5 to +12.3 / -1.8 to +17.4
   * - 44
     - +26.2
     - +0.5 / -3.0 (8 ps input margin)
     - -1.7 / -2.6
     - 60
     - -16.2 to +6.8 / -3.1 to +14.3
   * - 45
     - -95.6
     - not reached
     - not run
     - not run
     - not read
   * - 46
     - +26.2
     - +2.2 / -2.6 (8 ps input margin)
     - -2.9 / -4.5
     - 291
     - -12.2 to 0.0 / -0.5 to +9.1
   * - 47
     - +26.2
     - -0.1 / -2.8 (14 ps input margin)
     - -2.9 / -1.1
     - 1
     - -12.1 to -0.2 / -0.5 to +9.0
   * - 48
     - -156.7
     - not reached
     - not run
     - not run
     - not read

The sign-off figures are from ``signoff run --only slack`` on runs 41 to 46 and from the full
sign-off run on run 47, the worse of the func, slices_off and shift modes. Run 47 differs from
run 46 only in the ECO's margin for the memory inputs' hold (14 ps for 8 ps). Run 48 tried a
change to the strip's output stage (below) and placed at -156.7 ps, on ``drop_seen`` in the
register block into the east scan output and the drop counters, and was stopped after its
routing. The strips' offsets come from ``make port-arrivals``.

Flow against sign-off
---------------------

``make level-timing`` times the final database in every mode and corner with the flow's
extraction. Beside sign-off's reading of the same build (run 46, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flow setup / hold
     - Sign-off setup / hold
   * - func
     - SS
     - -0.6 / +24.7
     - -0.5 / +24.7
   * - slices_off
     - SS
     - -3.1 / +24.5
     - -2.9 / +24.7
   * - shift
     - SS
     - +193.7 / +24.7
     - +474.4 / +24.7
   * - func
     - TT
     - +63.7 / +12.1
     - +61.9 / +9.7
   * - slices_off
     - TT
     - +61.5 / +12.7
     - +59.7 / +10.8
   * - func
     - FF
     - +99.5 / +2.2
     - +98.3 / -4.5
   * - slices_off
     - FF
     - +97.9 / +3.8
     - +96.4 / -2.7
   * - shift
     - FF
     - +460.5 / +2.2
     - +602.6 / -4.5

Setup at SS agrees within 0.2 ps on the memory ready, and hold at SS within 0.2 ps. Hold at
TT reads 1.9 to 2.4 ps worse in sign-off, and hold at FF on the strips' response inputs 6.5 to
7.8 ps worse (runs 43, 44 and 46). Shift mode's setup at SS differs by 281 ps, which was not
looked into, since both are far from the limit. On run 43 the registers to registers read
12.5 ps better in sign-off at SS (+3.9 against -8.6 ps on a release queue's count into
``rel_ready``). The margin for the memory inputs' hold is set from this table.

What remains
------------

On run 47 sign-off reads func setup met at SS, TT and FF, hold 1.1 ps short at FF on one
response input of port 2 (``mem2_rsp_tag[5]``), and setup 2.9 ps short at SS in slices_off
mode on 19 response inputs of port 0 (TNS -38.4 ps), whose hold buffers the ECO chose in
func mode alone. Both ends of the window are set by the strip's clock: a strip 5 ps later
helps the one and costs the other, and the branches cannot be balanced closer, because each
one's offset at FF exceeds its offset at SS by 6 to 11 ps more than the tree's does, so the
balance leaves the strips early at SS and late at FF. The ready's data registers' path (port
buffer, NOR2, two BUFx12f, AO22) is already as short as their 46 loads allow. Not tried: a
strip clock branch with more, shorter stages, whose delay would scale like the tree's, a
rebalance of the branches after routing, and an ECO that times slices_off mode too.

The netlist check with the slice outputs forced unknown finds every ``memN_req_addr`` unknown
for 31 cycles of the power-up after reset, because the output stage copies the slice's
request fields, which are not reset, while it holds no request. Run 48 loaded the output
stage only with a request, which the testbench's power run rejects: the interface requires
the request pins at zero while the slices are off, where the output stage then kept the last
address. A stage that loads zeros while the slice offers no request passes all twelve testbench runs
on the RTL. Earlier RTL changes had moved the band's placement by 100 ps or more (runs 42, 45
and 48), and this one was built as run 57, with run 60's grid. Its placement read -5.3 ps of
setup where run 60 read +26.2 ps, its register tree came out 21 ps longer at SS (400 ps at
the latest sink against 379 ps), and its ECO left setup 4.7 ps and hold 12.0 ps short
against its margins (hold -8.5 ps at FF on the final database). The change was not taken,
and the slices-off miss stays listed.
