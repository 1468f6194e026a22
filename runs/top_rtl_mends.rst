Top RTL mends and their layout
==============================

Five faults of the top's RTL were seen at the unit's ports or at the test access port. All
five lie in the top, so the slice's RTL changed only in its checks and its layout stayed run
41's. The top was laid out once more for them, in runs 63 to 66, and run 65 is the layout that
the full sign-off and the netlist checks read.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault, as seen
     - Mend
     - Test (the run that calls it)
   * - Five ``tck`` edges with ``tms`` at 1 left ``RUN`` at 1, so the memory test ran on and
       kept the 28 SRAMs (``BIST_STATUS`` read 0x0000_0001 2,500 cycles later)
     - Test-Logic-Reset clears ``RUN`` whichever way it is reached
     - ``bist_tms_reset`` (bist)
   * - ``rst_n`` 1 to 30 ns before the Capture-DR of ``BIST_STATUS`` read ``DONE`` 1 with
       ``FAIL`` 0 after a failed test, because ``rst_n`` cleared both at one ``clk`` edge while
       ``tck`` still saw the old ``DONE``
     - ``DONE`` and its synchronized copy on ``tck`` form a four-phase handshake, and ``FAIL``
       loads only while both are 0
     - ``bist_reset_before_capture`` (bist), with a planted fault in
       ``tests/bist_fault``
   * - Second beats while the slices were off, in reset or powering up were not counted in
       ``DROP_COUNT``
     - The strip counts every second beat whose report the slice's reset or clamp would stop
     - ``power_drops_while_off`` (power), and exact counts in the slice-reset checks (resets)
   * - With traffic in flight, the assertions in ``slice_dispatch``, ``output_buffer`` and
       ``release_collect`` fired 1 to 48 cycles after ``test_mode`` rose
     - Every assertion of both levels is off from the rise of ``test_mode`` to the reset after
       the scan test
     - ``sequence_scan_in_traffic`` (sequence)
   * - ``memN_req_addr`` unknown from the clamps' opening after ``rst_n`` until the port's first
       request (104 cycles in the four-state run, 31 cycles in the netlist check's window)
     - The strip's output stage loads zero address and tag while its slice offers nothing
     - ``resets_outputs_known`` (resets)

Every test failed on the RTL of commit 17b70ca and passes on the mended RTL (the simulator with
seed 1, and all twelve runs in Verilator as sign-off builds them, 35.6 s in all). The failing
lines are in the commit messages of the tests. The capture check fails only with a failed
memory test, which the bench cannot plant, so its failure was shown with the harness in
``tests/bist_fault`` on the old RTL (``DONE`` 1 with ``FAIL`` 0000000 at 30, 15, 5 and 1 ns). The
four-state check of the outputs after reset also found ``elem_data`` and ``elem_keep``
unknown from power-on until the first element. Their registers take no reset, and the
specification defines them only with ``elem_valid``, so the check holds them to known values
only then, and the integration notes say so. That is a weakness the check leaves, not a pass.

The slice's modules gained a ``test_mode`` input for their checks alone. Synthesis of the
slice gave the same netlist, byte for byte, as before (runs 62 and 63), so its layout was not
redone.

Layout
------

The first layout of the mended top (run 63) missed setup by 24.2 ps and hold by 3.9 ps in the
ECO, against run 62's +3.1 ps and -0.8 ps on the unchanged design. Its register tree had 9
levels where run 62's had 6, and started 40 ps later. Bit 38 of slice 3's release-queue
entries had been placed 250 um from the other 71 registers of each entry, and the tree is
balanced to its longest gated branch.

.. code-block:: text

   run 62  ICG u_release_collect.g_slice[2].g_bank[3].u_queue.g_entry[0]   72 registers over  43 x 46 um
   run 63  ICG u_release_collect.g_slice[3].g_bank[0].u_queue.g_entry[1]   72 registers over 258 x 43 um

Run 64 moves every register more than 60 um from its gate group's median to that median
after timing-driven global placement (``flow/gather_unit/after_global_place.tcl``, 289
registers). The tree went back to 7 levels, but the ECO still read -18.8 ps of setup on
port 3's ready into its request stage and -5.6 ps of hold on port 2's response data. Port 3's
next-state logic stood outside its strip at the die's east edge, 46 um from the ready pin's
buffer and from its registers.

Run 65 changes the strip attach so that gates feeding each other join their strip together
(1,021 more cells joined). Port 3's ready fan-out still stays out, because synthesis shares its
inverted request valid with the strips' busy gate in the band, but the rest of the strips'
logic moved in, and the ECO read -5.1 ps of setup and +2.0 ps of hold against its 4 ps margins
on the memory inputs. Sign-off's slack check read +1.9 ps of setup and +6.9 ps of hold on it.
Run 66 let a gate join on its inputs alone, which brought port 3's ready fan-out into the
strip. Setup rose to +3.9 ps, but hold at FF fell to -11.4 ps, because the fan-out's wires had
supplied the delay that the ready's hold needs and setup leaves no room to add it back. The
top went back to run 65's attach.

.. list-table:: The top's layouts (the ECO's own figures, ps)
   :header-rows: 1

   * - Run
     - Change
     - Tree levels
     - Setup
     - Hold
     - Cells
   * - 62
     - none (commit 17b70ca)
     - 6
     - +3.1
     - -0.8
     - 61,446
   * - 63
     - the mended RTL
     - 9
     - -24.2
     - -3.9
     - 63,831
   * - 64
     - gate groups gathered
     - 7
     - -18.8
     - -5.6
     - 64,526
   * - 65
     - strip attach of clusters
     - 8
     - -5.1
     - +2.0
     - 63,579
   * - 66
     - strip attach by inputs
     - 6
     - +3.9
     - -11.4
     - 63,198

Rebuilding run 65 at the commit that carries the last comment changes gave the same final DEF
byte for byte.

Flat timing on run 65 missed at SS, counted from the unit's mean clock arrival over every
register, the slices' included, where sign-off counts from the top's own registers:

.. code-block:: text

   elem_data[234] (output)                                   695.70  697.20   -1.50 (VIOLATED)
   u_memory_port3.req_addr[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  978.74  979.77   -1.03 (VIOLATED)
   u_memory_port3.req_addr[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)   978.74  978.78   -0.04 (VIOLATED)

The register behind ``elem_data[234]`` was RVT, and every cell on the two request paths was
already SLVT. The ECO's apply round now makes a level's last swaps, each to a cell of the same
outline so that nothing is routed again: that register to SLVT, and the two strip leaves that
clock the two request registers to LVT (run 67). That cleared all three, but the second leaf
also clocks output registers of port 3, and ``mem3_req_addr[24]`` fell from +7.9 ps to -0.02
ps. The flat check's table wrote one decimal and read that as -0.0, a pass, which is how the
miss came to light; the check now writes two decimals and fails on any minus sign. Delaying the
whole strip instead by its first branch buffer at LVT (run 68) shifted it about 9 ps, and six
of port 3's outputs missed by up to 1.5 ps, so the top went back to the two leaves. Run 69 is
that configuration built again at the commit that the sign-off read, with the same ECO figures.

.. list-table:: Flat timing at SS, worst setup (ps)
   :header-rows: 1

   * - Run
     - func
     - slices_off
     - Failing ends
   * - 65
     - -1.5
     - -1.2
     - ``elem_data[234]``, port 3's ``req_addr[29]`` and ``req_addr[9]``
   * - 67
     - -0.02
     - +1.1
     - ``mem3_req_addr[24]``
   * - 68
     - -1.00
     - -1.46
     - six of ``mem3_req_addr``

Sign-off and checks
-------------------

The slice's full sign-off ran on run 65's build and gave SIGNOFF PASS with 29 checks (record
Slice sign-off). The top's full sign-off on run 69 passed every check but its record, whose
figures the new layout moved (record Top sign-off): setup +5.0 ps and hold +5.1 ps, 487.0 mW,
VDD 1.90%, mutants 27 of 30 and 18 of 20. The two moved figures were then recorded in ``runs/signoff.csv``, and the full sign-off on the same build then gave SIGNOFF PASS with 30 checks. The crossing check passed with the
acknowledge's synchronizer and the new reason for the ``FAIL`` bits. On run 69's final netlists
the clamp, scan shift, unknowns-after-reset, slices-off, power-cycle and BIST runs pass, SLVT is
18.7% at the top, and flat timing misses by 0.02 ps as above. A CI trial on a clean clone of
commit d3744d3 (empty HOME, ``bash .ci/run``) passed 13 of 13 in 28 minutes and rebuilt run 69's
final DEF at both levels byte for byte.

What remains
------------

The memory ready's window stays the top's narrowest margin: the ECO's own figures on port 3's
ready sit below its 4 ps margin, and run 66 shows that the same paths turn into hold misses when
their wires shrink. Flat timing misses by 0.02 ps on one output of port 3, which no swap of the
same outline can mend without a miss elsewhere on the same leaf or strip. Two new survivors of
the top's mutant check have no better test yet: 0, and 23, which no test at the ports can see (record Top sign-off). ``elem_data`` and ``elem_keep`` are unknown after power-on until the
first element.
