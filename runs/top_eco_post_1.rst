=====================================
Second timing ECO on the rerouted top
=====================================

The first timing ECO (flow/common/eco.tcl) repairs the routed top on its extracted wires and then
routes the whole top again. The new route gives every net new wires, so the repair does not carry
over: top-eco-12 repaired setup to +0.3 ps on its estimates, and sign-off of its route
(signoff-top-7 on top-final-5) read setup -58.2 ps, hold -21.4 ps at FF, 96 slew pins and clock
slew of 252.7 ps at one tile reset stage. This record covers the readings of top-final-5 that led
to a second ECO stage, ``top-eco-post`` in mk/flow_top.mk (flow/common/eco_post_extract.tcl,
eco_post.tcl, eco_post_route.tcl and flow/dmu_top/clock_post.tcl), which repairs on the wires of
the first ECO's route and routes again only the nets it touched, with the cells beside them.

The readings and the two trial runs below were made on top-final-5's database and signoff-top-7's
inputs in one session. The machine was replaced before they landed; their logs went with it, and
the figures here are those read in that session.

Readings of top-final-5
=======================

The trace inputs: the earlier reading was wrong
-----------------------------------------------

runs/top_rebuild_3.rst (The trace inputs) read the trace input paths on top-route-6 with the first
ECO's own extraction and concluded that they leave no window for delay cells. A probe with
sign-off's own constraints and parasitics of signoff-top-7, one corner a session, read otherwise:

- 130 of the 384 trace_pipe.first endpoints fail hold at FF, the worst trace_in[10] at -21.4 ps,
  whose setup slack at SS is +105.9 ps;
- every failing endpoint has a setup slack at SS of at least 2.5 times its hold deficit; the
  smallest sum of setup and hold slack among them is 18.1 ps.

So a delay cell whose slow-to-fast delay ratio is under 2.5 closes hold without failing setup.
The earlier reading took the worst setup path (trace_in[289]) and the worst hold path
(trace_in[71]) as one window; they are different endpoints. The failures came from the ECO
itself: its setup repair swapped the HB4xp67_R hold cells on these paths to BUFx4_SL, and its hold
repair then did not fix them (RSZ-0064, 280 to 540 iterations, worst slack unchanged).

Delay ratios of the candidate cells, slow over fast, at 15 ps input slew and 1.5 fF load, read from
the kit's Liberty in the same session:

.. list-table::
   :header-rows: 1

   * - cell
     - RVT (R)
     - LVT (L)
     - SLVT (SL)
   * - HB4xp67
     - 1.98
     - 1.79
     - 1.67
   * - HB1xp67
     - 1.95
     - 1.84
     - 1.76
   * - BUFx4
     - 1.73
     - 1.59
     - 1.50

The SLVT hold buffers have the lowest ratio of the hold cells, so the second ECO uses HB4xp67_SL and
HB1xp67_SL, at the endpoint's own pin. The trace registers are clocked through clkbuf_regs_0 and
the BUFx12 stages of the clock_trunk_7_net_regs tree, the budget's reference register through an
ICG and a BUFx4 delay branch; port skew passes (trace_pipe.first[251] 37.4 ps early at SS).

Clock slew at tile_reset[4].stage
---------------------------------

signoff-top-7 read 252.7 ps at TT on tile_reset[4].stage.stage/CLK. In top-final-5's database that
pin, at (80.4, 149.0) um, lies 166 um from its leaf buffer clkbuf_leaf_22_clock_trunk_7_net_regs
at (247, 150) um, whose five other sinks lie within 4 um of the leaf. The first ECO's clock step,
which moves a slow leaf to the median of its sinks, had moved that leaf from x = 214.8 to 247.4 um,
further from the far pin. tile_reset[0] and [7] lie 72 and 57 um from their leaves. A median move
cannot help such a pin, so the second ECO gives it a chain of its own (flow/dmu_top/clock_post.tcl:
a BUFx12 beside the leaf and one every 50 um on the line to the pin).

Setup at tile 0's scan input
----------------------------

The worst setup path, -58.2 ps, runs from the scan_in ports at the north-east corner
(x = 576 to 582 um, y = 291.5 um) to tile 0's scan_in pin at (81, 191) um: about 600 um through
repeaters 130 to 157 um apart, each segment's delay mostly wire (about 130 ps). On pc2_data[63]
the hold buffer (HB4xp67) stands mid-route at (298.7, 55) um driving 60 um, and the input buffer
stands 109 um from the pin.

Slew and net lengths
--------------------

The worst slew pins at SS in signoff-top-7 were rsp_xbar.link[0].in_word[51]/D (0.500 ns),
input841/A, hold34807/Y, output1652/A and tile 6's lane_data pins. The nets of top-final-5 by
half-perimeter length, 50 um bins: 0 to 50 um 35,774; 50 to 100 um 6,047; 100 to 150 um 5,217;
150 to 200 um 615; 200 to 250 um 23; 250 um and more 3.

The stage
=========

``make top-eco-post`` (part of ``make top-final`` unless TOP_ECO_POST=0) runs on the first ECO's
routed database, kept as 5_4_eco_routed.odb:

1. eco_post_extract.tcl extracts it in a session of its own (5_5_post_before.spef);
2. eco_post.tcl reads it on those wires with the flow's constraints, runs the clock step
   (clock_post.tcl), repairs slew and capacitance with a 15% margin (the new nets are timed on
   their placement), setup with a 10 ps margin, hold with a 5 ps margin, and then puts SLVT hold
   buffers at each hold endpoint left, the mix of up to three HB4xp67 and four HB1xp67 whose
   fast delay (29 and 12 ps with the early derate) covers the margin at the lowest slow delay
   (57 and 26 ps with the late derate), and only where the endpoint's setup slack keeps the setup
   margin (failing that, the mix that covers hold without the margin); every changed net is then
   timed on its estimate with the rest on the extracted wires (scripts/spef_drop_nets.py); only
   new, resized and moved cells are placed; the nets whose pins changed or moved, and the nets of
   every cell within two sites in the same row of a changed cell, are listed;
3. eco_post_route.tcl removes the wires of the listed nets and routes them with the route stage's
   pin access and via arguments (the first ECO's incremental route ran without them and stopped
   with DRT-1231, runs/top_eco_1.rst). Where the router still stops with DRT-1231 on a pin, the
   recipe adds that pin's net and routes again, three attempts at most.

Trial runs on top-final-5
-------------------------

Two trial runs of the repair part (eco-post-test-1 and -2) were made on top-final-5's database
before the stage was finished; neither was routed.

- eco-post-test-1, the clock step alone: chains for tile_valid[12] (35.9 um, 1 buffer),
  tile_valid[45] (67.5 um, 2), tile_reset[0] (75 um, 2), tile_reset[4] (167.8 um, 262 ps,
  4 buffers), tile_reset[7] (65.9 um, 2). It also gave tile 6's clock pin two buffers, which would
  have made that tile late against the top's registers; the step now leaves tile pins and the
  tile H-tree's buffers alone.
- eco-post-test-2, the whole repair: before it setup -58.7 ps, hold -21.4 ps, TNS -751.2 ps;
  repair_design put 264 buffers in 260 nets (263 slew, 2 capacitance); setup repair reached -8.3 ps
  on its estimates (2 endpoints, tile 0's scan_in[0]); the hold repair found 281 endpoints and made
  no progress (-21.7 ps); the hold cells then went to 236 endpoints (236 cells, 253 of the 281
  on the trace inputs) and 19 were left (hold about -9.8 ps, setup 57 to 64 ps, against 57 ps for
  one HB4xp67); 109 cells were moved off the tiles; 5,592 nets were listed to route again, 4,390
  of them beside a changed cell. The repair part took about 10 minutes on 2 threads.

Two faults found in eco-post-test-2 were fixed before the stage ran whole: the report after the
repair read the whole extraction back, which put the changed nets on their old wires (setup
-91.0 ps, hold -31.4 ps against the repair's -8.3 ps), so the changed nets are now dropped from the
extraction first; and one HB4xp67 per 29 ps of deficit left the 19 endpoints above, where a mix with
HB1xp67 (26 ps at SS) fits their setup slack. A first version of the hold-cell step crashed: it read
a path's end after a later search had freed it; the path ends are now read first.

Trial on the rebuilt top (eco-post-test-3)
------------------------------------------

The repair part of the stage (eco_post_extract.tcl and eco_post.tcl, 2 threads, 6 min 44 s) ran
on a copy of the rebuilt top's routed database (top-route-7, runs/rebuild_4.rst) in a probe
folder, with the stage's own settings, at da4c1f8. It ran on the route stage's database, not on
the first ECO's, which was still routing. Its log reads::

    eco post: before the repair      worst slack max -50.4 / min -8.5 / tns max -905.8
    clock post: 16 clock pins given a chain of their own
      (tile_reset[4].stage.stage/CLK 187.1 ps, 135.7 um from its leaf: 3 buffers;
       tile_reset[0] and [7], tile_valid[12] and [45]: 2 each; 11 others 1 or 2)
    eco post: 31 changed nets estimated from their placement (clock)
    [INFO RSZ-0034] Found 321 slew violations.  [INFO RSZ-0038] Inserted 329 buffers in 314 nets.
    [INFO RSZ-0094] Found 155 endpoints with setup violations.
        final | ... | -45.412 | ... | 1 | tile\[4\].tile/scan_in[0]
    [INFO RSZ-0046] Found 244 endpoints with hold violations.  [WARNING RSZ-0064]
        final | 0 | 24 | ... | -16.139 | -912.279 | trace_pipe.first[10]$_DFF_P_/D
    eco post hold: 220 endpoints given 274 delay cells, 0 left
    eco post: 1468 changed nets estimated from their placement (repair)
    eco post: after the repair, before placement   worst slack max -45.4 / min -65.3 / tns max -51.9
    dmu_top: 159 cells moved off a tile before detailed placement
    eco post: 5838 nets to route again (4372 of them beside a changed cell)

The repair and the hold cells work as written (setup from 155 failing endpoints to 1, the hold
cells closed every trace endpoint that the hold repair left), but after them the read on the
extracted wires gives hold -65.3 ps. A probe session on the stage's placed database
(5_5_post_placed.odb, the kept extraction, the flow's constraints read again) reads -65.7 ps on
pc2_data[25] into port[2].port_in.skid[25] at FF: the budget's reference register
port[1].port_in.link_word[79] clocked at 755.2 ps (early), the skid register at 861.9 ps (late,
through three gate-balance delay buffers and port 2's skid gate), and 56 ps of data path through
hold34628 (HB1xp67_R) and input774. Neither cell is named in the repair's log, so the 57 ps that
hold lost against the start was not traced to a step: the candidates are the clock nets'
parasitics after the extraction is read again without the changed nets, and the choice of the
reference register when the constraints are read again. Three more probe sessions narrowed it:

- top-route-7's own database on the whole extraction, the same path: +85.3 ps, hold34628 an
  HB4xp67_R driving 12.6 fF (89.2 ps), the reference register clocked at 454.1 ps and the skid
  register at 513.0 ps; worst hold -8.5 ps, as at the stage's start;
- the stage's placed database on the whole extraction (not the kept one): worst hold -35.6 ps;
- top-route-7's own database, with no repair at all, on the kept extraction (the 814 changed nets
  dropped and estimated from their placement): worst hold -70.8 ps.

So most of the loss comes from the changed nets, not from the cells that the repair added. On this
path both nets changed: in top-route-7's database hold34628 (HB4xp67_R) stands at (299.0, 54.0) um
and input774 at (305.1, 107.7) um, 54 um apart, and in the repaired database hold34628 is an
HB1xp67_R whose output net reads 0.4 fF, which is the load pin alone.

The cause is the stage's own read, not the repair. A probe on top-route-7's database printed the
net with report_net: after ``estimate_parasitics -placement`` net34626 has 10.32 fF of wire, and
after ``read_spef`` of the filtered extraction 0.00 fF. read_spef drops every parasitic it does
not read, the estimates included, so each changed net left out of the file was timed with no wire
at all. The fix writes the estimates to a SPEF (``estimate_parasitics -placement -spef_file``, one
file per corner) and puts the changed nets' estimated sections in place of their extracted ones
(``scripts/spef_drop_nets.py --insert``, which scales the estimate's FF and KOHM to the
extraction's PF and OHM and fails when a listed net is missing; its first run on these files
failed on the units, as it should). On top-route-7's database the merged file reads hold -8.6 ps,
against -8.5 ps on the whole extraction and -70.8 ps on the filtered one. The changed-net lists
now leave out the supply nets. The -65.7 ps path was labelled with the fast corner while its
cells' delays are the slow library's (report_dcalc gives clock_trunk_0, a BUFx12_ASAP7_75t_L,
21.6 ps at fast and 40.4 ps at slow, and the path lists 38.0 ps); that was not followed further.

The first ECO (flow/common/eco.tcl) read the extraction in the same way after its straightening
step, so its second repair timed the straightened nets with no wire: this is one reason why its
repair did not carry over to sign-off (top-eco-12: +0.3 ps on its estimates, signoff-top-7:
-58.2 ps). It now uses the same merged read. The first ECO running at the time of this record
(top-eco-13) started before the fix.

Trial with the merged read (eco-post-test-4)
--------------------------------------------

The same trial, with the fixed read, on the same copy of top-route-7 (8 min 31 s)::

    eco post: before the repair      worst slack max -50.4 / min -8.5 / tns max -905.8
    spef_drop_nets: 31 nets listed, 6 in the SPEF, 6 dropped      (the clock step's nets)
    [INFO RSZ-0034] Found 321 slew violations.  [INFO RSZ-0038] Inserted 329 buffers in 314 nets.
    [INFO RSZ-0094] Found 154 endpoints with setup violations.
        final | ... | -45.412 | ... | 1 | tile\[4\].tile/scan_in[0]
    [INFO RSZ-0046] Found 243 endpoints with hold violations.
        final | 0 | 25 | ... | -16.139 | -912.279 | trace_pipe.first[10]$_DFF_P_/D
    eco post hold: 221 endpoints given 275 delay cells, 0 left
    spef_drop_nets: 1474 nets inserted from .../5_5_post_estimate_slow.spef (and _fast)
    eco post: after the repair, before placement   worst slack max -45.4 / min +1.7 / tns max -90.2
    eco post: 5846 nets to route again (4372 of them beside a changed cell)

Hold is met on the estimates, and setup fails at one endpoint, tile 4's scan_in[0] (-45.4 ps):
its path from scan_in[16] crosses the spine through five BUFx12f/BUFx6f repeaters of 83 to 114 ps
each, and neither the repair nor sizing shortens it. The stage's route part has not run, so it
stays off by default.
