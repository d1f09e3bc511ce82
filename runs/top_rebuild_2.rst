==========================================================
Top rebuilt with the link reply change (top-final-3)
==========================================================

The machine's build folder started empty, so both levels were built again from the committed
files. The tile came first (tile-route-8, ``make tile-final tile-abstract THREADS=8``). Its
detailed route gave the same markers in each of its seven passes as tile-route-7, and
signoff-tile-8 reads SIGNOFF PASS with the figures of signoff-tile-7.

The top was built from synthesis at commit de7877b, which changes the link reply port register
(runs/rtl_changes_2.rst), with ``make top-route TOP_THREADS=12`` and the routed tile's Liberty,
clock and database, then ``make top-final TOP_ECO=0``. The timing ECO stage was not run on it.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - This rebuild
     - Before (top-final-2 and its stages)
   * - placement (top-place-9)
     - setup +0.2 ps after the stage's repair; 8 registers moved from the channels into the spine
     - top-place-8: -10.0 ps; 17 registers moved
   * - clock tree (top-cts-5)
     - top registers 835.0 ps, tile registers 831.5 ps at SS after 3 delay buffers; 20 of 81
       gates delayed by the gate balance (top registers 841.8 ps); setup -15.2 ps (16 endpoints,
       port 4's head gate enable), hold -29.6 ps after the stage's repairs
     - top-cts-4: 27 of 81 gates delayed; top registers 848.1 ps
   * - global route (top-grt-8)
     - no overflow (M2 42.8%, M4 32.6%, the rest under 27%); 292 cells moved off the tiles;
       setup -28.3 ps, TNS -0.54 ns; hold -42.7 ps (trace_pipe.first); 4 slew pins
     - top-grt-7: setup -94.5 ps, TNS -2.19 ns, hold -31.5 ps
   * - detailed route (top-route-5)
     - 8 passes to 0 markers: 28,906, 5,050, 4,009, 173, 29, 9, 9, 0; 1 h 35 min on 12
       threads, 31.5 GB at most
     - top-route-4: bounded at 6 passes, 5 markers left
   * - final report, flow extraction (top-final-3)
     - setup -63.91 ps, TNS -2.32 ns; hold -14.58 ps (trace_in[358])
     - top-final-2: setup -83.5 ps, TNS -8.6 ns

The link 0 reply gate enable that failed top-final-2 by 77.7 ps is gone. The worst setup path
of top-final-3 runs inside the reply crossbar, from rsp_xbar.tile[1].buffer.head_route[3]
through the slot-write arbitration to rsp_xbar.destination[3].slot_word_mux.word[1]. A NOR5xp2
on it drives 4.1 fF with 328 ps of slew (178 ps of delay), and a BUFx3 placed after it by the
global route's repair does not help its input::

     1    4.08  328.48  177.91 1564.69 ^ _37432_/Y (NOR5xp2_ASAP7_75t_R)
                                  -63.91   slack (VIOLATED)

The whole top took 2 h 53 min from synthesis to GDS, read from the stamps' times: synthesis
with the tile's views 3 min, floorplan 12, placement 8, clock tree 5, global route with its
repairs 25, detailed route with fill 1 h 40 and the final stage 15. The clock tree and the global route stage took 1 h 45 and 75 min in the last rebuild
(top_rebuild_1), which shared the machine; this one ran beside the tile's sign-off and the
function checks only.

Sign-off (signoff-top-5)
========================

``signoff run signoff/dmu_top.toml -j 10`` on top-final-3 (commit 760abd8 for the configuration):

    SIGNOFF FAIL dmu_top (not signed off): 24 passed; failed: routing, drc; open: lvs, slack, clocks, electrical

routing and drc failed only because their pending rows had nothing left to cover: the router's
check finds 0 markers and the deck finds no marker beyond the rules that stock blocks break, on
the 360 of 1,800 windows it ran. Both rows are removed. gatesim passes 24 of 24, IR is 0.880%
on the worse rail, and every figure lies within the record's 2% of runs/signoff.csv, so the run
was not recorded.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-top-5 (top-final-3)
     - signoff-top-3/-4 (top-final-2)
   * - setup at SS
     - -63.9 ps, 209 of 22,948 endpoints, TNS -3.87 ns
     - -77.7 ps, 331 endpoints, TNS -6.87 ns
   * - output setup
     - -9.2 ps (ltx1_req_data[31])
     - -18.0 ps (lrx0_rsp_ready)
   * - hold at FF
     - -11.7 ps, 66 endpoints (trace_in into trace_pipe.first)
     - -10.4 ps, 49 endpoints
   * - shift setup at SS
     - +63.0 ps
     - -4.8 ps
   * - port-register skew at SS
     - 70.4 ps, 134 of 2,977 over (port 4's filled registers)
     - 54.5 ps, 207 over
   * - clock slew at TT
     - 125.4 ps on 30 pins (trace_pipe.first[382])
     - 115.1 ps on 28 pins
   * - slew over 0.32 ns at SS
     - 170 pins, worst 0.444 ns
     - 226 pins, worst 0.435 ns
   * - router markers, DRC beyond stock rules
     - 0, 0
     - 5, 3
   * - LVS shorts
     - 1 (tile 2's push_word[1] to push_word[7])
     - 1 (VSS to _07011_)

The LVS short
=============

Sign-off names the two nets but not the place. The routed DEF puts both nets' last wires at tile
2's pins rsp_data[1] and rsp_data[7] on the north tile row (tile 2 at 301.536, 191.160 um).
push_word[7] climbs on M5 at x = 362.796 um to y = 191.376 um and turns on M6 to its pin at
363.996 um. The tile's own DEF routes rsp_data[1] from its output buffer with an M5 jog at
x = 61.260 um, y = 0.060 to 0.540 um, which is x = 362.796 um in the top: the same track. The
tile's abstract (flow/common/tile_lef.tcl) blocked M5 only above its pins, 0.6 um from the edge,
so the top's router saw the jog's track as free. The abstract now blocks M5 in the pin band too,
leaving only each pin's and strap's column open with the same 40 nm gap as beside a strap
(commit 38dc6f2). The tile's layout does not change; its abstract went from 1,681 to 2,495
rectangles. The top's synthesis reads the abstract, so the top is being built again from
synthesis with it.

Own checks on top-final-3
=========================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 36 chains (make scan-shift-top-full)
     - pass, 163 s; the longest chain 2,953 stages
   * - four-state check of the final netlists (make xcheck-top-netlist)
     - pass
   * - cell count (make count-cells)
     - 48,028 cells: 17,903 RVT, 23,359 LVT, 6,766 SLVT (14.1%), 0 unapproved
   * - routed checks (make routed-checks)
     - pass: tile utilization 53.09%, channels 11.016 um, outline 2.027:1

Not done here: the timing ECO stage on top-final-3 (part of ``make top-final`` since 760abd8),
a whole-die DRC of the top, and a sign-off of the top built with the new tile abstract.

Rebuild with the corrected abstract and without the weakest cells
=================================================================

Two changes went into a second build of the top from synthesis, started at commit 4aecdec with
the same command: the tile abstract that blocks M5 in the pin band (38dc6f2), and NAND5xp2 and
NOR5xp2 left out of the top's synthesis and repairs (4aecdec). They are the only listed cells with
a fifth of a unit drive, and 7 of signoff-top-5's 20 worst setup paths ran through a NOR5xp2.
Synthesis mapped 30,630 cells (30,562 with them) and uses neither.

.. list-table::
   :header-rows: 1

   * - Stage
     - Second build
     - First build (above)
   * - placement (top-place-10)
     - setup +0.8 ps after the stage's repair
     - +0.2 ps
   * - clock tree (top-cts-6)
     - top registers 833.5 ps, tile registers 833.0 ps after 4 delay buffers; 24 of 81 gates
       delayed (845.1 ps); setup -24.9 ps (4 endpoints), hold -25.1 ps
     - 3 delay buffers; setup -15.2 ps, hold -29.6 ps
   * - global route (top-grt-9)
     - no overflow (M2 43.1%, M4 31.9%); 267 cells moved off the tiles; setup -23.0 ps,
       TNS -0.066 ns; hold -31.1 ps (trace_pipe.first)
     - setup -28.3 ps, TNS -0.54 ns, hold -42.7 ps

Its detailed route started at 23:33 and had not ended when the session's work was landed, so
it stopped with the session. The stages up to the global route are stamped in the build folder.
