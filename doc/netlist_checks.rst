Netlist checks
==============

The unit's final netlists are the top's, with its clamps, power sequencer, memory-port strips
and scan chains, and the slice's, which the top instantiates four times. Four short checks of
our own run on them together with the SRAM models, because the sign-off command makes none of
them. They cover the scan chains, unknown outputs after reset, the testbench's power, memory
test and memory-port runs with the slices' outputs forced unknown while the slices are off,
and the clamp structure. The simulations run in four states from an unknown start, with the
kit's cell models and without delays. The kit has models of its RVT cells only, so the LVT and
SLVT cells are simulated with the RVT models under their own names, since their functions are
the same.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Passes when
   * - Scan shift
     - ``make scan-check``
     - every one of the 36 chains has the length and inversion traced in the netlists, a
       random pattern arrives intact at every ``scan_out``, ``pwr_req`` stays 1 and every
       clamp stays open for the whole shift
   * - Outputs after reset
     - ``make xcheck``
     - no control output is unknown from the third clock edge of ``rst_n`` on
   * - Slices off, power cycles and memory test
     - ``make netlist-sim``
     - the testbench's runs ``power``, ``bist`` and ``ports`` pass on the netlists, no top
       output becomes unknown while every slice output is forced unknown with the slices off
       or in the power-up after it, and at least one drain of ``ports`` begins with a request
       in a strip's spare stage
   * - Clamp structure
     - ``make clamp-check``
     - every slice output drives only clamp inputs, each clamp's other input is its slice's
       enable from the power sequencer, and every clamp is on VDD

``make netlist-checks`` runs all four, and ``make signoff`` runs it after the sign-off
command at both levels. By default the checks read the final netlists and the top's final
DEF, and a missing file fails the check that needs it, as does a simulation that crashes,
prints no verdict or runs past 900 s (``NETLIST_TIMEOUT``). Before the final stage exists,
``make netlist-from-def`` writes netlists from the slice's routed DEF and the top's latest
DEF, and the make variables ``TOP_NETLIST``, ``SLICE_NETLIST``, ``TOP_NETLIST_DEF`` and
``SLICE_VIEW_LEF`` point the checks at them. The whole set takes about two minutes on 4
threads. ``make netlist-bad-inputs`` runs each check on a bad input (section Bad inputs).

Scan shift
----------

The chains are first traced pin to pin through both netlists, from each ``scan_in`` through
buffers, inverters, scan flops, the slice's own chains and the clamp behind a slice's
``scan_out``, to the ``scan_out`` of the same index. The trace fails on a chain that ends,
forks or loops, on a chain that does not pass the slice and slice chain that the interface
specification, section Scan, gives it, and on a scan flop that is on no chain. It gives each
chain's length and whether it inverts. A kit scan flop stores its input inverted on QN, so a
chain inverts when its flop count plus the inverters on it is odd, and the simulation takes
its expected polarity from this trace.

The simulation follows the integration notes, section Scan test. ``rst_n`` stays high and
``test_mode`` rises first. A model of the power controller raises ``pwr_ack`` 20 cycles after
``pwr_req``, and every slice output is forced unknown while the supply is not on, so a chain
through an unpowered slice cannot carry the pattern. Shifting at 5 ns starts only after
``pwr_ack`` is 1, and a missing acknowledge fails the check without a shift. A random pattern
is shifted through every chain for the longest chain's length plus 512 cycles, and each
chain's output must equal its input delayed by the traced length, with the traced
polarity, in every cycle. Where it does not, the first 64 bits are sought as a marker and the
measured length is reported. In every shift cycle ``pwr_req`` must be 1 and the enable pin of
every clamp found by the clamp check must be at its open value, which is the second review's
case SR-1 (design review record).

Outputs after reset
-------------------

The unit starts from unknown with every input known. ``rst_n`` is held low for 20 cycles and
``trst_n`` until the first rising edge of ``tck`` after that. The slices then power up by
themselves, and ``ID`` and ``STATUS`` are read over AHB. From the third clock edge with
``rst_n`` low, ``idx_ready``, ``elem_valid``, every ``memN_req_valid``, ``pwr_req``,
``ahb_hreadyout`` and ``ahb_hresp`` must be known in every cycle, ``tdo`` once ``trst_n`` has
acted, and the slices' scan outputs (``scan_out[35:4]``) while the slices are off. The top's
own scan outputs end on functional flops that no reset clears, so with the slices on their
unknown cycles are only counted.

Slices off
----------

The testbench runs ``power``, ``bist`` and ``ports`` on the netlists inside a harness. While
the testbench's power controller has the supply anywhere but on and ``test_mode`` is 0, the
harness forces every output port of every slice instance unknown. The list of ports is
written from the netlists, so no port is missed. A period starts when the supply leaves on
and ends 32 cycles after the power sequencer has opened every clamp, so it holds the whole
power-up that follows (the supply's rise, the slices' reset, the clamps and the intake). In
each period every top output that was known when the period began must stay known, and every
output other than data that no reset clears (``elem_data``, ``elem_keep``, ``ahb_hrdata`` and
the top's own scan outputs) must be known throughout. The run ``power`` holds two power
cycles in mid-workload, the power-down and power-up sweeps and a scan entry with the slices
off, ``bist`` holds the test of all 28 SRAMs through the test access port and a period with
the slices off, and ``ports`` holds power-downs with requests held at the memory pins and
beats in flight.

The harness changes two things, both for reasons of the testbench, not of the design. With
``test_mode`` at 1 the clamps are open by design (interface specification, section Power), so
the slices' outputs are not forced then and a period ends. The testbench's scan entry was
written for the RTL, which has no chains, and checks traffic while it drives ``scan_en``. The
harness holds the netlist's ``scan_en`` at 0 instead, so the entry checks what it checks on
the RTL, and the shift itself is the scan check's.

Power cycles in mid-workload
----------------------------

The testbench's scoreboard compares every element group with the expected group in the order
of the indices, so an element that is lost, duplicated or out of order fails the run, and a
slot that never fills stops the drain and fails the wait for it. Its power-controller model
answers ``pwr_req`` after a random 2 to 40 cycles each way (2 to 10 in the power-down sweep,
12 to fall in the power-up sweep). The model of the same name among the netlist tests, with
fixed times of 20 and 12 cycles, serves only the scan and reset checks.

A request that the strip has taken is already sent as far as its slice is concerned, so a
request held in the strip's two-entry skid buffer (the output stage at the pins and the spare
stage behind it) when a drain begins must still reach memory and its elements must still
drain. The harness reads the strips' ``spare_valid`` and ``req_valid`` flops and the
sequencer's state in the netlist and counts, as each drain begins, the strips holding a
request. The run ``ports`` holds the memory's ready low before its first power-down, and the
check fails unless one of its drains begins with a spare stage held.

Memory test
-----------

The run ``bist`` starts the March test through the test access port twice, reads
``BIST_STATUS`` and expects ``DONE`` with every ``FAIL`` bit 0, then serves traffic. The
``FAIL`` bits name the SRAMs as the interface specification gives them (section Test access).

Clamp structure
---------------

The top's netlist is read with the pin directions of the kit's and the slice's LEF views.
Every output pin of every slice instance must drive only inputs of an AND2 cell (an OR2 cell
for ``idle``), with no buffer or other cell in between, since any cell on VDD that a slice
output reaches unclamped sees a floating input while the slices are off. The other input of
each clamp is traced back to the flops and ports that drive it, and must come from exactly one
flop of the power sequencer and the ``test_mode`` port. Each slice's clamps take one sequencer
flop, and no flop serves two slices. The top's DEF gives each cell's supply, and every clamp
must be on VDD and every slice on VDD_SW. The same walk writes the list of clamp enables and
slice outputs that the simulations use.

Bad inputs
----------

``make netlist-bad-inputs`` runs each check once on a bad input and passes only when the check
fails and its log names the fault. The netlist and DEF faults are written into copies by
``scripts/netlist_fault.py``, and the simulation faults are planted by the harness only when a
run names them (``+fault=NAME``), so neither the design nor the default runs hold them. Each
run writes its logs under ``netlist_checks/bad/NAME`` in the build folder. ``bad-sram-each``
takes about ten minutes, so ``make netlist-bad-inputs`` leaves it out. It plants each fault
only once the memory test starts, because a stuck bit in a waiter store stops the traffic
that the run ``bist`` serves before its first test.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Check
     - The failure must show
   * - ``bad-clamp-removed``
     - slice 1's ``mem_req_valid`` clamp deleted from the top's netlist, its output net tied
       to the slice pin
     - clamp structure
     - an error on ``u_slice1/mem_req_valid``
   * - ``bad-buffer-before-clamp``
     - a buffer between slice 3's ``mem_req_addr[5]`` and its clamp
     - clamp structure
     - one buffer before a clamp
   * - ``bad-clamp-on-switched-supply``
     - slice 1's ``mem_req_valid`` clamp moved to VDD_SW in a copy of the top's DEF
     - clamp structure
     - that clamp on VDD_SW
   * - ``bad-slice-output-unclamped``
     - the netlist of ``bad-clamp-removed``
     - slices off, run ``power``
     - ``mem1_req_valid`` unknown with the slices off
   * - ``bad-sram-slice``
     - write data bit 0 of slice 2's line buffer beat 0 SRAM held at 0
     - memory test, run ``bist``
     - ``FAIL`` reading bit 21 alone
   * - ``bad-sram-buffer``
     - write data bit 0 of output-buffer bank 1 half 0 held at 0
     - memory test, run ``bist``
     - ``FAIL`` reading bit 2 alone
   * - ``bad-element-dropped``
     - the first release of slice 1 in a drain held at 0 behind its clamp for one cycle
     - power cycles, run ``power``
     - the testbench's failure
   * - ``bad-sram-each``
     - write data bit 0 of each of the 28 SRAMs in turn held at 0, from the moment ``RUN``
       reaches the ``clk`` domain
     - memory test, run ``bist``
     - ``FAIL`` reading that SRAM's bit alone
   * - ``bad-request-dropped``
     - the request in a strip's spare stage, behind a stalled output stage as a drain begins,
       lost at the next edge
     - power cycles, run ``ports``
     - the testbench's failure

Results
-------

The figures come from the checks on the final netlists of run 75 (run record Top port budgets
without clock path credit). The bad inputs were last run on run 41's netlists (run record Netlist checks).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 75
     - Its bad input (run 41)
   * - Scan chains traced
     - pass, 14,613 top flops in 4 chains, 16,181 slice flops in 8
     - not rerun (set 1 of the run record)
   * - Scan shift
     - pass, all 36 chains, 4,166 shift cycles
     - not rerun (set 1 of the run record)
   * - Outputs after reset
     - pass, 465 cycles checked
     - not rerun (set 1 of the run record)
   * - Slices off
     - pass in ``power``, ``bist`` and ``ports``, no top output unknown in 60, 7 and 11 periods
       with the slices off and the power-ups after them
     - fails, ``mem1_req_valid`` unknown from cycle 40
   * - Power cycles in mid-workload
     - pass, no element lost, duplicated or out of order, 61 drains in ``power`` of which 12
       began with a spare stage held (42 requests), and one of the 2 drains in ``ports``
     - fails on a dropped release and on a request lost from a spare stage, since the drain
       never ends
   * - Memory test of 28 SRAMs
     - pass, twice in ``bist``
     - fails, ``FAIL`` reads bit 21 and bit 2, and each SRAM's own bit in turn
   * - Clamp structure
     - pass, 560 slice outputs, 560 clamps on VDD
     - fails on all three faults

Open misses
-----------

No miss is open. A run in which any top output is unknown with the slices off or in the
power-up after it fails.

Limits
------

The simulations have no delays, so they check function and not timing, and the shift through
the clock tree showed no race. A slice that is off is modelled only by its outputs. Its flops
and SRAMs keep their contents across a period with the slices off, so only the power-up after
``rst_n`` starts the slices from unknown. With ``test_mode`` at 1 and the slices still off, the
clamps are open and the memory-request valids and the slices' scan outputs read unknown until
``pwr_ack`` rises, which the scan procedure of the integration notes allows for by waiting for
``pwr_ack``. Capture with ``scan_en`` at 0 is not simulated.
