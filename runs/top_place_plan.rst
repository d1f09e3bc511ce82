==============================================
Top placement from the data flow (top-place-7)
==============================================

The top's logic had been left to the global placer, guided only by the soft blockages in the
channels. In top-place-6 it gathered in the middle of the spine over the port pins, and the
routed top of top-route-3 kept nearly all of its router markers there. This record reads that
placement, describes the placement plan that replaces it, and judges the plan at placement.

The earlier placement
=====================

Read on the placed database of top-place-6 (3_place.odb of that build) and on the sign-off
outputs of signoff-top-1:

.. list-table::
   :header-rows: 1

   * - Reading
     - Measured
   * - logic packed at the middle of the spine
     - 4,001 of the 5,560 um2 of logic outside the trace bands lie at x = 240 to 360 um (72%),
       4,678 um2 at x = 220 to 380 um (84%); the spine's ends hold 7 to 47 um2 per 20 um beside
       the trace stages' 288 and 350 um2
   * - routing-rule markers in the hub
     - 6,428 of 7,204 at x = 250 to 350 um and 6,732 at x = 250 to 375 um; M2 3,265, M3 1,787,
       M4 1,385
   * - DRC markers in the hub
     - 1,690 of the 2,638 judged markers at x = 250 to 375 um, most of them M4 rules (M4.AUX.3,
       M4.S.1, M4.S.2)
   * - link_merge registers in a channel
     - merge[1]'s flops reach x = 440.9 um (95th percentile), in the channel between tiles 6 and 7
   * - what guides the placer
     - the six soft channel blockages; the two trace regions are not groups, so the global placer
       ignores them and trace_stages.tcl moves the stage flops after it. The regions were still in
       that build's 3_place.odb

Two readings were not right as given. The figure of 6,423 routing markers belongs to x = 250 to
350 um, not to x = 250 to 375 um. M2 and M3 carry 70% of the routing markers, but the DRC
markers in the hub are mostly M4.

The wish to stand each port buffer at its pin cannot be met in this floorplan: the rows stop at
the tiles' outer edges (y = 5.13 to 289.71 um), so the 5 um edge margin has no rows. A south port
net therefore runs from its pin across the tile row to a buffer at the spine's edge.

The plan
========

flow/dmu_top/place_plan.tcl runs before global placement. It finds each unit by the instance
names of rtl/dmu_top.sv, lays out that unit's flops and clock gates in a box beside the pins or
tile pins that it serves, in bit order across x and on every other row, and holds them fixed
through global placement. The logic between them is placed around them. After global placement
place_ports.tcl releases them and stands each north and south port buffer at the spine's edge in
line with its pin.

.. list-table::
   :header-rows: 1

   * - Unit (instance names)
     - Box
   * - port[0..3].port_in
     - south edge of the spine, over pc0 to pc3
   * - rsp_xbar.destination[0..3], slot_port[0..3]
     - south edge, over sw0 to sw3
   * - port[4..5].port_in
     - north edge, under lrx0_req and lrx1_req
   * - rsp_xbar.link[0..1]
     - north edge, under lrx0_rsp and lrx1_rsp
   * - merge[0..1].link_merge
     - north edge, under ltx0_req and ltx1_req
   * - rsp_xbar.destination[4..5], reply_lane[0..1]
     - north edge, under ltx0_rsp and ltx1_rsp
   * - rsp_xbar.tile[t], tile_credit[t]
     - 50 um wide, centred on tile t's reply pins, at its row's side of the spine
   * - req_lanes credits, tile_valid, returned and tile_reset_n of tile t
     - across tile t's pin edge, behind the reply box
   * - ahb_slave, regs
     - north-east, under the bus pins
   * - req_lanes lane registers, watermark, err_rsp
     - 60 um wide at the middle, between the two sides

Where the port pins drop in, the boxes hold their flops at three quarters of the flop share
elsewhere (0.225 of the area against 0.300), and the first four rows at each edge are kept for the
port buffers.

Runs
====

top-place-7a held the plan with the flow's timing-driven placement. Its trial buffering stopped
at once on scan_en's port buffer::

    [CRITICAL RSZ-2008] buffering pin input943/Y: wire step options empty

With the timing mode off, the routability mode ran 10 rounds (41 minutes) and then stalled: the
overflow stayed at 0.37 to 0.39 for over 500 iterations with the density penalty rising to 1e12.
It was stopped. top-place-7 runs with both modes off (GPL_TIMING_DRIVEN=0,
GPL_ROUTABILITY_DRIVEN=0), and global placement converged in 428 iterations (5 minutes, overflow
0.0996).

Timing at placement
===================

The repair after legalization (place_repair.tcl) started from::

    WNS -840.718  StTNS -148710.5  violating endpoints 1388

The worst endpoints show why: port[4].port_in.head_gate (the input register's clock-gate enable),
port[3].port_in.skid_valid, req_lanes.source[2].tile[0].credits and rsp_xbar.tile[0].buffer.filled.
Each lies on a loop that closes in one cycle. A port stage accepts or sends by the credit state of
all eight tiles, and the credit counter of each tile counts the port's sends; a reply buffer pops
on the grant of an arbiter that sees every buffer's head. With the counters and buffers at their
tiles, each such loop crosses up to 290 um of spine twice. In top-place-6 both ends of every loop
sat in the hub.

The repair reached -370.9 ps (worst endpoint tile[4] scan_in[3], a shift path timed at the
functional period as in top-place-2) and -77.6 ns after 2,950 iterations and 27 minutes, with all
1,388 endpoints still failing. It was stopped there, so the stage wrote no database and has no
stamp. The database that was judged below is the resized placement (3_4_place_resized.odb)
legalized by a side script (detailed_placement and optimize_mirroring only, no repair), which
reads -840.9 ps and -253.7 ns.

Global route of the placement
=============================

The place report (flow/dmu_top/place_report.tcl, run as an ORFS step on that database, 15 minutes
on 4 threads) routes without any repair::

    Layer   Resource   Demand    Usage (%)  Max H / Max V / Total Overflow
    M2       1876376   787268     41.96%        1 /  0 /  1
    M3       2348456   390736     16.64%        0 /  0 /  0
    M4       1798450   606300     33.71%        1 /  0 /  8
    M5       1742600   471015     27.03%        0 /  0 /  0
    M6       2184880   293187     13.42%        1 /  0 /  2
    M7       3214737   297310      9.25%        0 /  0 /  0
    Total   13165499  2845816     21.62%        3 /  0 / 11

No cell stands over a tile, 20 cells stand in a channel and none of them is a register. The
density picture shows the cells spread along the spine, with the boxes at the pins and at each
tile. The congestion map does not follow: the spine's routing usage still peaks between x = 220
and 400 um. The map's cells of the spine between the trace bands (values in percent of capacity,
read from the map's dump place_usage.csv):

.. list-table::
   :header-rows: 1

   * - Region of the spine
     - Map cells
     - Mean
     - 95%
     - Max
   * - hub, x = 250 to 375 um
     - 34,602
     - 83.0
     - 94.1
     - 103.0
   * - rest of the spine
     - 122,292
     - 59.5
     - 82.9
     - 100.0

The usage comes from the wires that pass through the middle, not from the cells placed there.
Every request lane runs from its register to all eight tiles, and every reply head runs from its
tile to the six destination registers, which stand at their pins over the two middle columns. A
placement moves the ends of these buses but not the fact that each of them crosses the cuts
beside the middle.

Summary
=======

.. list-table::
   :header-rows: 1

   * -
     - top-place-6
     - top-place-7
   * - global-route overflow
     - 0 at top-grt-2b after 12 extra passes (no figure at placement)
     - 11 after 10 extra passes (M4 8, M6 2, M2 1)
   * - hub usage against the rest of the spine (mean)
     - not measured
     - 83.0% against 59.5%
   * - setup WNS, TNS at placement
     - -1.8 ps, -0.002 ns after the repair
     - -840.7 ps, -148.7 ns before the repair; -370.9 ps, -77.6 ns when the repair was stopped
   * - cells over a tile, registers in a channel
     - not counted at placement; 70 link_merge registers at x = 440.9 um after route
     - 0, 0
   * - cells moved off a tile by grt_pre.tcl at placement
     - \-
     - 0 (no cell stands over a tile; the stage's repairs were not run)

The plan meets its geometric goals and fails the two that matter: the hub's routing usage stays
well above the rest of the spine, and the tile ends of the credit and reply loops cost 840 ps.
Placement alone therefore does not clear the hub. The loops need a register stage between the
middle and each half of the spine (an RTL change), after which the tile ends could stand at their
tiles without a single-cycle round trip.

Not run or not checked: the clock tree and the global-route stage on this placement (so what
grt_pre.tcl and grt_post.tcl move after the stage's repairs is not known), the region summary of
place_usage.tcl (added after the run; the table above was computed from the same dump), and the
same usage figures for top-place-6.
