Registered memory ports and the strips' clock
=============================================

The top's full sign-off on run 35 found ``memN_req_ready`` 14.7 ps short of setup at SS and
14.1 ps short of hold at FF into the slices' request flops, and the strips' response registers
clocked up to 40.2 ps after the mean over every register at SS (limit 35.7 ps). Runs 37 to 39
register the request side of every memory port in its strip, rebuild the strips' clock
branches and bring the flow's extraction and ECO closer to sign-off's view.

Changes
-------

The memory-port strip now holds a two-entry skid buffer for the slice's requests, behind the
clamps on VDD, and drives the pins from its output stage. The slice sees a registered ready.
Because the slice counts a request as sent when the strip takes it, the strip drops a beat
whose request it still holds and counts a dropped second beat two edges later, as the slice
would (the plan, section Floorplan, and the design review, section Memory-port strip). The
clamp-control multicycle path to the memory pins is gone. The slice's memory-port budgets
became 400 ps each way, like its other ports, since they now face strip flops.

The strips' clock branches use the register tree's SLVT buffers, and their delay buffers go
in while the worse of the slow and fast offsets from the mean over every register falls,
with a target 12 ps late, which is what the strips lost from the clock tree stage to the
final extraction in run 37. Every extraction now sets the kit's via resistances first: with
the cut layers at zero ohms the flow read the strips 12 to 17 ps earlier at SS than sign-off
did (run 35, the same database timed with both SPEF files). The ECO tries up to 2,000 hold
ends at the top and times hold at TT as well as SS and FF. The north-edge clamps of each slice
sit in a row just above it, and the scan-enable tree is built and fixed before the other
cells move (the run record Scan-enable tree).

Results
-------

Runs 37 and 38 were made on the way. Run 39 is the build of commit fbafee1 at 8 threads, whose
top floorplan stage was rebuilt while the run went on. Run 40 is the build of commit da473cf
(a buffer on every scan output), whose netlist checks found one slice chain broken by repair,
and run 41 holds those nets from repair and is the build CI makes from this commit. Run 41's
scan shift passes on all 36 chains, and its clamp, unknown-after-reset, power and BIST
netlist runs pass.

.. list-table:: Top, final figures
   :header-rows: 1

   * - Run
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
     - Slew misses at SS
     - Worst port register from the mean, SS / TT / FF (ps)
   * - 35
     - -14.9 / +2.3
     - -14.7 / -14.1
     - 933
     - 40.2 at SS (sign-off)
   * - 37
     - +2.3 / -2.5
     - +4.9 / -6.9 (523 hold ends)
     - 11
     - 24.9 / 14.6 / 12.3
   * - 38
     - -8.2 / -1.0
     - not run
     - not run
     - not read
   * - 39
     - +4.3 / -1.3
     - met / -3.5 (51 hold ends)
     - 2
     - 14.1 / 12.1 / 13.2
   * - 40
     - -14.2 / -2.7
     - not run
     - not run
     - not read
   * - 41
     - -15.6 / +2.0
     - not run
     - not run
     - not read

The port-register figures come from ``make port-arrivals``, which times the final database
with the flow's SPEF one corner a session against the mean over every register clock pin, as
sign-off does. Sign-off's own clocks check has not read run 39 to the end. The sign-off
figures come from ``signoff run signoff/gather_unit.toml --only slack,electrical`` with
an ``--out`` of their own.

.. code-block:: text

   run 39, signoff --only slack,clocks,electrical,equiv,levels
   PASS  equiv        6 of 6 items passed, 52 s
   OPEN  electrical   25 of 28 items passed, 596 s
         fail slew/func/SS: 2 pins over; worst g_clamps[0].u_clamps.u_scan_out.g_bit[0].u_clamp/A 0.2009 ns (at most 0.2)
   OPEN  slack        60 of 63 items passed, 598 s
         fail hold/func/FF: -0.003459 ns (at least 0), mem0_rsp_data[6] to u_memory_port0.slice_rsp_data[6]$_DFF_P_/D; 51 of 31325 endpoints miss

The slice in run 39 reads +18.0 ps of setup and +7.1 ps of hold after its ECO. Its full
sign-off passed 25 checks. It failed electrical on ``scan_out[5]`` and ``scan_out[6]``, which
meet logic with no port buffer because those chains end on flops beside their pins, and its
drc and lvs checks found no GDS, because another build was rewriting it at the time.

What is open
------------

Hold at FF on the strips' response beats is a few ps short. The input budget's minimum delay is
0 ps and the 5% OCV on the reference and the capture clock costs about 20 ps there, which the
ECO's trials do not quite cover. Run 40, with a buffer on every scan output, placed the top at
-118.4 ps (paths of about 20 stages between the band's power sequencer and the strips) where
run 39 read +14.3 ps, and its ECO ends at -14.2 ps on memN_req_ready into the skid buffers.
A clean build does not reproduce run 39's top, and the cause is not found yet. The top's IR drop, gate-level simulation and levels checks have not run on
these layouts, and a reworked power grid (VDD 2.09%, VSS 1.62%, VDD_SW 1.57% with the slices'
current) was measured on a top that did not pass global routing, so it is not in the flow.
