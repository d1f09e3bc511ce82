====
Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slack is the
worst setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, as the flow's own report gives it at that stage. Hold is at the fast corner. Area is
the placed design area (cells, taps and macros). A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - tile-place-1
     - dmu_tile
     - placement, core 135.00 x 106.92 um
     - 0
     - 0
     - \-
     - \-
     - \-
     - 6,411 (44%)
     - bb74e96 (earlier outline)
   * - tile-cts-1
     - dmu_tile
     - clock tree, chains stitched in location order
     - \-
     - \-
     - 6,024 endpoints repaired
     - \-
     - \-
     - 56.3%
     - bb74e96 (earlier stitch order)
   * - tile-route-1
     - dmu_tile
     - global route; detailed route stopped in pass 3
     - +30
     - 0
     - +10 margin met after 49 more buffers
     - 0
     - 1,584 router markers
     - 6,694 (52.2%)
     - bb74e96
   * - top-place-1
     - dmu_top
     - global placement and global route, spine 69.12 um
     - -355.7
     - -133.9
     - \-
     - 870
     - \-
     - \-
     - ad7a837
   * - top-place-2
     - dmu_top
     - global placement and global route, spine 90.18 um
     - -353.1
     - -148.4
     - \-
     - 0
     - \-
     - \-
     - f28fb8f
   * - top-place-3
     - dmu_top
     - global placement and global route, views of the clock-tree tile
     - -134.4
     - -1.685
     - \-
     - 0
     - \-
     - \-
     - 7b8120e
   * - top-place-4
     - dmu_top
     - global placement, setup repair after legalization, global route
     - -0.5
     - -0.0005
     - \-
     - 0
     - \-
     - \-
     - 7b8120e
   * - tile-route-4
     - dmu_tile
     - detailed route, 30 passes, density 0.45 and one site of padding
     - +8.2 at global route
     - 0
     - +10.0 at global route (10 ps margin)
     - 0
     - 2 router markers
     - 6,722 (52%)
     - 4cb862d
   * - tile-eco-1
     - dmu_tile
     - timing ECO on the routed database, stopped in its detailed route
     - +52.6 extracted
     - 0
     - -6.3 extracted, 11 buffers added
     - \-
     - \-
     - \-
     - 4cb862d
   * - signoff-tile-1
     - dmu_tile
     - whole sign-off run on the routed tile
     - +35.5
     - 0
     - -6.3 (1 endpoint)
     - \-
     - clean (KLayout), LVS clean
     - \-
     - 4cb862d
   * - top-place-5
     - dmu_top
     - placement of the frozen RTL
     - +0.1
     - 0
     - \-
     - \-
     - \-
     - 112,795 (67%)
     - 56717d0
   * - top-cts-1
     - dmu_top
     - clock trunk, tile H-tree, tree and repair
     - -48.2
     - -2.2
     - +11.3 (15 ps margin)
     - \-
     - \-
     - 113,066
     - 4cb862d
   * - top-grt-1
     - dmu_top
     - global route and repair (-92.4 ps and -5.3 ns by the repair's own last estimate)
     - -480.5
     - -23.3
     - -18.1 (15 ps margin)
     - 0 after 30 extra passes
     - \-
     - 113,465
     - 4cb862d
   * - signoff-tile-2
     - dmu_tile
     - whole sign-off run with --record, after the pending list and [[allow]] entries
     - +35.5
     - 0
     - -6.3 (1 endpoint)
     - \-
     - clean (KLayout), LVS clean
     - \-
     - 7aeefb5
   * - top-route-1
     - dmu_top
     - detailed route, stopped in its second pass
     - \-
     - \-
     - \-
     - \-
     - 29,574 router markers after the first pass
     - \-
     - 7aeefb5
   * - top-route-2
     - dmu_top
     - detailed route from top-grt-1 on 14 threads, stopped in pass 3
     - \-
     - \-
     - \-
     - \-
     - 29,574, 6,826 and 5,553 router markers after passes 0 to 2
     - \-
     - cb20417
   * - top-place-6
     - dmu_top
     - placement with the trace stages at the spine's ends, against the routed tile's views
     - -1.8
     - -0.002
     - \-
     - \-
     - \-
     - \-
     - 005fa1f
   * - top-cts-2
     - dmu_top
     - clock tree and repair, no buffer removal
     - -55.7
     - -0.47
     - -13.6 (15 ps margin)
     - \-
     - \-
     - \-
     - 005fa1f
   * - top-grt-2a
     - dmu_top
     - global route with M2 0.50 and M3 0.40, stopped
     - \-
     - \-
     - \-
     - 890 cells after 15 extra passes
     - \-
     - \-
     - 5afa434
   * - top-grt-2b
     - dmu_top
     - global route with the platform's adjustment; repair's detailed placement failed (DPL-0036)
     - \-
     - \-
     - \-
     - 0 after 12 extra passes
     - \-
     - \-
     - b86f6ae
   * - top-grt-2c
     - dmu_top
     - as top-grt-2b with the trace regions removed by a script; the same DPL-0036
     - \-
     - \-
     - \-
     - 0 after 12 extra passes
     - \-
     - \-
     - b86f6ae, regions removed by hand
   * - top-grt-2
     - dmu_top
     - global route without the incremental repair (SKIP_INCREMENTAL_REPAIR=1)
     - -228.5
     - -34.1
     - -82.1 (no hold repair)
     - 0 after 12 extra passes
     - \-
     - \-
     - b86f6ae, regions removed by hand
   * - tile-vt-1
     - dmu_tile
     - threshold-voltage swaps on tile-route-4 (20 cells), final and views
     - +52.6 (flow, RCX)
     - 0
     - +5.3 (flow, RCX)
     - \-
     - \-
     - \-
     - 8fb07f9
   * - signoff-tile-3
     - dmu_tile
     - whole sign-off run with --record
     - +35.5
     - 0
     - +5.6
     - \-
     - DRC and LVS clean, 2 M4 markers in the routing check
     - \-
     - 8fb07f9
   * - top-grt-3
     - dmu_top
     - global route with repair; detailed placements with an 80 x 60 um reach
     - -293.8
     - -13.2
     - -25.9 at the repair's end (15 ps margin)
     - 0 after 12 extra passes
     - \-
     - \-
     - 217fc49, regions removed by hand
   * - top-grt-3b
     - dmu_top
     - top-grt-3 with the closing repair of grt_post.tcl run in a session of its own
     - -177.0
     - -5.1
     - -25.7
     - \-
     - \-
     - \-
     - 1d4d2a1 (hooks), on top-grt-3
   * - top-grt-4
     - dmu_top
     - global-route stage with the hooks of 5a67e80 from top-cts-2; the closing hook stopped with EST-0104, no database
     - -166.6 (before the closing hook)
     - -2.0
     - \-
     - \-
     - \-
     - \-
     - 5a67e80, regions removed by hand
   * - top-route-3
     - dmu_top
     - detailed route, 2 passes (pass limit 1), 14 threads
     - \-
     - \-
     - \-
     - \-
     - 30,794 and 7,710 router markers after passes 0 and 1
     - \-
     - 1d4d2a1, on top-grt-3b
   * - top-final-1
     - dmu_top
     - final stage and GDS with the tile of signoff-tile-3
     - -248.5 (flow, RCX)
     - -7.6
     - 210 hold violators (flow)
     - \-
     - 7,710 router markers
     - 113,982 (68%)
     - 1d4d2a1, on top-route-3
   * - tile-route-5
     - dmu_tile
     - rebuilt from the floorplan with scan-output buffers and the M4 gap; route, vt, final, views
     - +49.4 (flow, RCX)
     - 0
     - +5.1 (flow, RCX)
     - 0
     - 0 router markers after 5 passes
     - 6,710 (52%)
     - 217fc49 (tile flow of d7712e3)
   * - signoff-tile-4
     - dmu_tile
     - whole sign-off run with --record
     - +48.8
     - 0
     - +3.2
     - \-
     - DRC, LVS and routing rules clean; ir, clocks and electrical fail
     - \-
     - 217fc49, on tile-route-5
   * - signoff-top-1
     - dmu_top
     - whole sign-off run but drc, with --record; FAIL (gatesim, structure, routing, ir, lvs, slack, clocks, electrical, levels)
     - -297.8
     - -31.9
     - -27.7
     - \-
     - 7,204 rule markers, 577 LVS shorts; drc run separately
     - \-
     - 1d4d2a1, on top-final-1
   * - signoff-top-1b
     - dmu_top
     - --only structure with the [[allow]] entries
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5c9ddbe, on top-final-1
   * - top-grid-1
     - dmu_top
     - synthesis and floorplan with the redrawn grid (M6 and M7 straps, M6 and M8 laid from the tile rows' middles, 72 bumps per rail); the kit's deck on a window across tile 5's corner, the channel and the spine
     - \-
     - \-
     - \-
     - \-
     - no marker of a grid rule on the window (the old grid on it: 19 M6.W.2)
     - \-
     - 9cbbb26
   * - top-ir-1
     - dmu_top
     - --only ir on top-final-1's clock-tree database with the new grid; stopped, extraction found no routed net
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9cbbb26
   * - top-ir-2
     - dmu_top
     - --only ir on top-final-1's routed database with the new grid rebuilt on it; 1.272% VDD, 1.130% VSS (limit 2.5%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9cbbb26
   * - top-ir-3
     - dmu_top
     - as top-ir-2 with M7 straps at 10.8 um per rail (not committed); 1.743% VDD, 1.570% VSS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9cbbb26 with the M7 pitch changed
   * - flat-timing-1
     - both
     - make flat-timing on top-final-1 with the tile of signoff-tile-3; FAIL
     - -461.3
     - -251.7
     - -104.4 (fast, func)
     - \-
     - \-
     - \-
     - 1d4d2a1, on top-final-1
   * - views-1
     - both
     - make views-write on tile-route-5 and top-final-1; views-check FAIL (the top's tile, the top's 5 unapproved flops)
     - -357.1 (top, func, flow SPEF)
     - \-
     - -29.1 (top, FF)
     - \-
     - \-
     - \-
     - 5c0818d
   * - hier-ref-1
     - dmu_top
     - OpenSTA on top-final-1's netlist and SPEF with the tile's Liberty views, the same SDC
     - -357.1
     - -89.7
     - -27.7 (fast, func)
     - \-
     - \-
     - \-
     - \-, the session of runs/flat_timing_2.rst, on top-final-1
   * - flat-timing-2
     - both
     - make flat-timing with port budgets at the top's registers and skew on register pairs; FAIL
     - -355.2
     - -91.5
     - -39.8 (fast, func)
     - \-
     - \-
     - \-
     - 5628fdc, on top-final-1
   * - bench-1
     - dmu_top
     - signoff lock, design, bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - cc026ac (2 of 12 runs failed)
   * - mutants-1
     - both
     - signoff coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8d5c1e6 (top), 7e95cd9 (tile)
   * - rtl-changes-1
     - both
     - signoff lock, design, bench, coverage, mutants; gatesim and the early checks on the
       synthesized top
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 65409fc and 7e6d00b, against fa66dba

   * - top-place-7a
     - dmu_top
     - placement plan with the placer's routability mode; stalled at overflow 0.38 and stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 91fc8ab (routability mode on)
   * - top-place-7
     - dmu_top
     - placement plan, placer on wire length; repair stopped, global route of the legalized placement
     - -840.7 before repair, -370.9 when stopped
     - -148.7, -77.6 when stopped
     - \-
     - 11 after 10 extra passes
     - \-
     - \-
     - 91fc8ab
   * - tile-route-6
     - dmu_tile
     - rebuilt from synthesis at 347 rows, M5 straps every 2.7 um, chain ends at port registers, input buffers at their pins; route, vt (one setup swap, five clock-buffer swaps for port-register skew), final, views
     - +23.5 (flow, RCX, after the swaps; -2.4 before)
     - 0
     - +8.3 (flow, RCX)
     - 0
     - 0 router markers after 7 passes
     - 6,714 (53%)
     - 93fb926 through route, 8425c38 for the vt stage
   * - signoff-tile-5
     - dmu_tile
     - whole sign-off run on tile-route-6 after the first setup swap, with --record; FAIL on two pending rows whose items passed, OPEN on port-register skew
     - passed (figure not kept, the next run's --record replaced it)
     - 0
     - passed
     - \-
     - clean
     - \-
     - 94e9b5e, on tile-route-6
   * - signoff-tile-6
     - dmu_tile
     - whole sign-off run on tile-route-6 with --record; SIGNOFF PASS, 28 checks passed
     - +31.5
     - 0
     - +8.3
     - \-
     - DRC, LVS and routing rules clean
     - 6,714 (53.09%)
     - 8425c38, on tile-route-6
   * - tile-route-7
     - dmu_tile
     - make tile-abstract THREADS=8 from an empty build folder; every stage as in tile-route-6 (same markers per pass, same swaps, byte-identical picture)
     - +23.5 (flow, RCX, after the swaps)
     - 0
     - +8.3 (flow, RCX)
     - 0
     - 0 router markers after 7 passes
     - 6,714 (53%)
     - 8a62de0 (tile flow of 8425c38)
   * - signoff-tile-7
     - dmu_tile
     - whole sign-off run on tile-route-7 with --record; SIGNOFF PASS, 28 checks passed, figures equal to signoff-tile-6
     - +31.5
     - 0
     - +8.3
     - \-
     - DRC, LVS and routing rules clean
     - 6,714 (53.09%)
     - 8a62de0, on tile-route-7
   * - top-place-8
     - dmu_top
     - synthesis to placement against the tile's clock-tree views; registers left in a channel moved into the spine (17, then 0 left)
     - -10.0 (place report)
     - -0.01
     - \-
     - \-
     - \-
     - 111,980 (67%)
     - 8b2e4c4
   * - top-cts-3
     - dmu_top
     - clock tree against the views of tile-route-7: top registers 841.2 ps, tile registers 834.6 ps at SS after 4 delay buffers; 0 unapproved
     - -64.7 (after the hook's repair)
     - \-
     - -34.9
     - \-
     - \-
     - \-
     - 8b2e4c4
   * - top-grt-5
     - dmu_top
     - global route with its repairs (57 min); 377 cells moved off tiles, all 20 um or more, most into channels; 24 slew and capacitance misses left
     - -99.3 (59 endpoints, clock-gate enables from link inputs)
     - -1.75
     - -25.5
     - 0 (M2 38.2%)
     - \-
     - 113,248 (68%)
     - 8b2e4c4

   * - top-route-4a
     - dmu_top
     - detailed route of top-grt-5 on 13 threads, stopped after pass 0 (its database carried the far-moved repeaters)
     - \-
     - \-
     - \-
     - \-
     - 28,655 router markers after pass 0 (31 min, 20 GB)
     - \-
     - 8b2e4c4
   * - top-grt-6
     - dmu_top
     - global route from top-cts-3 with the move scored by its length and the nets' pins; 356 cells moved, 257 of them 20 um or more (32.7 um on average); no slew or capacitance miss
     - -150.9 (port[4] skid registers, clocked 122 ps early behind their gate)
     - -2.70
     - -25.5
     - 0
     - \-
     - 113,247 (68%)
     - 4f4bfba
   * - top-cts-4
     - dmu_top
     - clock tree with gate_balance.tcl: 27 of 81 clock gates delayed (1 or 2 BUFx4 each), top registers 848.1 ps
     - -46.7 (after the hook's repair; -64.7 in top-cts-3)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24b0b0e
   * - top-grt-7
     - dmu_top
     - global route from top-cts-4; 381 cells moved off tiles (250 of them 20 um or more); no slew or capacitance miss; 0 unapproved
     - -94.5 (20 endpoints after the stage's setup repair, worst rsp_xbar.link[0].in_gate enable)
     - -2.19
     - -31.5
     - 0 (total usage 21.70%)
     - \-
     - 113,219 (68%)
     - 24b0b0e

   * - tile-drc-full-1
     - dmu_tile
     - whole-die DRC with the kit's deck on tile-route-7's GDS, 35 windows of 20 um, two at a time (after one process on the whole die was stopped at 68 min and 29.8 GB); FAIL, 6 rules beyond the gcd baseline
     - \-
     - \-
     - \-
     - \-
     - 1,509 markers in M4.S.5, V0.S.1, M4.S.3, M4.S.4, M1.S.6 and LIG.LISD.S.7 (48 min)
     - \-
     - f755a8d

   * - top-route-4
     - dmu_top
     - detailed route of top-grt-7 on 12 threads, bounded at 6 passes on the command line (TOP_ROUTE_PASSES=5); 1 h 56 min, 31.4 GB
     - \-
     - \-
     - \-
     - \-
     - 28,510, 5,560, 4,461, 293, 38, 5 router markers
     - \-
     - 24b0b0e

   * - top-final-2
     - dmu_top
     - fill, extraction and GDS of top-route-4 with the tile of tile-route-7; flow report on extracted parasitics
     - -83.5
     - -8.6
     - \-
     - \-
     - 226 slew pins over 0.32 ns
     - \-
     - 24b0b0e
   * - signoff-top-2
     - dmu_top
     - sign-off run of every check but drc on top-final-2 (--only), drc in its own run; not ended at the stop. Ended: 16 checks pass, gatesim passes every run (fails only on its stale pending row), slack, electrical, lvs (1 short) and ir (VDD 0.86%, VSS not judged, stale bump list) open
     - -77.7
     - -6.87
     - -11.4 (SS), -10.4 (FF)
     - \-
     - 1 LVS short
     - \-
     - 24b0b0e, on top-final-2

   * - top-eco-1 to top-eco-8
     - dmu_top
     - timing ECO stage on top-route-4's routed database (make top-final TOP_ECO=1), each stopped by a fault of the stage: DPL-0036, RSZ-0074, GRT-0703, overlaps and unapproved flops, 1,413,446 router markers after an extraction in the same session (35 GB, stopped), EST-0104, DRT-1231; fixes in runs/top_eco_1.rst
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - working copy before 18569b3 (top-eco-8 at 18569b3)
   * - top-eco-9
     - dmu_top
     - ECO stage with every fix: repair on the extracted wires (1 setup endpoint left, the link 0 reply gate's enable, -78.6 ps; 201 slew nets repaired; hold -15.7 ps with the 5 ps margin on the trace inputs; port 4's two gates delayed, 11 leaf buffers moved); the incremental route of 932 nets stopped at 60% of its first pass with DRT-1231 on an unchanged pin (34 min)
     - -78.6 (repair, not routed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 18569b3 with a pin access run before the route (taken out in 17b1f3e)
   * - top-eco-10
     - dmu_top
     - ECO stage with the failing path straightened, changed nets timed from placement and the whole repaired top routed again (make top-final TOP_ECO=1, 12 threads, runs/top_eco_1.rst): second repair met setup on estimates, hold -13.3 ps on link 1 reply word 68, global route without overflow, detailed route six passes to 2 markers (top-route-4: 5); final stage report (flow extraction): setup -74.25 ps on the same gate enable, TNS -0.447 ns, hold -19.58 ps; no sign-off run
     - -74.25 (final report)
     - -0.447
     - -19.58 (final report)
     - 0
     - 2 router markers
     - \-
     - 5fc4303
   * - signoff-top-3
     - dmu_top
     - sign-off run of every check but drc on top-final-2 (--only), drc in its own run (signoff-top-3-drc); FAIL: 21 pass; ir passes on both rails (VDD 0.88%, VSS 0.80%) and levels passes, both failing only on their stale pending rows, record fails on the figures of signoff-top-1; routing (5 markers), lvs (1 short), slack, clocks and electrical open
     - -77.7
     - -6.87
     - -11.4 (SS), -10.4 (FF)
     - \-
     - 5 routing markers, 1 LVS short
     - \-
     - 17b1f3e, on top-final-2
   * - signoff-top-4
     - dmu_top
     - whole sign-off run of top-final-2 with --record (-j 9, 63 min); FAIL only on the record check's pending row that the recorded figures made stale (removed), so OPEN otherwise: 23 pass; routing (5 markers), drc (3 markers beyond stock rules, 2 M4.AUX.3 and 1 V4.S.1-2-3 at the router markers, 360 of 1,800 windows), lvs (1 short), slack, clocks, electrical open
     - -77.7
     - -6.87
     - -11.4 (SS), -10.4 (FF)
     - \-
     - 3 DRC markers, 5 routing markers, 1 LVS short
     - \-
     - 2a7fb17, on top-final-2
   * - own checks on top-final-2
     - dmu_top
     - scan-shift-top-full PASS (36 chains), xcheck-top-netlist PASS, count-cells PASS (48,469 cells, 12.8% SLVT, 0 unapproved), routed-checks PASS; views-write and views-check PASS (views-2: 26 files, block total 209,509 cells, 11.4% SLVT, 0 unapproved)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17b1f3e, on top-final-2
   * - flat-timing-3
     - dmu_top
     - flat timing of top-final-2 with the tile of tile-route-7; FAIL in every session: setup -84.1 ps, hold -8.0 ps (slow/func), hold -8.9 ps (fast/func), setup -4.8 ps (slow/shift), tile registers 33 to 43 ps after the top's, pairs up to 71.0 ps apart (limit 50 ps), no rising edge through the kit's clock gates in shift mode
     - -84.1
     - -8.76
     - -8.9
     - \-
     - \-
     - \-
     - 17b1f3e, on top-final-2
   * - rtl-changes-2
     - dmu_top
     - function checks after the link reply port register change (de7877b): bench 16 of 16, coverage and mutants pass (4 survivors, those listed in the checks manual)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - de7877b
   * - tile-route-8
     - dmu_tile
     - make tile-final tile-abstract THREADS=8 from an empty build folder on a new machine; the same markers per pass as tile-route-7 (10,627, 1,377, 672, 18, 2, 2, 0)
     - \-
     - \-
     - \-
     - 0
     - 0 router markers after 7 passes
     - \-
     - de7877b (tile flow of 8425c38)
   * - signoff-tile-8
     - dmu_tile
     - whole sign-off run on tile-route-8 (signoff 1.6d, -j 3); SIGNOFF PASS, 29 checks passed, figures equal to signoff-tile-7
     - +31.5
     - 0
     - +8.3
     - \-
     - DRC, LVS and routing rules clean
     - 13,147 um2 die
     - de7877b, on tile-route-8
   * - top-place-9
     - dmu_top
     - synthesis to placement with the link reply change, against the routed tile's views; 8 registers moved from the channels into the spine
     - +0.2
     - \-
     - \-
     - \-
     - \-
     - \-
     - de7877b
   * - top-cts-5
     - dmu_top
     - clock tree: top registers 835.0 ps, tile registers 831.5 ps at SS after 3 delay buffers, 20 of 81 gates delayed (top registers 841.8 ps)
     - -15.2
     - \-
     - -29.6
     - \-
     - \-
     - \-
     - de7877b
   * - top-grt-8
     - dmu_top
     - global route with its repairs (25 min); 292 cells moved off the tiles
     - -28.3
     - -0.54
     - -42.7
     - 0
     - \-
     - \-
     - de7877b
   * - top-route-5
     - dmu_top
     - detailed route to the router's end: 8 passes, 28,906 to 0 markers, 1 h 35 min, 31.5 GB
     - \-
     - \-
     - \-
     - \-
     - 0 router markers
     - \-
     - de7877b
   * - top-final-3
     - dmu_top
     - fill, extraction and GDS of top-route-5 (TOP_ECO=0); flow report on extracted parasitics
     - -63.9
     - -2.32
     - -14.6
     - \-
     - \-
     - \-
     - de7877b
   * - signoff-top-5
     - dmu_top
     - whole sign-off run on top-final-3; SIGNOFF FAIL only on the stale routing and drc rows (since removed): 24 checks pass, open slack, clocks, electrical (170 slew pins) and lvs (1 short, at the tile abstract's open M5 band); own checks pass (scan shift, four-state, cell count 14.1% SLVT and 0 unapproved, routed checks)
     - -63.9
     - -3.87
     - -11.7
     - \-
     - 0 router markers, 0 DRC beyond stock (360 windows), 1 LVS short
     - 172,963 um2 die
     - 760abd8, on top-final-3
   * - top-place-10
     - dmu_top
     - synthesis to placement with the tile abstract blocking M5 at its pins and without NAND5xp2 and NOR5xp2 (30,630 cells from synthesis)
     - +0.8
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4aecdec
   * - top-cts-6
     - dmu_top
     - clock tree: top registers 833.5 ps, tile registers 833.0 ps after 4 delay buffers, 24 of 81 gates delayed (845.1 ps)
     - -24.9
     - \-
     - -25.1
     - \-
     - \-
     - \-
     - 4aecdec
   * - top-grt-9
     - dmu_top
     - global route with its repairs; 267 cells moved off the tiles; its detailed route, stopped with the session, ran again from this stamp as top-route-6
     - -23.0
     - -0.066
     - -31.1
     - 0
     - \-
     - \-
     - 4aecdec
   * - top-route-6
     - dmu_top
     - detailed route of top-grt-9 (corrected tile abstract, no NAND5xp2/NOR5xp2) to the router's end: 8 passes, 27,073, 4,849, 3,590, 224, 8, 1, 1, 0 markers; 1 h 33 min on 12 threads, 31.6 GB at most
     - \-
     - \-
     - \-
     - \-
     - 0 router markers
     - \-
     - 4aecdec
   * - top-final-4
     - dmu_top
     - final stage of top-route-6 without the timing ECO (TOP_ECO=0); flow report setup -51.97 ps, TNS -1.01 ns, 171 slew pins
     - -52.0
     - -1.01
     - \-
     - \-
     - \-
     - 172,963 um2 die
     - 4aecdec
   * - signoff-top-6
     - dmu_top
     - whole sign-off run on top-final-4 (-j 3, 1 h 50 min beside the ECO): 25 checks pass, LVS clean (its only failure the stale pending row, since removed), drc without a marker beyond the stock rules on 360 windows, gatesim 24/24; open setup -51.2 ps (84 endpoints, pc2_data[62] into port 2's head), output setup -30.2 ps, hold -10.1 ps at FF (91 trace inputs), 171 slew pins, clock slew 177.3 ps at TT (tile_reset[4].stage); port-register skew passes; record differs from runs/signoff.csv (not recorded)
     - -51.2
     - -0.89
     - -10.1
     - \-
     - 0 router markers, 0 DRC beyond stock (360 windows), LVS clean
     - 172,963 um2 die
     - 3f1ceaa, on top-final-4
   * - top-eco-11
     - dmu_top
     - timing ECO on top-route-6 with the tile balance of 19e8a27; killed by the kernel for memory in the first pass of its detailed route, while signoff-top-6 ran beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3f1ceaa
   * - flat-one
     - dmu_top
     - fast/shift session of the flat check alone on top-final-3, with the sequential libraries read through scripts/flat_liberty.py: all 8,871 top registers clocked (flat-timing-4: 59,413 registers without a rising edge), hold +0.4 ps (was -8.6 ps), skew over on tiles 0, 1 and 6
     - \-
     - \-
     - 0.4
     - \-
     - \-
     - \-
     - 3f1ceaa, on top-final-3
   * - top-eco-12
     - dmu_top
     - timing ECO on top-route-6: tiles balanced to -9.7 ps at SS with 1 delay buffer (+13.7 ps before), 105 slew buffers, setup +0.3 ps on its estimates, hold -17.5 ps left on the trace inputs (11 hold buffers); whole reroute in 8 passes to 0 markers; 1 h 45 min
     - +0.3 (estimate)
     - \-
     - -17.5 (estimate)
     - \-
     - 0 router markers
     - \-
     - 3f1ceaa
   * - top-final-5
     - dmu_top
     - final stage of top-eco-12; flow report setup -62.46 ps (scan_in[0] into tile 0), TNS -1.01 ns, 96 slew pins, 93 setup and 110 hold endpoints
     - -62.5
     - -1.01
     - \-
     - \-
     - \-
     - 172,963 um2 die
     - 3f1ceaa
   * - signoff-top-7
     - dmu_top
     - whole sign-off run on top-final-5 (-j 11): lvs, routing, drc (360 windows), ir, gatesim pass; open setup -58.2 ps (58 endpoints), output -7.1 ps, hold -21.4 ps at FF (136 trace inputs), 96 slew pins, clock slew 252.7 ps at TT (4 pins, tile_reset[4].stage); own checks: count-cells 47,524 cells, 13.2% SLVT, 0 unapproved; routed-checks, scan-shift-top-full (36 chains) and xcheck-top-netlist pass
     - -58.2
     - -0.71
     - -21.4
     - \-
     - 0 router markers, LVS clean
     - 172,963 um2 die
     - 3f1ceaa, on top-final-5
   * - flat-timing-5
     - dmu_top
     - flat timing of top-final-5 with the tile of tile-route-8; FAIL in all four sessions: setup -25.7 ps (slow/func), hold -11.1 ps (slow), -29.1 ps (fast); tiles within 11 ps of the top's registers apart from tile 6 (42.6 ps); pairs over 50 ps at tiles 4, 6 and 7
     - -25.7
     - -0.27
     - -29.1
     - \-
     - \-
     - \-
     - 3f1ceaa, on top-final-5
   * - record-top-7
     - dmu_top
     - ``signoff run signoff/dmu_top.toml --only slack,size,placement --record`` on top-final-5: 7 figures written to runs/signoff.csv (cell area 7,554.9 um2, setup -58.2 ps, hold -21.4 ps)
     - -58.2
     - \-
     - -21.4
     - \-
     - \-
     - \-
     - 3f1ceaa, on top-final-5
   * - tile-route-9
     - dmu_tile
     - make tile-final tile-abstract THREADS=8 from an empty build folder on a replaced machine; markers per pass 7,761, 1,133, 572, 10, 2, 2, 0 (tile-route-8: 10,627, 1,377, 672, 18, 2, 2, 0); the same threshold-voltage swaps and slack after them, the same layout picture
     - +23.5
     - \-
     - +8.3
     - \-
     - 0 router markers after 7 passes
     - \-
     - 56b656a (tile flow of 8425c38)
   * - signoff-tile-9
     - dmu_tile
     - whole sign-off run on tile-route-9 (signoff 1.6d, -j 3, 28 min 31 s); SIGNOFF PASS, 29 checks passed; power 28.977 mW against the recorded 28.968 mW, the other figures as runs/signoff.csv records them (wire length to the printed 2.2774e+05 um); its record check passes
     - +31.5
     - 0
     - +8.3
     - \-
     - DRC, LVS and routing rules clean
     - 13,147 um2 die
     - 56b656a, on tile-route-9
   * - top-grt-10
     - dmu_top
     - synthesis to global route with its repairs at da4c1f8 on a replaced machine, against tile-route-9's views; no overflow; 4 tile-balance delay buffers, 24 of 81 gates delayed
     - -23.0
     - -0.07
     - -31.1
     - 0
     - \-
     - \-
     - da4c1f8 (top flow of 4aecdec)
   * - top-route-7
     - dmu_top
     - detailed route of top-grt-10 to the router's end: 8 passes, 21,606, 4,478, 3,383, 215, 8, 1, 1, 0 markers; 2 h 35 min on 12 threads, 31.3 GB; on its extracted wires setup -50.4 ps, hold -8.5 ps, TNS -0.91 ns, as top-route-6
     - -50.4
     - -0.91
     - -8.5
     - \-
     - 0 router markers
     - \-
     - da4c1f8
   * - eco-post-test-3
     - dmu_top
     - repair part of the second ECO on a copy of top-route-7's database: 16 clock chains, 329 slew buffers, setup to -45.4 ps (1 endpoint, tile 4's scan_in[0]), 274 hold cells at 220 endpoints with none left; the read after it gave hold -65.3 ps on port 2's skid inputs, not traced; the stage is off by default since
     - -45.4
     - -0.05
     - -65.3
     - \-
     - not routed
     - \-
     - da4c1f8
   * - top-eco-14 / top-final-6
     - dmu_top
     - first timing ECO of the committed flow on top-route-7 (make top-final TOP_THREADS=12, the first ECO at 7c5b4e6, finished with TOP_ECO_POST=0); repair and straightening to -20.7 ps on the merged read; whole reroute 27,530, 4,788, 3,873, 151, 3, 1, 1, 0 markers (2 h 51 min on 12 threads, peak 33.7 GB); final report (flow SDC) setup -83.1 ps, hold -14.5 ps, 123 slew pins; runs/top_eco_2.rst
     - -83.1
     - -1.00
     - -14.5
     - \-
     - 0 router markers
     - \-
     - 7c5b4e6, on top-route-7
   * - signoff-top-8
     - dmu_top
     - whole sign-off run on top-final-6 (signoff 1.6d, -j 10, 81 min 17 s), with the functional scan-input exception of 029ca7a: 26 checks pass (lvs, routing, drc on 360 windows, ir, gatesim, exceptions, constrained, sdc among them); open setup -39.0 ps (64 endpoints), output -47.0 ps (2), hold -16.9 ps at FF (108 trace inputs), 123 slew pins, clock slew 256.3 ps at TT (5 pins, tile_reset[4].stage); record fails on the new exception's figures until recorded; own checks on top-final-6: scan-shift-top-full (36 chains), xcheck-top-netlist, count-cells (47,522 cells, 13.2% SLVT, 0 unapproved), routed-checks and scan-in-proof pass
     - -39.0
     - -0.76
     - -16.9
     - \-
     - 0 router markers, LVS clean
     - 172,963 um2 die
     - 029ca7a, on top-final-6
   * - flat-timing-6
     - dmu_top
     - flat timing of top-final-6 with the tile of tile-route-9 (FLAT_THREADS=2); FAIL in all four sessions: setup -54.4 ps (slow/func), hold -16.5 ps (slow), -22.6 ps (fast); pairs over 50 ps at tiles 4 (-131.1 ps) and 7 (-70.0 ps) from their reset stages, tiles 2 (55.3 ps) and 3 (58.3 ps) on reply words
     - -54.4
     - \-
     - -22.6
     - \-
     - \-
     - \-
     - 029ca7a, on top-final-6
   * - eco-post-test-5
     - dmu_top
     - the second ECO whole on a copy of top-eco-14's route (its stage commands at 4 threads, beside signoff-top-8): before -82.4 ps / hold -16.6 ps (flow SDC); after clock step and repair -22.1 ps / -9.2 ps, TNS -85.2 ps on the merged read; 5,585 nets listed for the route; its detailed route stopped by hand at 30% of its first pass (41 min at 4 threads, 8,540 markers, 26.5 GB)
     - -22.1
     - -0.09
     - -9.2
     - \-
     - not finished
     - \-
     - 029ca7a
   * - views-3
     - both
     - make views-write views-check VIEWS_TILE_RUN=tile-route-9 VIEWS_TOP_RUN=top-final-6 (VIEWS_TILE_COMMIT=56b656a, VIEWS_TOP_COMMIT=7c5b4e6) at 9fda7a4, 12 min 24 s: views-check PASS, 26 files in the manifest, top GDS holds 8 tiles equal to the tile's GDS; block total 208,562 cells, 11.5% SLVT, 0 unapproved; the written SDCs time as the project's (top func slow setup -51.4 ps, hold -14.3 ps on the flow's SPEF)
     - -51.4
     - \-
     - -20.5 (top, fast, func)
     - \-
     - \-
     - \-
     - 9fda7a4, on tile-route-9 and top-final-6
   * - record-top-8
     - dmu_top
     - ``signoff run signoff/dmu_top.toml --only sdc,exceptions,constrained,slack --record`` on top-final-6 (32 min 36 s): 8 figures written to runs/signoff.csv (exceptions 15, excepted endpoints 2,354, multicycles 3, setup -47.0 ps, hold -16.9 ps); exceptions, constrained and sdc pass
     - -47.0
     - \-
     - -16.9
     - \-
     - \-
     - \-
     - cb58a5d, on top-final-6
   * - tile-route-10
     - dmu_tile
     - make tile-final tile-abstract THREADS=8 from an empty build folder on a replaced machine, 56 min; markers per pass 10,627, 1,377, 672, 18, 2, 2, 0 (as tile-route-8); the same 5 threshold-voltage swaps; runs/rebuild_5.rst
     - +23.5
     - \-
     - +8.3
     - \-
     - 0 router markers after 7 passes
     - \-
     - 0a16b16 (tile flow of 8425c38)
   * - signoff-tile-10
     - dmu_tile
     - whole sign-off run on tile-route-10 (-j 3, about 19 min, beside the top's placement); SIGNOFF PASS, 29 checks passed, the figures of signoff-tile-9; scan-shift-tile, xcheck-tile-netlist and count-cells (20,130 cells, 11.0% SLVT, 0 unapproved) pass
     - +31.5
     - 0
     - +8.3
     - \-
     - DRC, LVS and routing rules clean
     - 13,147 um2 die
     - 0a16b16, on tile-route-10
   * - top-grt-11
     - dmu_top
     - synthesis to global route at c43a585 against tile-route-10's views, with the flow SDC's scan-input multicycle and the tree stage's clock chains (6 pins); no overflow; the stock hold repair ended with RSZ-0064 on 944 endpoints
     - -33.9
     - -0.06
     - -32.3
     - 0
     - \-
     - \-
     - c43a585
   * - hold-probe-1
     - dmu_top
     - probe on top-grt-11's database (placement estimates): the stock hold repair inserted 4 buffers and left -92.8 ps; with -allow_setup_violations it fixed every endpoint with 964 buffers and took setup to -336.5 ps
     - -57.6
     - \-
     - -116.6
     - \-
     - \-
     - \-
     - c43a585
   * - top-grt-12
     - dmu_top
     - global-route stage again with delay cells at the endpoints left by the repair (flow/common/hold_cells.tcl) at a 30 ps setup margin: 206 cells at 157 endpoints, 231 trace endpoints left
     - -33.9
     - -0.06
     - -32.3
     - 0
     - \-
     - \-
     - uncommitted step of 007122d
   * - top-grt-13
     - dmu_top
     - the same at a 10 ps setup margin: 457 cells at 356 endpoints, 32 left; no overflow
     - -33.9
     - -0.06
     - -18.1
     - 0
     - \-
     - \-
     - 007122d
   * - top-route-8 / top-final-7
     - dmu_top
     - detailed route of top-grt-13: 6 passes, 26,098, 4,853, 3,576, 112, 2, 0 markers, 1 h 35 min on 12 threads, 30.9 GB; finished without the first ECO (make top-final TOP_ECO=0); final report (flow SDC) setup -95.4 ps (165 endpoints, output sw0_slot[3]), hold +0.2 ps, 209 slew pins; runs/rebuild_5.rst
     - -95.4
     - -1.53
     - +0.2
     - \-
     - 0 router markers
     - \-
     - 007122d
   * - signoff-top-9
     - dmu_top
     - whole sign-off run on top-final-7 (-j 12, 34 min): SIGNOFF FAIL, 26 passed; failed: record (setup and wire length figures); open: setup -26.2 ps (59 endpoints, 0.48 ns), output setup -105.7 ps (sw0_slot[3], 8), hold -6.4 ps at SS and -4.5 ps at FF (pc3_data[1], 1 to 2), 209 slew pins at SS, clock slew 94.8 ps at TT at tile_reset[0].stage (1 pin); not recorded
     - -26.2
     - -0.48
     - -6.4
     - \-
     - 0 router markers, 0 DRC beyond stock (360 windows), LVS clean
     - 172,963 um2 die
     - 007122d, on top-final-7
   * - flat-timing-7
     - dmu_top
     - flat timing of top-final-7 with the tile of tile-route-10 (FLAT_THREADS=2); FAIL in all four sessions: setup -99.6 ps (slow/func), hold -1.4 ps (slow), -0.6 ps (fast); pairs over 50 ps at every tile (51.5 to 57.1 ps); scan-shift-top-full (36 chains), xcheck-top-netlist, scan-in-proof, routed-checks and count-cells (47,459 cells, 14.0% SLVT, 0 unapproved) pass
     - -99.6
     - -1.04
     - -1.4
     - \-
     - \-
     - \-
     - 007122d, on top-final-7

   * - views-4
     - both
     - make views-write views-check VIEWS_TILE_RUN=tile-route-10 VIEWS_TOP_RUN=top-final-7 (VIEWS_TILE_COMMIT=0a16b16, VIEWS_TOP_COMMIT=007122d, TOP_ECO=0) at 68ce8fd, 7 min 45 s: views-check PASS, 26 files in the manifest, top GDS holds 8 tiles equal to the tile's GDS; block total 208,499 cells, 11.7% SLVT, 0 unapproved; the written SDCs on the flow's SPEF: top func slow setup -119.8 ps, hold -19.7 ps, fast hold -16.0 ps
     - -119.8
     - \-
     - -19.7
     - \-
     - \-
     - \-
     - 68ce8fd, on tile-route-10 and top-final-7

   * - top-eco-15 / top-final-8
     - dmu_top
     - first timing ECO on top-route-8 (make top-final TOP_THREADS=12 from the route stamp): repair on extracted wires (clock step 8 leaf buffers and one delay buffer, tiles +21.0 to -1.9 ps; 116 slew buffers; setup 74 endpoints to 6 at -8.8 ps; stock hold repair gave up at -36.3 ps, RSZ-0064), whole reroute in 5 passes 25,975, 4,830, 3,447, 124, 0 markers, 1 h 41 min; final report (flow SDC) setup -39.8 ps (recovery into tile_reset[4].stage), hold -23.9 ps, 131 slew pins; runs/top_eco_3.rst
     - -39.8
     - -0.49
     - -23.9
     - \-
     - 0 router markers
     - \-
     - 8104c95 (top flow of 007122d)
   * - signoff-top-10
     - dmu_top
     - whole sign-off run on top-final-8 (-j 6 from a second checkout with a copy of its files, 68 min): SIGNOFF FAIL, 26 passed; failed: record (wire length 1.5446e6 um only); open: setup -41.3 ps (38 endpoints, 0.50 ns, lrx1 inputs), output setup -16.2 ps (2), hold -22.7 ps at FF (42 trace inputs), -9.9 ps at SS, 131 slew pins at SS, clock slew 135.2 ps at TT at tile_reset[0].stage (4 pins); not recorded
     - -41.3
     - -0.50
     - -22.7
     - \-
     - 0 router markers, 0 DRC beyond stock (360 windows), LVS clean
     - 172,963 um2 die
     - 8104c95, on top-final-8
   * - flat-timing-8
     - dmu_top
     - flat timing of top-final-8 with the tile of tile-route-10 (FLAT_THREADS=2): FAIL: setup -47.7 ps (slow/func), hold -5.0 ps (slow), -22.6 ps (fast); levels within 21 ps; pairs over 50 ps only from tile_reset[0].stage (tile 0) and req_lanes.source[3].lane[42] (every tile); scan-shift-top-full (36 chains), xcheck-top-netlist, scan-in-proof, routed-checks and count-cells (47,591 cells, 14.1% SLVT, 0 unapproved) pass
     - -47.7
     - -0.75
     - -22.6
     - \-
     - \-
     - \-
     - 8104c95, on top-final-8
   * - strip-place-1 to strip-place-4
     - dmu_top
     - row strips at the north and south die edges for the edge port buffers, placement probes in a second build folder (3 threads): a script fault; a region without a group that kept nothing out; DPL-0036 on 345 cells; placed with only the 1,679 port buffers in the strips (setup -1.1 ps, 62 slew pins on the estimate); runs/top_strips.rst
     - -1.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - working copy on 8104c95
   * - strip-grt-3 to strip-grt-5
     - dmu_top
     - the strips through the tree stage and global route: GRT-0116 with 20 overflows from the tree's hold buffers on pin nets (strip-grt-3); with those joined to the strips, global route without overflow, 61 slew nets, 63 setup endpoints (top-grt-13: 66 and 126); strip-grt-5 stopped on a fault of the delay-cell step (two path ends for one pin), fixed; runs/top_strips.rst
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - working copy on 8104c95

   * - strip-grt-6
     - dmu_top
     - the strips to global route: no overflow, but the pin-side repeater rule had moved core_clk's trunk buffers to its pin (tile clock slew 842 ps); rule fixed; runs/top_strips.rst
     - -96.4
     - -1.04
     - -58.9
     - 0
     - \-
     - \-
     - 93731b1 (working copy)
   * - strip-grt-7
     - dmu_top
     - the strips to global route with the rule fixed (8 threads): no overflow, setup repair found 25 endpoints (top-grt-13: 126), but after the hold repairs -113.9 ps on the lrx link inputs (port buffer and a tree-stage delay cell ahead of the wire across the tile); the strips are left off by default (DMU_EDGE_STRIPS=0); runs/top_strips.rst
     - -113.9
     - -2.03
     - -30.7
     - 0
     - \-
     - \-
     - fccf206

   * - top-eco-post-1 / top-final-9
     - dmu_top
     - second timing ECO on top-final-8's route (make top-final TOP_ECO_POST=1 TOP_THREADS=6): repair read -40.6 / -22.4 ps on its extraction; 252 slew nets, 67 setup endpoints, delay cells at 50 hold endpoints (none left); -27.0 / -5.5 ps on estimates; route of 4,543 nets in its first attempt, 8 passes 29,889, 1,636, 1,162, 32, 2, 1, 1, 0 markers, 2 h 58 min; final report (flow SDC) setup -52.0 ps (recovery into tile_reset[4].stage), hold -10.0 ps, 47 slew pins; runs/top_eco_3.rst
     - -52.0
     - -0.37
     - -10.0
     - \-
     - 0 router markers
     - \-
     - 8104c95 (top flow of 007122d)
   * - signoff-top-11
     - dmu_top
     - whole sign-off run on top-final-9 (-j 14 from a third checkout with a copy of its files): 33 min: SIGNOFF FAIL, 26 passed; failed: clocks (its pending row is stale: every clock item passes), electrical (1 capacitance pin), record (wire length 1.5473e6 um only); open: slack; not recorded; setup -55.0 ps (25 endpoints, 0.32 ns), output setup -32.2 ps (4), hold -8.2 ps at SS, -7.3 ps at FF (lrx1 inputs), 47 slew pins at SS, 1 capacitance pin (0.15 fF over), clock slew passes; count-cells (47,955 cells, 14.2% SLVT, 0 unapproved), xcheck-top-netlist, routed-checks and scan-in-proof pass; flat-timing-9 fails: setup -79.1 ps (slow/func), hold -16.8 ps (fast/func), pairs over 50 ps at tile_reset[0] and [4].stage and request-lane registers (fast/shift: hold, tile 0 pairs)
     - -55.0
     - -0.32
     - -7.3
     - \-
     - 0 router markers, 0 DRC beyond stock (360 windows), LVS clean
     - 172,963 um2 die
     - 8104c95, on top-final-9
   * - tile-route-11
     - dmu_tile
     - make tile-final tile-abstract THREADS=8 from an empty build folder on a new machine, tile RTL of 814bc27 (held_step), cell list of a78e5c7 (no HBnxp67), 47 min 36 s; clock-tree hold repair 1,950 BUFx4_ASAP7_75t_R at 1,328 endpoints; markers per pass 11,663, 1,450, 946, 7, 1, 1, 0; threshold-voltage stage with its margin in ps: setup -5.3 to +16.6 ps, 2 swaps; runs/rtl_changes_3.rst
     - +16.6
     - 0
     - +5.4
     - \-
     - 0 router markers
     - 4,186.9 um2 cells
     - 814bc27 tile RTL, flow of f1d9651
   * - signoff-tile-11
     - dmu_tile
     - whole sign-off run on tile-route-11 (-j 6, 8 min): SIGNOFF FAIL, 28 passed; failed: record only (cell area 4,186.9 um2, synth cells 18,999, wire length 2.5002e5 um, power 29.753 mW, moved by the held-step logic and the new hold cells)
     - +13.8
     - 0
     - +7.9
     - \-
     - 0 router markers, 0 DRC (36 windows), LVS clean
     - 13,147 um2 die
     - 15ee73b working tree, on tile-route-11
   * - signoff-tile-12
     - dmu_tile
     - whole sign-off run on tile-route-11 with --record (-j 4, 13 min): SIGNOFF PASS, 28 passed; mutants 30 of 30, control 19 of 20; utilization 55.60%; count-cells 22,773 cells (9.8% SLVT, 0 unapproved against the corrected list)
     - +13.8
     - 0
     - +7.9
     - \-
     - 0 router markers, 0 DRC (36 windows), LVS clean
     - 13,147 um2 die
     - 15ee73b to 6c65e0f (equivalent watermark rewrite during the run), on tile-route-11
   * - top-grt-14
     - dmu_top
     - synthesis at 15ee73b, placement against the tile's clock-tree views (6 threads, 9 min 36 s: WNS -382.6 ps), clock tree and global route against tile-route-11's views (14 threads): no overflow, setup -180.4 ps, TNS -2.32 ns, hold -8.8 ps; the 18 port outputs gated by the shared core reset failed from core_reset.second (to -191.1 ps) and from core_rst_n (to -107.1 ps); detailed route stopped in its first pass; runs/rtl_changes_3.rst
     - -180.4
     - -2.32
     - -8.8
     - 0
     - \-
     - \-
     - 15ee73b
   * - top-grt-15
     - dmu_top
     - make top-final TOP_ECO=0 TOP_THREADS=14 at cee13d6 (port outputs gated by port_reset) with tile-route-11's views: placement WNS -320.6 ps, TNS -4.81 ns; clock tree 35 setup endpoints, 4,674 hold buffers; global route 31 min 36 s, no overflow, 148 setup endpoints before repair, 1,083 hold buffers; worst the recovery check core_reset.second into tile_reset[1].stage; probe: port outputs from core_rst_n to -95.5 ps, reply crossbar head gates to -49.4 ps, link receive inputs to -52.3 ps; detailed route not ended at the landing (first pass 31,822 markers in 44 min); runs/rtl_changes_3.rst
     - -134.0
     - -1.05
     - -6.5
     - 0
     - \-
     - \-
     - cee13d6
   * - top-route-9 / top-final-10
     - dmu_top
     - detailed route of top-grt-15 and the final stage without the timing ECO (make top-final TOP_ECO=0 TOP_THREADS=14 at cee13d6, 2 h 53 min from synthesis): 8 passes 31,822, 6,767, 5,242, 215, 22, 2, 2, 0 markers, 1 h 54 min, 31.7 GB; final report (flow SDC) setup -125.4 ps (recovery into tile_reset[1].stage), TNS -6.20 ns, 259 slew pins; count-cells 52,562 cells, 10.7% SLVT, 0 unapproved; runs/rtl_changes_3.rst
     - -125.4
     - -6.20
     - \-
     - \-
     - 0 router markers
     - \-
     - cee13d6
   * - signoff-top-12
     - dmu_top
     - whole sign-off run on top-final-10 (-j 14, 28 min): SIGNOFF FAIL, 23 passed, hold among them (+7.2 ps at FF, +7.9 ps at TT, +6.3 ps at SS); open: setup -55.3 ps (336 endpoints, 3.13 ns), output setup -53.4 ps (4); failed: electrical (259 slew pins at SS; the capacitance pending row stale, removed), clocks (clock slew 171.5 ps at TT, 14 pins), lvs (2 shorts), drc (2 M5.S.2 markers), levels (tile report predates cee13d6), record (not written)
     - -55.3
     - -3.13
     - +7.2
     - \-
     - 0 router markers, LVS 2 shorts
     - 172,963 um2 die
     - cee13d6, on top-final-10
   * - signoff-tile-13
     - dmu_tile
     - whole sign-off run on tile-route-11 at 5667961 (RTL of cee13d6; -j 14, 5 min 12 s), after signoff-top-12's levels check found signoff-tile-12's report older than rtl/dmu_top.sv: SIGNOFF PASS, 29 passed
     - +13.8
     - 0
     - +7.9
     - \-
     - 0 router markers, 0 DRC (36 windows), LVS clean
     - 13,147 um2 die
     - 5667961, on tile-route-11

The records below give the cause and fix of each.

.. toctree::

   tile_outline
   tile_scan_order
   tile_route_1
   tile_route_4
   tile_vt_1
   tile_route_5
   signoff_tile_1
   top_spine
   top_tile_views
   top_route_1
   top_route_2
   top_route_3
   top_place_plan
   tile_route_6
   tile_route_7
   top_rebuild_1
   top_eco_1
   flat_timing_2
   top_grid
   bench_cell_models
   mutants_1
   rtl_changes_1
   rtl_changes_2
   top_rebuild_2
   top_rebuild_3
   views_1
   top_eco_post_1
   rebuild_4
   top_eco_2
   rebuild_5
   top_eco_3
   top_strips
   rtl_changes_3
