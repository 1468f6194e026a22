Flat timing of the top and its slices
=====================================

Run 75
------

``make flat-timing`` on run 75's final netlists, with each level's sign-off parasitics for its
corner (the top's from its full sign-off on run 75 and the slice's from its full sign-off on run
74's slice files, which run 75 keeps), passes in every mode and corner. The own columns are the
top's last stage summary, which times both corners in one session and so reads the memory
inputs' hold against another reference than sign-off (-3.7 ps, where sign-off reads +2.9 ps).

.. code-block:: text

   mode        corner  setup_wns  setup_tns  hold_wns  hold_tns  crossing_setup  crossing_hold  own_setup  own_hold
   func        slow         5.56       0.00     20.60      0.00            25.8           86.1        6.0      21.2
   func        fast        91.00       0.00      2.20      0.00           261.5           34.1       85.1      -3.7
   slices_off  slow         5.79       0.00     20.60      0.00            73.3          145.5          -         -
   slices_off  fast        91.69       0.00      2.89      0.00           277.5           52.9          -         -
   shift       slow       326.36       0.00     20.60      0.00          2447.4           86.1          -         -
   shift       fast       530.82       0.00      2.20      0.00          2647.5           34.1          -         -
   PASS flat timing

The worst setup ends are port 3's request registers from ``mem3_req_ready`` and the worst hold
ends port 2's from ``mem2_req_ready``. ``ahb_hrdata[27]`` reads +46.7 ps: the reference nearest
the unit's mean is now a top register on the AHB read register's branch, with 23.7 ps of credit
(record Top port budgets without clock path credit). With the flow's own final SPEF the check
reads +0.85 ps of setup and +1.62 ps of hold.

Run 74
------

``make flat-timing`` on run 74's final netlists, with each level's sign-off parasitics for its
corner (the top's from its full sign-off run on run 74, before it was stopped, and the slice's
from its full sign-off on the same slice files), passes in every mode and corner. The own
columns are the top's last stage summary.

.. code-block:: text

   mode        corner  setup_wns  setup_tns  hold_wns  hold_tns  crossing_setup  crossing_hold  own_setup  own_hold
   func        slow         2.87       0.00     20.57      0.00            34.0           85.6        1.6      21.2
   func        fast        93.09       0.00      2.49      0.00           258.1           34.0       91.5       0.9
   slices_off  slow         3.53       0.00     20.57      0.00            71.6          147.3          -         -
   slices_off  fast        94.01       0.00      3.42      0.00           282.9           54.4          -         -
   shift       slow       325.89       0.00     20.57      0.00          2441.7           85.7          -         -
   shift       fast       530.63       0.00      2.49      0.00          2644.1           34.0          -         -
   PASS flat timing

The top's ECO now times every port budget also from the unit's mean clock arrival with no
clock path credit (record Top port budgets without clock path credit). ``ahb_hrdata[27]``,
which missed by 4.40 ps on run 73, has +24.3 ps, and the worst ends are port 3's request
registers from ``mem3_req_ready``. With the flow's own final SPEF the check reads +4.22 ps of
setup and +3.05 ps of hold. The top's sign-off then failed on the same ready paths (-4.2 ps),
which run 75 mends.

Run 73
------

``make flat-timing`` on run 73's final netlists fails at SS in ``func`` by 4.40 ps on one end,
the output ``ahb_hrdata[27]``, and passes in every other mode and corner. From run 73 on the
check reads each level's parasitics as its sign-off extracted them for the corner (here the
top's from ``signoff run --only slack,electrical`` on run 73 and the slice's from its full
sign-off on the same slice files). The own columns are the top's last stage summary.

.. code-block:: text

   mode        corner  setup_wns  setup_tns  hold_wns  hold_tns  crossing_setup  crossing_hold  own_setup  own_hold
   func        slow        -4.40      -4.40     20.58      0.00            31.5           87.3        2.3      21.1
   func        fast        93.63       0.00      4.09      0.00           258.6           31.6       91.0       1.0
   slices_off  slow         4.55       0.00     20.58      0.00            64.1          107.4          -         -
   slices_off  fast        94.19       0.00      4.65      0.00           280.6           32.1          -         -
   shift       slow       327.45       0.00     20.58      0.00          2453.3           87.3          -         -
   shift       fast       531.28       0.00      4.09      0.00          2644.6           31.6          -         -
   FAIL negative slack: func slow

The end is the AHB read register through the read multiplexer. The top's own view counts its
budget from a top register whose clock path shares most of the read register's, and credits
the common path back. In flat timing the reference register nearest the unit's mean is a
slice register, and the credit falls to 6.8 ps (run record Top TMS reset mend and its layout).

The same netlists read with the flow's own final SPEF of both levels, as the check read them up
to run 69, give -7.74 ps in ``func`` and -8.16 ps in ``slices_off`` on the same end. On run 71
the flow's SPEF gave -1.89 ps on ``ahb_hrdata[14]`` and -1.34 ps on port 2's ready paths, where
sign-off's parasitics gave a pass on that output and -0.36 ps on the ready paths, which sign-off
itself read 6.4 ps short. The flow's extraction of the top's clock tree differs from sign-off's,
so the check now reads sign-off's.

Run 69
------

``make flat-timing`` on run 69's final netlists and SPEF fails at SS in func by 0.02 ps on one
end, the output ``mem3_req_addr[24]``, and passes in every other mode and corner. The own
column is the top's last stage summary, since the table ran before the top's sign-off.

.. code-block:: text

   mode        corner  setup_wns  setup_tns  hold_wns  hold_tns  crossing_setup  crossing_hold  own_setup  own_hold
   func        slow        -0.02      -0.02     20.80      0.00            12.7           96.6       -5.3      23.6
   func        fast        91.65       0.00      6.72      0.00           262.7           37.1       90.2       7.4
   slices_off  slow         1.09       0.00     20.80      0.00            54.8          120.3          -         -
   slices_off  fast        91.90       0.00      6.72      0.00           293.1           37.4          -         -
   shift       slow       219.94       0.00     20.80      0.00          2443.8           96.7          -         -
   shift       fast       477.55       0.00      6.72      0.00          2648.7           37.1          -         -
   FAIL negative slack: func slow

The check counts the port budgets from the mean clock arrival over every register of the unit,
the slices' included, where sign-off counts from the top's own. On run 65, the same layout
without the ECO's last swaps, it failed by 1.5 ps on ``elem_data[234]`` and by 1.0 and 0.04 ps on
port 3's ``req_addr[29]`` and ``req_addr[9]``. The swaps and the two failed alternatives are in
`Top RTL mends and their layout <top_rtl_mends.rst>`_. On run 67, the same layout as run 69, the
table wrote the miss as -0.0 and passed it; it now writes two decimals and fails on any minus
sign.

Run 61
------

``make signoff`` ran the flat check on run 61's final netlists and SPEF, and it passes in every
mode and corner:

.. code-block:: text

   mode        corner  setup_wns  setup_tns  hold_wns  hold_tns  crossing_setup  crossing_hold  own_setup  own_hold
   func        slow          1.9        0.0      20.8       0.0            42.4           92.4        6.9      26.0
   func        fast         97.9        0.0       5.3       0.0           268.6           41.6       89.5      -0.5
   slices_off  slow          2.8        0.0      20.8       0.0            49.4          119.3          -         -
   slices_off  fast         97.0        0.0       4.4       0.0           287.2           40.6          -         -
   shift       slow        230.4        0.0      20.8       0.0          2447.2           92.5          -         -
   shift       fast        483.1        0.0       5.3       0.0          2654.6           41.6          -         -
   PASS flat timing

The top's own columns come from the flow's final summary, whose hold of -0.5 ps at FF is the
flow's extraction of ``mem3_req_ready``; sign-off reads that path at +3.5 ps, and flat timing
reads the worst hold at FF at +4.4 ps.

Run 55
------

On run 55's final netlists and SPEF the flat check passes in every mode and corner, with
``make flat-timing``:

.. code-block:: text

   mode        corner  setup_wns  setup_tns  hold_wns  hold_tns  crossing_setup  crossing_hold  own_setup  own_hold
   func        slow          2.8        0.0      20.8       0.0            47.3           85.8        6.9      23.1
   func        fast         88.8        0.0       4.9       0.0           271.7           38.3       79.1       0.9
   slices_off  slow          3.3        0.0      20.8       0.0            48.5          118.5          -         -
   slices_off  fast         88.4        0.0       4.6       0.0           288.8           38.0          -         -
   shift       slow        222.5        0.0      20.8       0.0          2449.2           85.9          -         -
   shift       fast        476.0        0.0       4.9       0.0          2657.8           38.3          -         -
   PASS flat timing

The flat check reads the flow's own SPEF of both levels, so the top's clock nets there are the
router's extraction, not sign-off's.

Run 47
------

On run 47's final netlists and SPEF, the flat check fails only on 1.2 ps of setup at SS in
func mode (TNS -9.3 ps), on the top's own paths. Every path through a slice's boundary meets
timing with at least 37.5 ps to spare, and hold at FF reads +6.7 ps, where run 35 read
-11.9 ps.

.. code-block:: text

   mode        corner  setup_wns  setup_tns  hold_wns  hold_tns  crossing_setup  crossing_hold  own_setup  own_hold
   func        slow         -1.2       -9.3      20.8       0.0            47.3           90.9       -0.2      24.7
   func        fast         93.6        0.0       6.7       0.0           280.6           37.5       97.6       5.8
   slices_off  slow          1.8        0.0      20.8       0.0            67.0          120.1          -         -
   slices_off  fast         93.4        0.0       6.7       0.0           291.3           37.9          -         -
   shift       slow        193.6        0.0      20.8       0.0          2444.4           91.0          -         -
   shift       fast        460.4        0.0       6.7       0.0          2666.6           37.5          -         -

Earlier runs
------------

This is the first run of the flat timing check (``make flat-timing``, method in the
constraints document, section Flat timing). Neither level had a final stage yet, so the run
read the last layout of each level instead. The slice was its routed database, whose summary
reads as run 19 (6.5 ps of setup and 2.6 ps of hold), with its wires extracted with the kit's
extraction rules. The top was its clock tree database, whose summary reads as run 16's tree
(10.0 ps of setup and -11.0 ps of hold), with wires estimated from the placement. Each level's
SPEF served both corners, as the kit has one set of extraction rules. The constraints were
those of commit 8299061, which match these netlists.

.. list-table::
   :header-rows: 1

   * - Input
     - Written from
     - sha256 (first 16)
   * - slice netlist
     - ``build/gather_slice/route.odb`` (8aef2d3488968914)
     - bc4962d16c82f436
   * - slice SPEF, extracted
     - the same database
     - 74c00682fa629458
   * - top netlist
     - ``build/gather_unit/cts.odb`` (7e5e827c3b11c655)
     - 9b080c3dd3f19815
   * - top SPEF, estimated
     - the same database, with ``scan_en`` and ``test_mode`` left free
     - 94e27a7a98d4fa9d

The top's estimate leaves out nets that the case analysis holds constant, which would then have
no parasitics in the other modes, so it was written with the two test controls left free. The
run was ``make flat-timing THREADS=4`` with ``FLAT_TOP_NETLIST``, ``FLAT_SLICE_NETLIST``,
``FLAT_TOP_SPEF`` and ``FLAT_SLICE_SPEF`` set to these files, ``FLAT_CONSTRAINTS`` to a copy of
the top's constraints at that commit and ``FLAT_TOP_SUMMARIES`` to the top's clock tree
summary. Each session took 20 to 26 s on 4 threads and 1.86 GB at most, and the six took
2.5 minutes.

Results
-------

Slack is in ps. The crossing columns give the worst path through a slice's boundary. The top's
own figures are from its clock tree summary, which times ``func`` alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Crossing setup
     - Crossing hold
     - Own setup
     - Own hold
   * - ``func``
     - SS
     - 7.5
     - 0.0
     - 11.1
     - 0.0
     - 7.5
     - 11.1
     - 10.0
     - 3.7
   * - ``func``
     - FF
     - 102.4
     - 0.0
     - -0.1
     - -0.1
     - 102.4
     - -0.1
     - 104.5
     - -11.0
   * - ``slices_off``
     - SS
     - 7.7
     - 0.0
     - 11.4
     - 0.0
     - 7.7
     - 11.4
     - not timed
     - not timed
   * - ``slices_off``
     - FF
     - 101.7
     - 0.0
     - 0.1
     - 0.0
     - 101.7
     - 0.1
     - not timed
     - not timed
   * - ``shift``
     - SS
     - 330.4
     - 0.0
     - 11.1
     - 0.0
     - 2,430.7
     - 11.1
     - not timed
     - not timed
   * - ``shift``
     - FF
     - 523.3
     - 0.0
     - -0.1
     - -0.1
     - 2,640.3
     - -0.1
     - not timed
     - not timed

The check failed on the hold misses at FF in ``func`` and ``shift``. Every loaded net carried
parasitics in every session.

The worst setup path in ``func`` at SS is a memory response beat into a slice's line register::

    Startpoint: mem3_rsp_data[144] (input port clocked by clk)
    Endpoint: u_slice3/u_lines.beat_data[144]$_DFF_P_
                               7.5   slack (MET)

The worst hold path, the same in ``func`` and ``shift`` at FF, is the memory request ready into
the slice's request register. The port's input delay counts from the register nearest the mean
clock arrival, 211.4 ps here::

                      211.4  211.4   clock network delay (propagated)
                        0.0  211.4 ^ input external delay
     1    2.5    9.2    2.0  213.5 ^ mem0_req_ready (in)
     1    2.4    5.4    9.2  222.7 ^ input181/Y (BUFx6f_ASAP7_75t_SL)
     4    4.3    6.8    9.2  231.9 ^ u_slice0/input5925/Y (BUFx6f_ASAP7_75t_SL)
    ...
                      247.2  247.2   clock network delay (propagated)
                             -0.1   slack (VIOLATED)

The memory request path of DR-10, from a slice's request flop through its clamp and port buffer
to ``memN_req_*``, had 31.0 ps at SS in ``func`` (``u_slice1`` to ``mem1_req_addr[39]``).

Flat against the top's own timing
---------------------------------

On its own the top read -11.0 ps of hold at FF on ``mem0_req_ready`` into ``u_slice0``, and flat
timing reads -0.1 ps. Of the 10.9 ps, 6.1 ps come from the reference of the input delay. The top
alone takes the mean clock arrival over its own registers (205.3 ps at FF), and flat timing over
the slices' registers too (211.4 ps), which the trunk delivers a little later. The other 4.8 ps
are the pessimism of the slice's hold arc in its fast view against the path inside the slice.
At SS the slack of setup came out 2.5 ps lower flat than alone, and that of hold 7.4 ps higher.

Slices off
----------

In ``slices_off`` the clamps are held, so no path should leave a slice. Flat timing still found
paths out of every slice. The worst runs from the register behind ``u_slice1``'s ``req_ready``
through two buffers and the dispatch logic to a clock gate's enable, with 25.8 ps at SS. In this
top database 14 of the 28 one-bit slice outputs drive a buffer ahead of their clamp, and 498 of
the 560 clamps keep their instance name. The synthesized netlist has all 560, so the layout's
timing repair restructured the others, and the case analysis of ``slices_off`` does not find
them. We have not checked a later top database.

Failure on bad inputs
---------------------

Two runs of the same target on broken inputs failed as they should. With the slice's SPEF cut
to its first 20,000 of 86,785 nets, the ``func`` session at SS stopped on its annotation check
and the table marked it not run::

    Error: flat_timing.tcl, 123 flat timing: 261896 loaded drivers lack parasitics in func slow,
    the first unannotated u_slice0/_081820_/Y
    FAIL not run: func slow

With the slice's SPEF missing, every session stopped on its first check and all six rows read
not run. Both runs exited with an error.

SLVT share
----------

``make slvt-check`` counted the same two netlists, without taps and fill, and passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Share
   * - top
     - 50,125
     - 5,678
     - 11.3%
   * - slice
     - 82,664
     - 6,446
     - 7.8%
   * - unit (the top and four slices)
     - 380,781
     - 31,462
     - 8.3%

On a copy of the slice's netlist with its AND, OR, inverter, buffer and AO/OA cells turned to
SLVT the check read 62.3% for the slice and 55.6% for the unit and failed, and with a netlist
missing it failed at once.

OpenSTA
-------

The script also runs in OpenSTA, where one session took 406 s and 4.9 GB, and failed its
annotation check with 3,389 drivers partly annotated. The scan-enable tree's buffers share
their names with the nets they drive (``scan_en_tree_0_372``), and OpenSTA reads a SPEF node of
such a net as a pin of the instance. The make target therefore runs the script in the router's
timer.

Not run
-------

The final stage of either level, the top's routing and the top's sign-off report did not exist,
so the figures rest on an estimate of the top's wires and are estimates. The top's own figures
cover ``func`` only. Nothing was timed at the typical corner.

Run 35 on the final netlists
----------------------------

The check ran again on run 35 (commit 1e5441c), with each level's ``final.v`` and its
extracted ``final.spef``, by ``make flat-timing THREADS=4``. The top's own figures are those of
its final stage, which times both corners in one session. Each session took 11 to 14 s and at
most 1.96 GB.

.. code-block:: text

   mode        corner  setup_wns  setup_tns  hold_wns  hold_tns  crossing_setup  crossing_hold  own_setup  own_hold
   func        slow        -15.1    -1225.1      -5.0     -81.8           -15.1           -3.6      -22.6       7.2
   func        fast         83.7        0.0     -11.9   -1020.5            83.7          -11.9       79.1      -5.7
   slices_off  slow         -5.6     -137.6      -5.6    -120.8            -5.2           -4.2          -         -
   slices_off  fast         87.3        0.0     -11.9   -1026.1            89.1          -11.9          -         -
   shift       slow        337.5        0.0      -5.0     -81.8          2473.1           -3.6          -         -
   shift       fast        510.3        0.0     -11.9   -1020.5          2649.6          -11.9          -         -

The check fails. The worst setup paths are the request outputs of slices 0 and 1 to their
memory ports (``mem1_req_addr``), and the worst hold paths the memory ready inputs into the
slices' request registers, both across a slice's boundary. Sign-off on the slices' views reads
the ready inputs as the worst ends too (record Scan enable, test_mode and the ECO stage), and
flat hold at FF reads 11.9 ps short against its 14.1 ps, so the views no longer hide hold as
the earlier ones did. Nothing was timed at the typical corner.
