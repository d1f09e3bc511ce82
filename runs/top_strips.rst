============================================================
Row strips for the port buffers at the north and south edges
============================================================

Cause
=====

signoff-top-9 (top-final-7) read output setup -105.7 ps at sw0_slot[3] and 209 slew pins, most
of them output port nets (runs/rebuild_5.rst). On top-final-7's database the port buffer of
sw0_slot[3] stands in the channel between tiles 4 and 5, 56 um west of its pin, and is driven
across the tile row through 42 fF with 410 ps of slew. The core's rows stopped at the tiles'
outer edges (core from y = 5.13 um, bottom tiles from 5.13 um), so a buffer of a north or south
pin could only stand in a channel or in the spine, although the plan says that the edge margins
hold the port buffers of their edges (doc/plan.rst, Floorplan, Top).

Change
======

* flow/dmu_top/geometry.tcl: the core's rows go on into a strip of 16 rows (4.32 um) along the
  north and south die edges, from 0.81 um inside the edge to the tiles' outer edges. The die
  does not change (592.056 x 292.14 um).
* flow/dmu_top/pdn.tcl: the grid is unchanged. At 0.81 um each strip holds one whole M6 strap pair
  of the grid's own pattern (centred at 1.380 and 290.760 um); the script now stops the floorplan
  if a strip holds none. Read on the probe's floorplan database, each strip's pair carries 110
  M5-to-M6 via arrays and 109 to 110 M6-to-M7 arrays per rail, so the strip rails reach the M7
  straps and the mesh above.
* flow/dmu_top/edge_blockages.tcl (before global placement): the strips are blocked.
* flow/dmu_top/edge_buffers.tcl (after global placement): the blockages go, each north or south
  port buffer moves in line with its pin into one of the three rows nearest its edge and joins the
  group of a fence (an exclusive region) over the strips; every other cell found in a strip moves
  to the spine's edge in line with where it stood.
* flow/dmu_top/grt_pre.tcl (the detailed placement rule of the tree, global-route and ECO stages,
  and now of the placement stage too): a repeater that a repair puts between an edge input pin
  and its port buffer joins the fence group in line with its pin, and the rule that moves cells off
  a tile no longer moves a cell into a fence it does not belong to.

Probes
======

All in a second checkout with its own build folder, from synthesis on 3 to 4 threads, beside the
first ECO and sign-off of the main build. Timing below is OpenROAD on the placement estimates with
the flow SDC (a probe script, not sign-off), compared with top-place of the same flow without the
strips (the main build's 3_place.odb, top-grt-13's placement).

.. list-table::
   :header-rows: 1

   * - Run
     - change
     - result
   * - strip-place-1
     - geometry, grid check, port buffers moved into the strips
     - stopped: the new script's variable collided with the scan stitch's (both hooks run in one procedure)
   * - strip-place-2
     - the buffers in an exclusive region, the strips under a soft blockage during global placement
     - placed. 1,574 buffers in the strips, but 218 inverters (those that drive output port buffers) stood in the strips after global placement and 328 after legalizing: the legaliser reads a fence from a group, not from a region's own instance list, and the placer does not keep out of a soft blockage. sw0_slot[3] +230.7 ps (-0.3 ps without the strips); worst edge output -2.7 ps (ltx1_req_data[100], a register driving 43 fF across the tile)
   * - strip-place-3
     - hard blockage during global placement, a fence group
     - stopped in legalizing with DPL-0036 on 345 cells: 142 inverters that the placer had still pulled into the strips, blockage or not, and cells over the tiles (wire buffers of the placement repair on the nets between strips and spine, and AHB registers pulled towards their north-east pins), beyond the stock reach of 27 um
   * - strip-place-4
     - other cells in the strips moved to the spine's edge (228); the placement stage uses the move-off-tile rule (854 moved)
     - placed: only the 1,679 port buffers in the strips. Setup -1.1 ps (main -0.3 ps); 62 slew pins over 320 ps on the estimate (main 20), led by output port buffers' inputs: the inverters moved to the spine's edge drive the wire across the tile row, for the later repairs
   * - strip-grt-3
     - as strip-place-4, through the tree stage and global route
     - global route stopped with GRT-0116: 20 overflows over tile 2's north-west corner (y = 272 um). The tree stage's hold repair had put its buffers on the input port nets of lrx1 between pin and port buffer, and legalizing had moved them out of the strip into the channel at x = 298 um, so each pin's wire ran across the tile to the channel and back
   * - strip-grt-4
     - repeaters on an input's pin side join the fence (769 at the tree stage)
     - its first global route had no overflow; stopped by hand during its hold repair to free memory for the second ECO's route and a sign-off run
   * - strip-grt-5
     - as strip-grt-4
     - global route without overflow (usage 20.85%, main 21.23%); repair_design 61 slew nets (main 66); setup repair found 63 endpoints (main 126); stopped in the stage's delay-cell step by a fault of that step: the setup path search returned two path ends for one pin and the script took one. The step now takes the worst of them (flow/common/hold_cells.tcl)
   * - strip-grt-6
     - as strip-grt-5, with the delay-cell step fixed
     - global route without overflow, but setup -96.4 ps, TNS -1.04 ns and hold -58.9 ps (trace_pipe.first[27]) after the stage's repairs, with 384 trace endpoints left by the delay-cell step, against -33.9 ps, -0.06 ns, -18.1 ps and 32 left in top-grt-13. The slew list named the cause: tile_clock_0/A and clock_delay_0_0/A at 842 ps. The rule that moves an edge input's pin-side repeaters into the strip had followed core_clk's own pin through its clock trunk buffers (single-load buffers, the walk's only test) and put them at the pin, so the trunk's last buffer drove the whole way to the tiles. The rule now moves a chain only where it ends at a port buffer of the strip
   * - strip-grt-7
     - the chain rule fixed (8 threads, from the floorplan)
     - global route without overflow (20.85%); repair_design 60 slew nets, 73 buffers; setup repair found 25 endpoints (top-grt-13: 126); the tree stage's hold repair had put 827 delay cells on input pin nets, which joined the strips, and 153 more at global route; the delay-cell step placed 475 cells at 415 endpoints and left 27 (top-grt-13: 457, 356, 32). After the stage: setup -113.9 ps, TNS -2.03 ns, hold -30.7 ps, against -33.9 ps, -0.06 ns and -18.1 ps in top-grt-13

Reading of strip-grt-7
======================

The failing endpoints are the skid registers of the link receive ports (port[5] and port[4],
lrx1 and lrx0, north edge), -132.7 ps at worst on the probe's placement estimate. The worst path,
lrx1_req_data[38], runs from the pin through a tree-stage delay cell in the strip (HB4xp67,
108.7 ps), the port buffer (BUFx4, 21.6 fF across the tile row, 53.0 ps), and a second HB4xp67
that the tree stage's hold repair had put right after the port buffer: legalizing left it outside
the strip, where it drives 11.3 fF with 201.6 ps of slew (256.6 ps). Without the strips, the
external driver of the budget drives the wire to a port buffer beside the receiving registers,
and these inputs read -41.3 ps at sign-off with the first ECO (signoff-top-10). So the strips
trade the output nets (sw0_slot[3] from -0.3 to +230.7 ps at placement) for the link inputs.

Decision and next step
======================

Judged at global route, the strips as built are worse: the flow leaves them out by default
(``DMU_EDGE_STRIPS ?= 0`` in mk/flow_top.mk, which keeps the floorplan of top-final-8 exactly:
the same rows, tap cells and grid, read on a floorplan built each way at 7c5bc18). The next
attempt keeps the outputs' buffers in the strips and gives the inputs theirs beside the receiving
registers, or places the inputs' hold cells at the registers (the delay-cell step does) instead of
after the port buffer. No detailed route was made with the strips.

