=============================================================
Both levels rebuilt on a new machine, the top without its ECO
=============================================================

The machine was replaced again and its build folder with it, so both levels were built from the
committed files in an empty build folder (build/ a link to a new folder under /var/cache).

The tile (tile-route-10, signoff-tile-10)
=========================================

``make tile-final tile-abstract THREADS=8`` at 0a16b16 (tile flow unchanged since 8425c38) took
56 min from synthesis to its three timing views, read from the stamps' times (20:17 to 21:13).
Its detailed route converged in seven passes with 10,627, 1,377, 672, 18, 2, 2 and 0 markers,
the counts of tile-route-8 and tile-route-7 (tile-route-9, on the machine before, had 7,761,
1,133, 572, 10, 2, 2, 0). The threshold-voltage step (5_5_vt.log) made the same 5 swaps as
tile-route-9 and read setup -2.4 / +5.3 ps before and +23.5 / +8.3 ps after.

signoff-tile-10 (``signoff run signoff/dmu_tile.toml -j 3``, beside the top's synthesis and
placement, about 19 min) reads::

    SIGNOFF PASS dmu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of signoff-tile-9: setup +31.5 ps, hold +8.3 ps, power 28.977 mW, wire length
2.2774e+05 um. The project's own checks on it pass: scan-shift-tile (4 chains, 28 s),
xcheck-tile-netlist, and count-cells (20,130 cells: RVT 8,146, LVT 9,775, SLVT 2,209 = 11.0%,
0 unapproved).

The three timing views are written one corner per OpenROAD session (``tile-abstract``), so the
fast view carries the fast corner's clock-to-output.

The top (top-grt-11 to top-grt-13, top-route-8, top-final-7)
=============================================================

The top was built from synthesis against tile-route-10's views (``make top-grt`` and ``make
top-route`` with ``TOP_THREADS=12`` and the variables of ``make signoff``'s TOP_FINAL_VIEWS),
with two changes made before the rebuild, since it had to start from synthesis anyway (c43a585):

* the flow SDC gives the core_clk scan inputs the functional mode's two cycles (the proof is
  make scan-in-proof), so that the repairs stop spending cells on them as one-cycle paths;
* the clock tree stage gives a register far from its leaf buffer a clock chain of its own before
  the route (flow/dmu_top/clock_post.tcl, sourced by cts_post.tcl). It gave 6 pins a chain
  (4_1_cts.log): tile_reset[4], [5] and [7].stage, regs.request_sync_stage.capture,
  req_lanes.source[3].lane[42] and req_lanes.tile_valid[3], 34 to 67 um from their leaves with
  53.4 to 104.0 ps of estimated slew. The stage's detailed placement now first moves cells that
  stand over a tile off it (grt_pre.tcl's rule); it moved 404.

top-grt-11 routed without overflow (M2 42.4%, the rest under 32%) and read setup -33.9 ps
(lrx0_req_data[20] into port[4].port_in.filled[20]), TNS -60.8 ps, and hold -32.3 ps at FF
(trace_in[93] into trace_pipe.first[93]). Its repair log explains the hold figure: the stock
``repair_timing`` found 944 endpoints under its 15 ps hold margin and ended with RSZ-0064 and no
net hold buffers. A probe on the same database (OpenROAD, placement estimates) ran a hold
repair twice: as the stage runs it, it inserted 4 buffers and left -92.8 ps; with
``-allow_setup_violations`` it fixed every endpoint with 964 buffers and took setup to -336.5 ps.
So the stock repair keeps setup on other paths and gives up on all. The trace inputs have a
narrow window of their own: at global route trace_pipe.first[93] read hold -32.3 ps at FF and
setup +99.4 ps at SS. Their clock arrives about 90 ps after the budgets' reference register
(port[3].port_in.head[42]) at FF, with the late derate on the capture branch and the early one on
the reference's, and earlier than it at SS.

The second ECO's step that puts delay cells at the endpoints that the repair leaves moved into
flow/common/hold_cells.tcl, and the global-route stage now runs it after its repairs
(flow/dmu_top/grt_post.tcl): a mix of up to three HB4xp67 and four HB1xp67 in SLVT at the
endpoint's pin, where the cells' slow delay leaves the setup slack at SS above a margin.

.. list-table::
   :header-rows: 1

   * - Run
     - setup margin of the cells
     - cells (endpoints)
     - endpoints left
     - setup / TNS / hold at global route
   * - top-grt-11
     - no cells
     - \-
     - \-
     - -33.9 ps / -60.8 ps / -32.3 ps
   * - top-grt-12
     - 30 ps
     - 206 (157)
     - 231, all trace_pipe.first
     - -33.9 ps / -60.8 ps / -32.3 ps
   * - top-grt-13 (007122d)
     - 10 ps, the second ECO's margin
     - 457 (356)
     - 32
     - -33.9 ps / -62.4 ps / -18.1 ps

A cell's slow delay is about twice its fast delay, so a 30 ps margin left every trace endpoint
with a deficit near 30 ps. top-grt-13 routed without overflow, and top-route-8 is its detailed
route: 6 passes, 26,098, 4,853, 3,576, 112, 2, 0 markers, 1 h 35 min on 12 threads, peak
30.9 GB (5_2_route.log).

The first timing ECO was left out (``make top-final TOP_ECO=0``): its whole reroute takes about
as long as the route itself (2 h 51 min in top-eco-14), which left no time in the session for
a sign-off run after it. top-final-7's final report (6_report.json, flow SDC) reads setup
-95.4 ps on 165 endpoints, TNS -1.53 ns, hold +0.2 ps, and 209 slew pins over 320 ps. The worst
setup path is the output sw0_slot[3] from rsp_xbar.slot_port[0].index[3]: a BUFx3 in the spine at
(235.7, 131.5) um drives 42.4 fF to an inverter in the channel between tiles 5 and 6 at (292.7,
17.3) um, which drives 42.3 fF with 410 ps of slew to the port buffer in the channel between tiles
4 and 5 at (150.8, 15.9) um, 56 um west of the pin at (207.2, 0). The slew list is led by such
output port buffers and by the reply words into rsp_xbar.link[0]. These are the classes that the
first ECO repairs on extracted wires (top-final-4 without it: 171 slew pins in signoff-top-6;
top-final-6 with it: 123 in signoff-top-8).

signoff-top-9
=============

``signoff run signoff/dmu_top.toml -j 12`` on top-final-7 (at 007122d, 34 min, drc the longest
at 33 min) reads::

    SIGNOFF FAIL dmu_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-top-9 (top-final-7, no ECO)
     - signoff-top-8 (top-final-6, first ECO)
     - signoff-top-6 (top-final-4, no ECO)
   * - setup at SS
     - -26.2 ps, regs.chip_id[2] into req_lanes.source[2].tile[1].credits[3]; 59 endpoints, 0.48 ns
     - -39.0 ps, 64 endpoints, 0.76 ns
     - -51.2 ps, 84 endpoints
   * - output setup at SS
     - -105.7 ps, sw0_slot[3]; 8 endpoints, 0.23 ns
     - -47.0 ps, 2 endpoints
     - -30.2 ps
   * - hold
     - -6.4 ps at SS, -4.8 ps at TT, -4.5 ps at FF, all pc3_data[1] into port[3].port_in.skid[1] (1 to 2 endpoints)
     - -16.9 ps at FF (108 trace inputs), -8.4 ps at SS, -4.2 ps at TT
     - -10.1 ps at FF (91 trace inputs)
   * - slew over 0.32 ns
     - 209 pins at SS, 93 at TT, 101 at FF; worst output1916/A 0.458 ns
     - 123 at SS
     - 171 at SS
   * - clock slew at TT
     - 94.8 ps at tile_reset[0].stage, 1 pin
     - 256.3 ps at tile_reset[4].stage, 5 pins
     - 177.3 ps at tile_reset[4].stage
   * - record
     - fails on setup_slack_ns (-0.10565 against the recorded -0.046968) and wire_length_um (1.5426e+06 against 1.5808e+06); not recorded, since the output setup is worse than the recorded figure
     - failed on the exception figures, then recorded (record-top-8)
     - differed, not recorded

The passing checks are those of signoff-top-8: lock, size, placement, structure, design,
crossings, equiv, bench, coverage, grid, macros, gatesim (24 of 24), parasitics, corners, power,
rtl, mutants, lvs, ir, exceptions, constrained, sdc, routing, drc (360 of 1,800 windows), levels
and goals.

So the global-route stage's hold cells closed the trace-input hold class without the ECO, and the
tree stage's chains took the clock slew from five pins to one (tile_reset[0].stage read 52 ps
or less on the placement estimate and was not chained). The output and slew classes, which the
first ECO repairs, are worse than with it.

Own checks on top-final-7
=========================

Make targets with the routed tile's views (TOP_TILE_LIB, TOP_TILE_FAST_LIB,
TOP_TILE_ODB of tile-route-10):

* scan-shift-top-full: PASS, 36 chains (146 s);
* xcheck-top-netlist: PASS;
* scan-in-proof: PASS on both levels;
* routed-checks: PASS (tile utilization 53.09%, channels 11.016 um, outline 592.056 x 292.140 um,
  2.027:1);
* count-cells: PASS, 47,459 cells (RVT 17,381, LVT 23,454, SLVT 6,624 = 14.0%), 0 unapproved;
* flat-timing (FLAT_THREADS=2, flat-timing-7): FAIL in all four sessions. Setup -99.6 ps at
  slow/func (the output class), hold -1.4 ps at slow and -0.6 ps at fast. Register pairs over
  50 ps at every tile: tiles 1, 4 and 5 by 52.0 to 53.9 ps on request lanes, with the tile
  registers about 40 ps after the top's; tiles 2, 3, 6 and 7 by 51.5 to 53.8 ps from
  req_lanes.source[3].lane[42], one of the six chained registers (not traced further); tile 0 by
  57.1 ps from tile_reset[0].stage and 56.0 ps on reply words. The first ECO's clock step, which
  balances the tiles against the top's registers on extracted wires (tiles 13.7 ps late, then
  9.7 ps early, in top-eco-12), did not run.

What this leaves
================

The first ECO is still needed for the output and slew classes and for the tile-to-top balance,
and its whole reroute is the cost: about as long as the route itself. With build/ kept, the next
session's ``make top-final`` (TOP_ECO=1, the default) starts from top-route-8's stamp and runs
only the ECO and the final stage. The trace registers' clock window (about 90 ps late at FF
against the budgets' reference) and the output port buffers placed in the channels beside their
south-edge pins are causes read here and not yet fixed. On top-final-7's database the core
starts at y = 5.13 um, where the bottom tiles start, and no row or logic cell lies below it:
flow/dmu_top/geometry.tcl stops the rows at the tiles' outer edges because a strip beyond them
would reach no M8 strap. So a port buffer of a pin under a tile can stand only in a channel (soft
blockages there) or in the spine, and the wire from the pin crosses to it unbuffered; a row strip
at the edge needs a grid that reaches it, and a top rebuild.

Views (views-4)
===============

``make views-write views-check VIEWS_TILE_RUN=tile-route-10 VIEWS_TOP_RUN=top-final-7
VIEWS_TILE_COMMIT=0a16b16 VIEWS_TOP_COMMIT=007122d TOP_ECO=0`` at 68ce8fd (7 min 45 s):
views-check PASS, 26 files in the manifest, the top's GDS holds 8 tiles equal to the tile's GDS,
the LEFs and cell counts pass. The block total is 208,499 cells (RVT 82,549, LVT 101,654, SLVT
24,296 = 11.7%), 0 unapproved. The written SDCs on the flow's SPEF read, for the top, func slow
setup -119.8 ps and hold -19.7 ps, fast hold -16.0 ps; for the tile, func slow setup +66.1 ps and
fast hold -2.5 ps. These are the views' own timing reads on the flow's extraction, not sign-off's.
