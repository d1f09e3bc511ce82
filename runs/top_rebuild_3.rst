=====================================================================
Top with the corrected tile abstract, and its timing ECO (top-final-4)
=====================================================================

The second build of the top from synthesis (commit 4aecdec: the tile abstract blocks M5 in its pin
band, and NAND5xp2 and NOR5xp2 are left out of the top) had reached its global route (top-grt-9)
when the last session stopped. Its stamps survived in the build cache, so ``make top-route
TOP_THREADS=12`` resumed at the detailed route. The routed database was then finished twice: once
without the timing ECO (``make top-final TOP_ECO=0``, top-final-4) for a sign-off run, and once
through the ECO stage (``make top-eco``, then ``make top-final``).

Detailed route (top-route-6)
============================

Eight passes to 0 markers, 1 h 33 min on 12 threads, 31.6 GB at most (the route log's last line):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - top-route-6 (4aecdec)
     - 27,073
     - 4,849
     - 3,590
     - 224
     - 8
     - 1
     - 1
     - 0
   * - top-route-5 (de7877b)
     - 28,906
     - 5,050
     - 4,009
     - 173
     - 29
     - 9
     - 9
     - 0

Sign-off without the ECO (signoff-top-6)
========================================

``signoff run signoff/dmu_top.toml -j 3 --out build/signoff/signoff-top-6`` on top-final-4, at
commit 3f1ceaa, ran 1 h 50 min beside the ECO. Its verdict line::

    SIGNOFF FAIL dmu_top (not signed off): 25 passed; failed: lvs, record; open: slack, clocks, electrical

- lvs: ``nothing fails under the pending row dmu_top:lvs:shorts: remove the row``. The short of
  top-final-3 (tile 2's push_word[1] to push_word[7]) is gone with the corrected abstract, and the
  row is removed.
- record: cell area and setup differ from runs/signoff.csv, which was not recorded from this run.
- slack: setup -51.2 ps at SS (pc2_data[62] into port[2].port_in.head[62], 84 endpoints, 0.89 ns
  in all), output setup -30.2 ps (sw0_data[28]), hold -10.1 ps at FF (trace_in[71] into
  trace_pipe.first[71], 91 endpoints).
- electrical: 171 pins over 0.32 ns at SS, the worst rsp_xbar.link[0].in_word[36] at 0.444 ns.
- clocks: slew 177.3 ps at TT at tile_reset[4].stage (22 pins over 60 ps). The port-register
  skew passes.
- drc passes on 360 of the 1,800 windows (``--seed draws others``); routing, gatesim (24 of 24),
  ir, bench, coverage and mutants pass.

The trace inputs
================

A probe session (flow/common/eco.tcl's loading, on top-route-6's database with the ECO's own
extraction) read the trace input paths. The budget is 500 ps in and 0 out, from the register
nearest the mean clock arrival. The worst setup and hold paths run into the same registers::

    setup, SS: trace_in[289] -> hold34420 (HB4xp67, 126.2 ps) -> 3 buffers -> trace_pipe.first[289]
      reference register's clock 855.2 ps (late), trace_pipe.first's 723.8 ps (early)   -11.7 ps
    hold, FF:  trace_in[71] -> hold34047 (HB4xp67, 45.2 ps) -> 2 buffers -> trace_pipe.first[71]
      reference register's clock 454.1 ps (early), trace_pipe.first's 518.9 ps (late)    -8.5 ps

With the 5% derates taken out, trace_pipe.first is clocked 52.6 ps before the reference register
at SS and 16.2 ps after it at FF. Its branch runs to the die's west and east edges and its delay
is mostly wire, which changes less between the corners than the cells of the rest of the tree do.
On top of that the derates act on the whole latency of both registers (about 800 ps at SS), since
no common path is credited against a port budget. The window left for the data path is a few
picoseconds at most: the hold buffer that holds FF also costs 2.8 times its delay at SS. A repair
of delay cells alone does not close both; the trace registers' clock has to follow the rest of the
tree across the corners (repeaters in place of the long wires), which needs a new clock tree.

The timing ECO (top-eco-12, top-final-5)
========================================

The ECO stage's clock step now also balances the tiles against the top's registers on the
extracted wires (19e8a27). A probe of the step on top-final-3's database put the tiles 33.2 ps
late at SS through the tile's view (pins at 529 to 533 ps, 514 ps at tiles 3 and 7, plus 267.7 ps
inside) and, with 2 BUFx4 before the top's registers, 14.6 ps early. On top-route-6 the ECO's log
reads::

    worst slack max -50.4 / min -8.5 / tns max -905.8 (route stage, extracted)
    clock eco: 9032 port registers, 0 more than 40.4 ps early
    clock eco: 0 delay chains, 9 leaf buffers moved
    clock eco: tile registers 819.6 ps, top registers 806.0 ps at SS (+13.7 ps), 1 delay buffers before the top's registers
    clock eco: after the clock repairs, tile registers 819.6 ps, top registers 829.3 ps at SS (-9.7 ps)
    repair_design: 105 buffers in 105 nets; setup repair: 91 instances resized, -70.1 ps left at tile[4].tile/scan_in[0]
    straightened: 5 cells on that path; setup repair again: +0.3 ps on its estimates
    hold repair: 146 endpoints, 11 hold buffers, -17.5 ps left at trace_pipe.first[10] (RSZ-0064)
    eco: 390 nets to route again

Its first run (top-eco-11) was killed by the kernel for memory in the first pass of the full
reroute, with signoff-top-6 running beside it; top-eco-12 ran alone apart from the end of that
sign-off run and a CI run. The reroute took 8 passes to 0 markers (27,307, 5,113, 3,879, 206, 28,
1, 1, 0), and the ECO stage 1 h 45 min in all. The final report of top-final-5 reads setup -62.46 ps
(scan_in[0] into tile 0's scan_in), TNS -1.01 ns, 96 slew pins, against -51.97 ps, -1.01 ns and
171 pins on top-final-4.

Sign-off of the ECO's top (signoff-top-7)
=========================================

``signoff run signoff/dmu_top.toml -j 11 --out build/signoff/signoff-top-7`` on top-final-5, with
the lvs row removed from signoff/pending, ran 33 min. Its verdict line::

    SIGNOFF FAIL dmu_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

record failed only on cell area (7,554.9 um2 against 7,711.4 recorded) and setup slack (-58.2 ps
against -77.7 ps); both were recorded from a run of those checks (record-top-7). IR reads 0.880%,
the port-register skew 37.4 ps, and the drc note 381,351 markers in 18 rules that stock blocks
break too.


.. list-table::
   :header-rows: 1

   * - Item
     - signoff-top-7 (top-final-5, ECO)
     - signoff-top-6 (top-final-4, no ECO)
   * - setup at SS
     - -58.2 ps, 58 endpoints, 0.71 ns (scan_in[0] to tile[0].tile/scan_in[0])
     - -51.2 ps, 84 endpoints, 0.89 ns (pc2_data[62] to port[2].port_in.head[62])
   * - output setup at SS
     - -7.1 ps, 2 endpoints (sw0_data[6])
     - -30.2 ps, 3 endpoints (sw0_data[28])
   * - hold
     - -21.4 ps at FF (136 endpoints, 1.04 ns), -8.5 ps at TT (13), trace inputs
     - -10.1 ps at FF (91 endpoints), trace inputs
   * - slew pins over 0.32 ns at SS
     - 96 (worst 0.500 ns, rsp_xbar.link[0].in_word[51])
     - 171 (worst 0.444 ns)
   * - clock slew at TT
     - 252.7 ps, 4 pins (tile_reset[4].stage)
     - 177.3 ps, 22 pins (tile_reset[4].stage)
   * - port-register skew
     - passes
     - passes
   * - lvs
     - passes (7 of 7)
     - clean; failed only on the stale pending row
   * - routing, drc, ir, gatesim
     - pass
     - pass

The ECO repairs on the extracted wires and then routes the whole top again, since routing only
the touched nets stopped with DRT-1231 (runs/top_eco_1.rst). The new route gives every net new
wires, so the repair's result does not carry over: the slew nets it fixed come back elsewhere
(96 against 171), the worst setup path is a new one (tile 0's scan input; the repair had
straightened tile 4's), and hold at the trace inputs is worse because the setup repair
made their paths faster inside a window that has no room (see The trace inputs).

Own checks on top-final-5
=========================

- flat-timing-5 (``make flat-timing FLAT_THREADS=2``, with the tile of tile-route-8) fails in all
  four sessions: setup -25.7 ps at slow/func (flat-timing-4: -66.0 ps), hold -11.1 ps at slow and
  -29.1 ps at fast. The tiles' balance is -6.7, 2.2, 10.6, -1.2, -6.6, 2.1, 42.6 and -1.2 ps for
  tiles 0 to 7 (flat-timing-4: 32 to 52 ps). Skew fails on tile 4 (-128.5 ps) and tile 7
  (-64.6 ps), from tile_reset[N].stage, whose clock pin sees the 252.7 ps of slew above, and on
  tile 6 (67.0 ps). Tile 6's H-tree leaf, tile_clock_1_0_0, was moved by the ECO's slew step from
  the middle of the spine onto tile 2's pin (53.9 ps there), which the median of its two sinks
  gives; the step now leaves the H-tree's buffers in place (flow/dmu_top/clock_eco.tcl), not yet
  run. The shift sessions clock every register (scripts/flat_liberty.py).
- count-cells on 6_final.v: 47,524 cells (RVT 17,898, LVT 23,350, SLVT 6,276 = 13.2%), 0
  unapproved, PASS.
- routed-checks: tile utilization 53.09%, channels 11.016 um, outline 592.056 x 292.140 um
  (2.027:1), PASS.
- scan-shift-top-full: PASS, 36 chains, 2,953 stages at most, 145 s.
- xcheck-top-netlist: PASS on the final netlists of top-final-5 and tile-route-8.
