=====================================================
Top global route with repair, and the first top to GDS
=====================================================

These runs continue the copy of the top from top-place-6 and top-cts-2 (runs/top_route_2.rst): the
trace stages at the spine's ends, the clock tree balanced against the routed tile's views, and the
tile of signoff-tile-3 (flow of commit 8fb07f9) inside. Its stamps do not match a clean build of
the committed flow: the tile's flow has since changed (scan-output buffers and the M4 gap between
stacked SRAMs), and the trace regions were removed from the clock-tree database by a short script
rather than by the placement stage. A clean `make top-final` builds the tile again first.

Global route with the stage's repair (top-grt-3)
================================================

The stage ran with the first form of flow/dmu_top/grt_pre.tcl (commit 217fc49): every detailed
placement of the stage got a reach of 80 um across and 60 um up or down, and listed the cells that
stood over a tile before it. The stage then ended, in 71 minutes on 8 threads:

* repair_design found 260 slew violations and inserted 502 buffers in 260 nets, as in top-grt-2c;
  106 of them stood over a tile, for example a BUFx12f at (321.1, 289.0) um over tile 2 and a row of
  BUFx5 and BUFx6f at y = 5.3 um along the south edge of tiles 5 and 6. The detailed placement then
  succeeded, so the reach was the cause of DPL-0036.
* repair_timing went from -166.6 ps to -71.7 ps in setup (12 endpoints left, the worst scan_out[0])
  and from -82.1 ps to -25.9 ps in hold, the worst at the tiles' lane_data inputs (RSZ-0064: not
  every endpoint within the 15 ps margin), and left 272 cells over a tile, most of them hold buffers.
* The stage's last detailed placement moved those cells up to 70 um, sideways into the channels:
  the hold buffer on pc3_data[107] went from (370.4, 52.5) um over tile 6 to x = 440.9 um, in the
  channel between tiles 6 and 7, with its load in the spine at (389.2, 104.5) um.

The stage's report after its last incremental route (5_global_route.rpt)::

    worst slack max -293.79
    tns max -13243.50
    max slew violation count 187

with slews up to 811 ps (limit 320 ps) on the nets of the moved hold buffers, for example
merge[1].link_merge.out_data[47] SI at 810.9 ps and hold33699/Y at 760.1 ps.

Cells off the tiles, and a closing repair (top-grt-3b)
======================================================

Two changes followed (commit 1d4d2a1). Before each detailed placement of the stage, a cell that
stands over a tile is moved to just outside the tile edge that adds the least wire to its nets:
for a wire from an edge port to the spine that is the spine or the edge margin, not a channel 70 um
away. And after the stage's repairs a hook (flow/dmu_top/grt_post.tcl) runs repair_design once more,
with the same move, and an incremental global route of the nets that changed.

The hook was run on the database of top-grt-3 in a session of its own (the stage's closing steps,
without running the stage again). repair_design found 95 slew and 3 capacitance violations and
inserted 238 buffers; 21 cells were moved off a tile, and the detailed placement moved no cell by
more than 69.2 um. The session's report with the global route's parasitics::

    worst slack max -177.0
    worst slack min -25.7
    tns max -5099.2

Six slew pins remain above 320 ps: three reply-crossbar registers of tile 7's error bit
(word[82], 427.6 ps, the bit that a tile ties low), their driver _36245_, the clock buffer
tile_clock_0_0 (398.3 ps) and one repeater (321.6 ps). The whole stage with both changes, in which
repair_timing's hold buffers would also be moved off the tiles before the stage's last placement,
has not been run; it is the next global route of the top.

Detailed route (top-route-3)
============================

The detailed route ran from the database of top-grt-3b on 14 threads with a pass limit of 1
(`DETAILED_ROUTE_END_ITERATION=1`, two passes), chosen so that the top reaches a GDS and a sign-off
run within the session; the tile's route of tile-route-5 ran beside it at low priority. Pin access
took 8 minutes, pass 0 54 minutes and pass 1 66 minutes (2 hours 6 minutes for the step, 29 GB at
its peak):

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Markers after it
     - top-route-2, same pass
   * - 0
     - 54
     - 30,794
     - 29,574
   * - 1
     - 66
     - 7,710
     - 6,826

The markers after pass 1, by kind and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    195      0    156      0     30      0      7      0
    EOL                  0    452      0    173      0    146      0      8      0      5      0      1
    Metal Spacing       42    208      0    840      0    288      0     26      0    127      0      2
    Recheck              3    152      0    125      0     23      0      7      0     12      0      1
    Short                0    836     16    284      3    308      3     10      0     22      3     13
    eolKeepOut           0   1785      0    578      0    706      0     48      0     34      0     32

As in top-route-2, M2 and M3 carry most of them (eolKeepOut and shorts on M2, spacing on M3).
The route is not clean: it is a first full pass to GDS and sign-off, with every
remaining violation known, not a routed top to sign off.

Final stage (top-final-1)
=========================

do-finish and do-gds on the routed database, with the tile's GDS of signoff-tile-3 merged. The
flow's final report with RCX parasitics::

    worst slack max -248.45
    tns max -7551.81
    setup violation count 268
    hold violation count 210
    max slew violation count 176
    max cap violation count 0
    Design area 113982 um^2 68% utilization.

The flow's own grid analysis (its voltage at the flow's corner, supplies at every top strap) read a
worst drop of 7.17 mV (1.14%) on VDD and 6.60 mV (1.05%) on VSS; sign-off's ir check, fed at the
bumps of signoff/dmu_top.power.toml, is the figure that counts.

Own checks on top-final-1
=========================

Run by the project's targets in the copy of the build, after the final stage:

* `make routed-checks`: ROUTED CHECKS PASS. Tile utilization 52.39% (tile of signoff-tile-3),
  channels 11.016 um in both rows (limit 12.0 um), outline 592.056 x 294.840 um (2.008:1). Die
  area 174,562 um2; a tile is 137.16 x 97.20 um (13,332 um2).
* `make scan-shift-top-full`: PASS, all 36 chains of the routed top with the routed tile's
  netlist in every tile (32 tile chains of 1,736 or 1,737 flops, the top's three core_clk chains
  of 2,783 or 2,784 flops and its ahb_hclk chain of 65), 263 s.
* `make count-cells` on the top's final netlist: 44,994 logic cells (19,346 RVT, 20,159 LVT,
  5,489 SLVT, 12.2% SLVT) and 8 tiles; FAIL on 5 unapproved cells, all SDFHx2_ASAP7_75t_SL. The
  threshold-voltage moves of repair_timing put 2 of them there in the clock-tree stage and 3 at
  global route, despite the flow's dont-use list. The flow now swaps such cells back to the
  nearest approved flavour after each of those repairs (flow/common/approved.tcl, commit
  5a67e80); on top-final-1's database the step swaps all 5 to SDFHx2_ASAP7_75t_L. With the
  tiles (8 x 20,115 cells of tile-route-4), the block has 205,914 cells.
* `make top-abstract`: dmu_top.lef and a slow, fast and typical Liberty view, one session each.
* `make flat-timing`: FAIL in all four sessions. Setup and hold WNS, and the largest clock skew
  across a tile boundary that the check reads (limit 50 ps):

  .. list-table::
     :header-rows: 1

     * - Session
       - Setup WNS (ps)
       - Hold WNS (ps)
       - Boundary skew (ps)
     * - slow, func
       - -461.3 (TNS -251.7 ns)
       - -74.7
       - 303 to 429
     * - slow, shift
       - +82.9
       - +28.2
       - over 50 on every tile
     * - fast, func
       - -73.0
       - -104.4
       - 209 to 311
     * - fast, shift
       - +396.4
       - -99.7
       - over 50 on every tile

  The worst setup path into tile 3 at the slow corner (-212.2 ps) is balanced in its clocks
  (the top register at 826.7 ps, the tile register at 823.8 ps); it loses its time in a BUFx3
  (place23517) that drives 59.9 fF to the tile pin, with 879 ps of slew into the tile's input
  hold buffer (372 ps). The paths behind the skew figures have not been read (doc/checks.rst).

Whole sign-off run (signoff-top-1)
==================================

`signoff run signoff/dmu_top.toml --record -j 8` with every check but drc, and drc in a run of its
own (the deck on the whole top takes hours), from the copy of the build with the tile of
signoff-tile-3. The top's pending rows had been taken out of that copy's list, so that the run
shows every failure as it stands. 36 minutes. Verdict: SIGNOFF FAIL, 19 checks passed (lock,
design, bench, coverage, mutants, size, equiv, rtl, crossings, placement, macros, grid, power,
corners, parasitics, sdc, constrained, exceptions, goals); failed: gatesim, structure, routing,
ir, lvs, slack, clocks, electrical and levels. runs/signoff.csv holds its figures for the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -297.8 ps at SS (837 endpoints, TNS -31.9 ns), -31.5 ps at TT; hold -27.7 ps at FF
       (59 endpoints)
   * - electrical
     - 176 slew pins over 0.32 ns at SS (worst 0.449 ns), 85 at TT, 82 at FF
   * - clocks
     - port-register skew 68.5 ps at SS (limit 45.5 ps), clock slew 204.1 ps at TT (limit 60 ps)
   * - ir
     - 2.547% on VDD, 3.011% on VSS (limit 2.5%), inside tiles 5 and 6
   * - power
     - 271.7 mW at TT on the workload
   * - routing
     - 7,204 rule markers (6,423 at x = 250 to 350 um), 1,387 shorts
   * - lvs
     - 577 shorts
   * - gatesim
     - 0 of 24: the tile's RTL assertion array_slot_free fires in cycle 0 from a random and an
       all-ones start
   * - structure
     - 46 unread inputs and 3 constant outputs, not yet listed
   * - levels
     - the tile's report under build/signoff reads FAIL (signoff-tile-3)
   * - size
     - 27,557 cells (buffers and ties aside) against 38,000 planned and 57,000 allowed

The structure check's items follow the interface specification (ahb_hsize ignored and word
accesses only, htrans[1] alone deciding a transfer, no writable field above bit 15, the origin
fields of cluster requests overwritten, no field in read-data bits 30 to 28). They are now listed
with those reasons under [[allow]] in signoff/dmu_top.toml, and `--only structure` on the same
database then passes, 7 of 7 (signoff-top-1b). The drc run was stopped after 59 of 360 windows
on 4 jobs and started again on 13 jobs, which took 49 minutes. It found the GDS equal to the database
(every wire, via, pin and cell) and 2,638 markers in 19 rules on the 360 of the die's 1,800 windows
that the deck ran, among them 1,252 M6.W.2 (over-wide M6), 370 M4.AUX.3 (M4 bends), 344 M4.S.1,
286 M4.S.2 and 160 V7.M7.EN.1; 179,936 markers in 17 rules that stock blocks break too are not
judged. The M4 markers and most of the others lie at the router's open markers in the hub (1,689 of
the 2,638 at x = 250 to 375 um), but the M6.W.2 and V7.M7.EN.1 markers are spread over the whole
die, over the tiles too, so they have another source, most likely the top grid's M6 and M7 shapes;
it has not been read.

The whole global-route stage with the committed hooks (top-grt-4)
=================================================================

While the sign-off ran, the global-route stage ran again from the clock-tree database of top-cts-2
with the hooks of commit 5a67e80 (cells moved off the tiles before each detailed placement, the
closing repair, the swap back to approved cells), on 4 threads in a separate work folder, 82
minutes. The move took 106 cells off the tiles after repair_design and 268 after repair_timing,
and the stage's report before its closing hook read::

    worst slack max -166.59
    tns max -1968.78
    max slew violation count 45

against -293.8 ps, -13.2 ns and 187 slew pins for the same stage with the longer reach alone
(top-grt-3). The closing hook then swapped the 5 SDFHx2_ASAP7_75t_SL flops back to
SDFHx2_ASAP7_75t_L and stopped in the following repair_design with EST-0104 (inconsistent
parasitics state), so the stage wrote no database. The swap now comes after the closing repair
(commit b544ee9); in that order the hook ran clean on the database of top-grt-3b (1 slew
violation repaired, -177.0 ps, 5 cells swapped). The stage has not been run whole again.
