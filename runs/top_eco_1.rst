============================
Timing ECO on the routed top
============================

top-route-4 left the top routed with 5 router markers, and its sign-off run (signoff-top-2 on
top-final-2) read setup -77.7 ps, hold -11.4 ps, 226 slew pins over 0.32 ns, port-register skew
54.5 ps and clock slew 115.1 ps. These were taken to the scripted ECO stage on the routed
database, `make top-final TOP_ECO=1 TOP_THREADS=12` with the routed tile's views, which until then
had run once, on the tile (tile-eco-1). Nine runs (top-eco-1 to -9) were made from the same routed
database (5_4_routed.odb of top-route-4). The repair part of the stage now works. Its incremental
detailed route does not: it stops with DRT-1231 at 60% of its first pass, so no ECO result was
routed, the stage stays on request, and the top's figures remain those of top-final-2.

Repair on the extracted wires
=============================

top-eco-9 read the routed top on its extracted wires with the committed constraints, the same
figures the sign-off run gives (setup -80.0 ps, hold -13.3 ps with the stage's 5 ps margin):

    clock eco: 9032 port registers, 224 more than 40.4 ps early
    clock eco: 1 buffers before port\[4\].port_in.head_gate.gate (ICGx2_ASAP7_75t_L), 112 registers from -54.5 to -19.9 ps off the mean
    clock eco: 1 buffers before port\[4\].port_in.skid_gate.gate (ICGx2_ASAP7_75t_R), 112 registers from -50.3 to -19.2 ps off the mean
    clock eco: 2 delay chains, 11 leaf buffers moved
    [INFO RSZ-0034] Found 201 slew violations.
    [INFO RSZ-0038] Inserted 145 buffers in 201 nets.
    final |  0 |  292 |  5 |  0 |  16 |  +0.0% |  -78.629 |  -64910.1 |  -78.6 |  1 | rsp_xbar.link\[0\].in_gate.gate/ENA
    [INFO RSZ-0046] Found 242 endpoints with hold violations.
    final |  2 |   11 |  0 |  +0.0% | -15.693 | -897.564 | trace_pipe.first[186]$_DFF_P_/D
    eco: 932 nets to route again

The clock repairs (flow/dmu_top/clock_eco.tcl) find the early port registers as sign-off measures
them, all 224 behind port 4's head and skid gates, and put one delay buffer before each gate. They
also move 11 leaf buffers whose sinks saw over 52 ps of slew to the middle of their sinks (merge
1's link registers, the tile reset stages, three tile_valid registers). The slew repair then fixed
all 201 nets, and the setup repair left one endpoint. Hold did not improve: the trace inputs have a
window of about 18 ps (trace_pipe.first[186]: setup -1.9 ps at SS and hold +16.9 ps at FF in
signoff-top-2), because the OCV derate moves the budget's reference register 46 ps later at SS and
28 ps earlier at FF, and the hold repair does not add a buffer that costs setup.

The setup endpoint left is the enable of link 0's reply clock gate. Its input buffer sits 49 um west
of the lrx0_rsp_valid pin (199.1, 291.5 um), beside the NAND that joins the valid with a signal from
the spine, and the gate itself is in the spine at (237.0, 186.3 um). The path runs 155 um of wire
for 188 ps after the input budget, against 72 ps of the gate's own setup at SS. Neither sizing nor
buffering reaches it; a register stage or the gate and its logic beside the pin are needed.

What the stage needed
=====================

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Cause and change
   * - top-eco-1
     - DPL-0036 on a hold buffer
     - the repair put buffers over the tiles; the stage now sources the top's placement rules
       (flow/dmu_top/grt_pre.tcl), which move such cells off the tiles first. The log also read
       "no estimated parasitics, using wire load models", so the repair timed its new nets without wires
   * - top-eco-2
     - RSZ-0074
     - estimates from the global route: the routes read back from the routed database do not reach
       every pin of some nets. Changed nets now get placement estimates, the rest their extracted wires
   * - top-eco-3
     - GRT-0703 in the setup repair
     - incremental global routing on the same routes. A global route after the repair keeps the
       guides of every net that has wires (no demand) and routes the rest
   * - top-eco-4
     - 6 overlaps after placement, 8 flops off the approved list
     - resized cells were locked in place, and the stage set no dont-use list. Cells whose master or
       place changed are now free, and the list is set. The setup repair had also taken out 178 hold
       buffers (hold then -18.3 ps on 274 endpoints), so it may no longer remove buffers
   * - top-eco-5
     - 1,413,446 markers at 30% of the first detailed pass, 35 GB (stopped)
     - reduced runs on the unchanged routed database: a fresh global route then 18 markers in the
       first tenth of the pass, an extraction in the same session 182,569. The parasitics are now
       extracted in a session of their own (flow/common/eco_extract.tcl)
   * - top-eco-6
     - EST-0104
     - the clock repairs make cells outside the repair; the estimates are now made again after them
   * - top-eco-7
     - DRT-1231 at 60% of the first pass, on port[5].port_in.skid[14]/SE
     - the flop's master, place and neighbours and its scan enable net (46 pins) are the same as in
       the routed database, and the net keeps its wires
   * - top-eco-8
     - the same
     - with a site of padding on either side of every new, resized or moved cell
   * - top-eco-9
     - the same
     - with access points from a pin access run before the route, taken as they are (-no_pin_access)

The padding and the pin access run were taken out again. The constraints are now read once, after
the extracted wires, because the budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read. Whether tile-eco-1's full first pass had the same
cause as top-eco-5 was not checked; the tile stage now extracts in its own session too.

top-eco-10: the failing path straightened and the whole top routed again
=========================================================================

Flow of 5fc4303 (make top-final TOP_ECO=1 TOP_THREADS=12, on top-route-4's routed database, the tile
of tile-route-7). Two changes to the stage, from the causes read in top-eco-9:

* The link 0 reply gate's enable (-78.6 ps after the repair) loses its time in wire: its input buffer
  and NAND stood in the channel at x = 150 um, 49 um west of the pin at (199.1, 291.5), and a BUFx24
  drove 155 um of wire back to the gate at (237.0, 186.3) (76.3 ps of wire, 229.6 ps of slew at the
  inverter; probe on top-route-4's database with its extracted wires). The gate's clock arrives
  562.8 ps after the edge, 216.9 ps before the reference register's 779.7 ps, so the enable has
  142.8 ps from the pin's budget to the gate. flow/common/eco_paths.tcl now moves each combinational
  cell on a path that still fails after the setup repair to the middle of its nets' median range
  (ten sweeps), the repair runs again, and every net whose pins changed or moved is timed from its
  placement, with the old extraction read without those nets (scripts/spef_drop_nets.py). A probe
  showed that without this the moved path kept its old wires (-80.0 ps before and after the move).
* The incremental route stopped with DRT-1231 three times (top-eco-7 to -9). With TOP_ECO_REROUTE=1
  the stage removes every signal wire and routes the block as the route stage does: access points,
  global route, detailed route with the stage's arguments, five passes as top-route-4.

What the log of top-eco-10 shows (5_4_eco.log):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - first repair, extracted wires
     - as top-eco-9: 201 slew nets, 145 buffers; 320 setup endpoints to 1 (the gate enable, -78.6 ps)
   * - straightening
     - 5 cells on 1 path moved: input buffer to (198.7, 271.1), NAND to (199.0, 250.3), its two
       buffers to (210.9, 229.2) and (223.4, 208.0), the inverter stays beside the gate
   * - timing with changed nets from placement
     - 872 changed nets, 718 of them dropped from the old extraction; worst setup -27.5 ps (trace
       input 169, link 1 valid to port 5's skid, the merges), 21 endpoints; the gate enable no
       longer among the worst
   * - second repair
     - 93 slew nets, then 21 setup endpoints to none (+0.1 ps) with 17 resized cells and 4 pin
       swaps, on placement estimates for the changed nets
   * - hold repair
     - 172 endpoints, 9 hold buffers; -13.3 ps left on link 1 reply word 68 (the 5 ps margin not
       met: the setup and hold window of these inputs, as in top-eco-9)
   * - placement
     - 89 cells moved off a tile before legalization, among them the input buffer and the NAND,
       which went back to the channel edge at x = 152.3 and 152.5 um; the two buffers went to the
       spine's edge at y = 190.4 um. The straightening puts cells on the line across the tile, and
       the tile rule then takes the nearest edge by wire and distance, so the path's gain after
       placement is known only from the routed database
   * - global route
     - 50,021 nets, no overflow on any layer (M2 41.6%, M3 20.4% usage), 1 min 47 s
   * - detailed route
     - passes 0 to 5: 28,569, 5,842, 4,429, 286, 39 and 2 markers (top-route-4: 28,510, 5,560,
       4,461, 293, 38 and 5), 2 h 6 min at 12 threads and 33.6 GB at most; left: 1 V4 cut spacing,
       1 M5 spacing
   * - final stage (6_finish.rpt, the flow's own extraction, not sign-off)
     - setup -74.25 ps on the same path (lrx0_rsp_valid to the link 0 reply gate's enable), TNS
       -0.447 ns (signoff-top-4 on top-final-2: -6.87 ns); hold -19.58 ps on merge 1's out_data

What was not done
=================

Sign-off and the own checks did not run on top-eco-10 before the session landed; its database
replaced top-final-2's in the build folder (top-final-2's results were copied aside). The path that
the straightening moved was put back in part by the tile rule (input buffer and NAND at the channel
edge, x = 152 um), and the final report still shows it at -74.25 ps: the straightening must keep
its cells off the tiles (the line from the pin to the gate crosses tile 1, so the buffer belongs in
the edge margin under the pin and the NAND at the spine's edge), or the valid needs a register
stage. The DRT-1231 in the router's incremental mode was not reduced to a case of its own; the
stage now avoids that mode on the top.
