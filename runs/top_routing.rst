Top routing
===========

The first global route of the top with the strip branches (run 27) ended with 6,924 tracks of
overflow after its extra rounds, and the router warned that 3% of the die asked for more than
detailed routing could fill, up to 307% near (187.0, 233.7) um.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1344284        265236           19.73%             2 /  0 / 2486
   M4             1279875        396211           30.96%             2 /  0 / 1688
   M6              908281        282392           31.09%             2 /  0 / 1999
   M7             3129517        119641            3.82%             0 /  0 /  0

Every miss was horizontal. The slices block M1 to M6, so over them the top has only M7, which
runs north to south, and all traffic from east to west must pass through the band or the
strips. A map of the congestion report in 10 x 5 um bins showed a column over slice 1 (x = 180
to 220 um) and a smaller one over slice 2 (x = 310 to 320 um), reaching from the band down to
y = 85 um. The nets in that column join cells that both lie in the band, for example
``_20798_`` from an OA332 at (180.7, 250.6) to an AND4 at (216.2, 250.8); they had detoured
into the slices' gcells, whose horizontal capacity is 0, because the band itself was full
there. Slices 1 and 2 carry the output-buffer SRAM pairs next to the drain and the intake, so
their columns take the release crossbar (every slice writes every bank), the drain's reads and
the index dispatch, and the SRAMs close M1 to M4 over 33.6 um of the band's height.

A placement density of 0.55 instead of 0.62, tried first, left the band's height unchanged (it
was set by the SRAMs, not by the band's utilization) and the route worse, 15,831 tracks at the
same round, so it was dropped. The band was then made taller: a band utilization of 0.40 in
place of 0.60 gives 55.1 um in place of 46.4 um, all of it above the SRAMs, and the die
grows from 285.1 to 293.8 um.

.. list-table:: Top global route (run 27 and run 28, same netlist)
   :header-rows: 1

   * - Band
     - Die (um)
     - Overflow after first routes
     - Overflow after repair and reroute
     - Setup WNS after repair (ps)
   * - 46.4 um
     - 511.1 x 285.1
     - 6,924 tracks, not converged
     - not reached
     - not reached
   * - 55.1 um
     - 511.1 x 293.8
     - 163 tracks
     - 0
     - -34.8

The route is now clean, but setup after repair is 34.8 ps short of 714 ps, past the gate of
-10.7 ps that sends a route to the detailed router. The misses there are memory-port budgets.
The flow times the slow and fast corners in one session, in which the port budgets' reference
register is the one closest to the mean arrival at both corners. On this tree that register is
clocked about 19 ps after the slow corner's mean, while sign-off, which times each corner in a
session of its own, takes the mean of that corner. The flow therefore sees the memory inputs
about 19 ps tighter than sign-off will and the request outputs about 19 ps looser. Timed at the
slow corner alone on the same database, the worst paths are the request outputs of slices 0
and 1 (mem1_req_addr[0], -22.7 ps) and the slice reset from the power sequencer at the east end
to slice 0 (-41.4 ps, 548 ps of repeaters across the die).

The top's gate was lowered to -50 ps so that its first detailed route, final database and GDS
can be read by sign-off, as a first full pass asks. The causes above are open.
