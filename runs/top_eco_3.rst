==================================================
The first timing ECO on top-route-8, and sign-off
==================================================

The build folder of the session before survived, so ``make top-final TOP_THREADS=12`` with the
variables of ``make signoff``'s TOP_FINAL_VIEWS (tile-route-10's views and database) started from
top-route-8's stamp at 8104c95 (top flow of 007122d) and ran only the first timing ECO and the final
stage (top-eco-15, top-final-8). All times below are from the stage logs.

The first ECO (top-eco-15)
==========================

The repair (flow/common/eco.tcl, 5_4_eco.log) read the routed top on its extracted wires at
setup -105.2 ps and hold -6.0 ps, then:

* clock step (flow/dmu_top/clock_eco.tcl): 8 leaf buffers moved towards far port registers (54.3 to
  66.9 ps of estimated skew); the tiles' registers sat 21.0 ps after the top's at SS, and one
  delay buffer before the top's registers brought them to 1.9 ps before;
* repair_design: 132 slew nets, 116 buffers, 7 resized;
* setup: 74 endpoints to 6 at -8.8 ps (one path straightened: port[4]'s head gate enable);
* hold: the stock repair found 135 endpoints and gave up at -36.3 ps on trace_pipe.first[361]
  (RSZ-0064, 6 buffers in 130 iterations). The first ECO has no delay-cell step of its own, so
  these endpoints went into the route as they were;
* 75 cells moved off a tile before legalizing, 405 nets changed.

The whole repaired top was then routed again: 5 passes with 25,975, 4,830, 3,447, 124 and 0
markers, the ECO stage ending 1 h 41 min after it started (01:52 to 03:33, 12 threads, nothing
else large on the machine; top-eco-14 on the machine before took 2 h 51 min for its reroute). The
final stage took 10 min. Its report (6_report.json, flow SDC) reads setup -39.8 ps (a recovery
check, core_reset.second into tile_reset[4].stage), TNS -0.49 ns, hold -23.9 ps on 48
endpoints, and 131 slew pins over 320 ps (worst _36467_/B2, 468 ps).

signoff-top-10
==============

``signoff run signoff/dmu_top.toml -j 6`` on top-final-8, run from a second checkout of 8104c95
whose build folder held a copy of top-final-8's files, so that the second ECO could run in the
main build folder beside it (68 min, the mutants check the longest at 48 min)::

    SIGNOFF FAIL dmu_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-top-10 (top-final-8, first ECO)
     - signoff-top-9 (top-final-7, no ECO)
   * - setup at SS
     - -41.3 ps, lrx1_req_data[36] into port[5].port_in.skid[36]; 38 endpoints, 0.50 ns
     - -26.2 ps, 59 endpoints, 0.48 ns
   * - output setup at SS
     - -16.2 ps, ltx1_req_data[25] from merge[1].link_merge.out_data[25]; 2 endpoints
     - -105.7 ps, sw0_slot[3]; 8 endpoints
   * - hold
     - -22.7 ps at FF (trace_in[22] into trace_pipe.first[22], 42 endpoints, 0.36 ns), -7.8 ps at TT (7), -9.9 ps at SS (lrx1_req_data[54], 2)
     - -6.4 ps at SS, -4.5 ps at FF (pc3_data[1])
   * - slew over 0.32 ns
     - 131 pins at SS, 82 at TT, 73 at FF; worst _36467_/B2 0.468 ns
     - 209 at SS, 93 at TT, 101 at FF
   * - clock slew at TT
     - 135.2 ps at tile_reset[0].stage, 4 pins
     - 94.8 ps at tile_reset[0].stage, 1 pin
   * - record
     - fails on wire length only: 1.5446e6 um against the recorded 1.5808e6 (tolerance 3.16e4)
     - fails on setup and wire length

The checks that pass include lvs, routing (0 markers), drc (its 360 windows), gatesim (24 of 24),
ir, exceptions, constrained, sdc, mutants and levels. The ECO's repair carried over where the
route kept its shape: output setup from -105.7 to -16.2 ps and slew pins from 209 to 131. Hold
went the other way: the trace-input class that the global-route stage's delay cells had closed
came back (-22.7 ps at FF on 42 trace endpoints), because the ECO's clock step delayed the top's
registers by one buffer and its stock hold repair then gave up on the same endpoints. The figures
were not recorded (``--record``), since hold is worse than the recorded -16.9 ps.

The cause of the hold class is in the flow, so the first ECO now runs the delay-cell step of the
global-route stage and of the second ECO after its stock hold repair (flow/common/eco.tcl,
``dmu_hold_cells`` with a 10 ps setup margin). That change has not run yet: it enters with the
next top build.

Own checks on top-final-8
=========================

Run on the same copy (the project's make targets, one after the other beside the sign-off
run): scan-shift-top-full passes (36 chains, 2,953 stages at most, 153 s), xcheck-top-netlist,
scan-in-proof (36 ports) and routed-checks pass, and count-cells reads 47,591 cells (RVT 17,403,
LVT 23,496, SLVT 6,692 = 14.1%), 0 unapproved.

flat-timing-8 fails. The ECO's clock step did balance the levels: the tiles' registers now sit
between 14.1 ps before and 20.5 ps after the top's, against about 40 ps after in flat-timing-7.
What is left are two single registers:

* tile_reset[0].stage, with 208 register pairs into tile 0 over the 50 ps limit by up to 118.7 ps
  at slow/func: the same reset stage that sign-off's clock slew names (135.2 ps at TT). The tree
  stage's chain rule did not pick it (52 ps or less on the placement estimate);
* req_lanes.source[3].lane[42], the register that the tree stage did give a clock chain, now
  70.2 to 89.5 ps over against its lane register in every tile.

Setup reads -47.7 ps and hold -5.0 ps at slow/func, hold -22.6 ps at fast/func (the trace
inputs).

The second ECO on top-final-8's route (top-eco-post-1)
======================================================

``make top-final TOP_ECO_POST=1 TOP_THREADS=6`` in the main build folder, started at 8104c95 beside
signoff-top-10 (which read a copy of top-final-8's files from a second checkout). The stage
(flow/common/eco_post.tcl) read the routed top on its own extraction at setup -40.6 ps, hold
-22.4 ps and TNS -0.51 ns, close to sign-off's -41.3 ps, -22.7 ps and -0.50 ns. Its repair:
252 slew nets (245 buffers), setup 67 endpoints (75 resized, 69 of them threshold-voltage swaps;
RSZ-0062), stock hold repair 87 endpoints with 7 buffers (RSZ-0064), then the delay-cell step at
50 endpoints with 73 cells and none left. After it, on estimates for the changed nets: setup
-27.0 ps, hold -5.5 ps, TNS -85.0 ps. It marked 4,543 nets to route again, 3,767 of them only
for standing beside a changed cell.

Its route (flow/common/eco_post_route.tcl, the first to run to its end on the top) keeps the
wires of every other net. It was not faster than a whole reroute: the first pass took 59 min
on 6 threads and ended with 29,889 markers (more than the whole route's first pass, 25,975 on 12
threads); in all 8 passes with 29,889, 1,636, 1,162, 32, 2, 1, 1 and 0 markers, 2 h 58 min
(03:51 to 06:49), in its first attempt (no DRT-1231 stop). The whole second ECO took 3 h 04 min
on 6 threads beside other runs; a whole reroute of the first ECO took 1 h 28 min on 12 threads
alone. So the route of the second ECO keeps its promise of leaving untouched nets alone, but
not of a short route: 4,543 marked nets in a full die give the router as much work as all of
them. The result is top-final-9.

top-final-9's final report (6_report.json, flow SDC) reads setup -52.0 ps (the recovery check
core_reset.second into tile_reset[4].stage, as in top-final-8), TNS -0.37 ns on 21 endpoints,
hold -10.0 ps on 15 endpoints, and 47 slew pins over 320 ps (worst _37651_/A, 590 ps), against
top-final-8's -39.8 ps, -0.49 ns, -23.9 ps on 48 endpoints and 131 slew pins.


signoff-top-11
==============

``signoff run signoff/dmu_top.toml -j 14`` on top-final-9, from a third checkout of 8104c95 with a
copy of top-final-9's files (33 min)::

    SIGNOFF FAIL dmu_top (not signed off): 26 passed; failed: clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

clocks fails only on its pending row, which no longer names a miss (every clock item passes,
the clock slew at tile_reset[0].stage among them, after the second ECO's clock chains); the row
is removed. electrical fails on one capacitance pin that no pending row names; a row now does.
record fails on the wire length alone (1.5473e6 um against 1.5808e6). lvs, routing, drc (360
windows), gatesim, ir, exceptions and mutants pass. The figures were not recorded: setup and
output setup are worse than top-final-8's, and the record keeps the earlier figures until one
database is better on every class.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-top-11 (top-final-9, both ECOs)
     - signoff-top-10 (top-final-8, first ECO)
   * - setup at SS
     - -55.0 ps, pc2_data[48] into port[2].port_in.head[48]; 25 endpoints, 0.32 ns
     - -41.3 ps, 38 endpoints, 0.50 ns
   * - output setup at SS
     - -32.2 ps, ltx1_req_data[27]; 4 endpoints
     - -16.2 ps, 2 endpoints
   * - hold
     - -8.2 ps at SS (lrx1_rsp_data[68], 4 endpoints), -6.8 ps at TT, -7.3 ps at FF (lrx1_req_data[38] into port[5].port_in.filled[38], 4 endpoints)
     - -22.7 ps at FF on 42 trace inputs
   * - slew over 0.32 ns
     - 47 pins at SS, 30 at TT, 28 at FF; worst _37651_/A 0.590 ns
     - 131 at SS, 82 at TT, 73 at FF
   * - capacitance
     - 1 pin over: _43887_/Y 23.19 fF at SS (limit 23.04 fF), a new miss with no pending row, so electrical fails
     - none

Own checks on top-final-9, from the same copy beside the sign-off run: count-cells reads 47,955
cells (14.2% SLVT, 0 unapproved); xcheck-top-netlist, routed-checks and scan-in-proof pass;
scan-shift-top-full was not run on it. flat-timing-9 fails in all four sessions (fast/shift on hold and tile 0's
pairs): setup -79.1 ps at slow/func, hold +12.5 ps at slow
and -16.8 ps at fast/func, the levels within 18 ps of each other, and register pairs over 50 ps
at tile_reset[0].stage (159.2 ps over, into tile 0), tile_reset[4].stage (tile 4) and
request-lane registers such as req_lanes.source[3].lane[43] into every tile's lane register
(67.9 to 87.1 ps over).

