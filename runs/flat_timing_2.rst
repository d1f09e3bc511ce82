=====================================================
Flat timing against the tile's views (flat-timing-2)
=====================================================

flat-timing-1 read top-final-1, with the tile of signoff-tile-3 in all eight tiles, and failed in
every session: setup -461.3 ps and hold -74.7 ps at the slow corner, hold -104.4 ps at the fast
corner, and 209 to 429 ps of clock skew across the tile boundaries. The top's sign-off on the same
database (signoff-top-1) read setup -297.8 ps and hold -27.7 ps. To compare path by path, a
hierarchical session (hier-ref-1) read the same top netlist and SPEF in OpenSTA with the tile's
Liberty view (dmu_tile_slow.lib, dmu_tile_fast.lib) in place of its netlist, and the same SDC. It
reads setup -357.1 ps at SS and hold -27.7 ps at FF (tile 1's lane_data[459], the endpoint that
sign-off reports). The other 59 ps of setup against sign-off were not traced: sign-off extracts its
own parasitics and reads its own copy of the kit's sequential Liberty. Every difference between
flat-timing-1 and hier-ref-1 in function mode has one of four causes, two in the flat check and two in
the design. Shift mode has a fifth, in the Liberty that both sessions read.

Port budgets
============

The top's SDC places its port budgets at the register nearest the mean clock arrival. In the flat
netlist the tiles' 55,576 registers (mean 861 to 962 ps at SS) outnumber the top's 8,352 (778.7 ps),
so the reference became tile[0].tile/source[5].queue.read_slot[5] and every budget moved 104 ps
later. The worst setup path of flat-timing-1 is such a port path::

    port[1].port_in.head[19]$_DFF_P_/D   1522.42  1983.73  -461.31   flat-timing-1
    port[1].port_in.head[19]$_DFF_P_/D   1522.42  1879.47  -357.05   hier-ref-1

and so are its hold failures (ltx1_req_data[54], -74.7 ps flat against +22.6 ps). The check now
disables the tiles' clock roots while it reads the SDC, so that the reference is one of the top's
registers, as in the top's flow and sign-off. It names the register in its log and fails if it lies
inside a tile.

Skew
====

flat-timing-1 took OpenSTA's clock skew of the worst path into each endpoint. That figure carries the
5% OCV derates on about 1 ns of unshared tree, and it counted the enable checks of clock gates: the
figures of 318 to 429 ps on tiles 0, 1, 4, 5 and 6 are tile registers into the gates of the reply
buffers (rsp_xbar.tile[0].buffer.head_gate.gate/ENA), whose clock pin sits ahead of its own
subtree. The check now reads each register's latency as the mean of its early and late arrival and
takes the skew of register pairs only. It also gives each tile's balance, the mean latency of its
registers less that of the top's.

The skew still fails, and the hierarchical session agrees with it. The tile pins are reached at
the same time in both sessions (555 to 559 ps and 655 ps at SS), and inside a tile the registers sit
216 to 336 ps after the pin, 306 ps on average (the view gives 201 to 332 ps). The tiles' registers
are therefore late against the top's:

.. list-table::
   :header-rows: 1

   * - Tiles
     - Tile pin, SS (ps)
     - Balance, SS (ps)
     - Balance, FF (ps)
     - Worst register pair, SS (ps)
   * - 0, 1, 4, 5
     - 655
     - 182 to 184
     - 151
     - 252.8
   * - 2, 3, 6, 7
     - 555 to 559
     - 82 to 88
     - 66 to 71
     - 157.6

The tree of top-cts-2 was balanced to 9.3 ps on placement estimates (flow/dmu_top/tile_clock.tcl
runs estimate_parasitics -placement) and not again after routing. The routed net from tile_clock_0
has 5.7 kOhm to tile_clock_0_0 (tiles 0, 1, 4 and 5) and 4.0 kOhm to tile_clock_1_0, 405 um of wire
on M2 to M7 with 120 vias and 449 ps of slew at tile_clock_0_0, so the two halves of the H-tree are
97 ps apart at the tile pins. The flow's stages were not changed here. The proposed change is to
split each branch of the H-tree with repeaters and to repeat the delay-chain step of
tile_clock.tcl against the global route's parasitics in the global-route stage, with the balance
taken at the mean of early and late arrival.

Tile views
==========

With budgets and skew read alike, the setup and hold slack through each tile pin still differ
(slow corner, 5,112 tile inputs, worst path through each pin). Flat setup is lower by 92.5 ps at the
median, and the difference follows the slew at the tile pin (570 pins of tile 0 with their slew):

.. list-table::
   :header-rows: 1

   * - Slew at the tile pin (ps)
     - Pins
     - Flat less hierarchical setup slack, median (ps)
   * - under 100
     - 6
     - -28.2
   * - 100 to 200
     - 20
     - -76.5
   * - 200 to 320
     - 133
     - -106.1
   * - 320 to 600
     - 389
     - -136.2
   * - over 600
     - 14
     - -209.0

The view's setup and hold checks are scalar, taken with no slew at the data pin and at core_clk
(flow/common/abstract.tcl writes the view with write_timing_model after an SDC without drivers), and
the view puts no slew limit on its inputs. The worst setup path into tile 3 shows it::

    place23517/Y (BUFx3)         59.9 fF  117.4 ps slew
    tile[3].tile/hold3402/A               879.4 ps slew, 291.3 ps wire
    tile[3].tile/hold3402/Y (HB4xp67)     371.7 ps
    slack -212.2 ps flat, +76.0 ps through the view (setup check -126.6 ps fall, -156.7 ps rise)

The BUFx3 drives lane_data[362] of three tiles, and neither the top's repair nor sign-off's slew check
sees the 913 ps at the tile pin, because the view has no limit there. On hold the view is pessimistic
for slow data edges (flat higher by 28 ps at the median at SS) and optimistic for the clock edge: the
FF path into tile 1's lane_data[459] reads -27.7 ps through the view and -39.8 ps flat. Of the
12.1 ps, 2.7 ps lie at the pin (the clock arrives at 485.2 ps against 482.5 ps, with the real clock
loads in place of the view's 6.44 fF) and 8.5 ps inside the tile, where the view's check is taken
with no slew at core_clk and the real pin sees 39.9 ps. The abstract was not changed here. The
proposed change is to write the view with set_input_transition on the data inputs and on core_clk at
the slews the top is held to, and to hold the top to them with set_max_transition on the tile pins in
the top's constraints.

Hold buffers on both sides
==========================

Of the 1,210 hold paths read through each tile (the worst into each endpoint), 454 to 468 pass a hold
buffer of the top and one of the tile (3,660 of 9,680 at SS, 3,659 at FF). The tile pads its inputs
against its own budget (no minimum delay before its mean register), and the top pads them against the
view's hold checks (118 ps on the path below), which carry the tile's late clock. The FF path into
tile 1 has both: hold33150 and hold33151 in the top (76.5 ps), hold3356 and the port buffer input401
(an HB3xp67) in the tile (77.8 ps). It still fails by 39.8 ps, because the tile register is clocked
253 ps after the top's on this path (early launch against late capture). How much of the top's share
a balanced tree would remove was not measured.

Shift mode
==========

In shift mode scan_en holds the SE pin of every clock gate high. With the kit's Liberty, whose
falling arc from CLK to GCLK carries a when condition, OpenSTA then passes only the falling edge
through the gates (req_lanes.source[4].gate.gate/GCLK has a falling arrival at 5,712 ps and no
rising one at SS), and 58,889 of the 60,696 core_clk registers get no rising edge. flat-timing-1's
shift figures left those registers out, and so does hier-ref-1, which reads the same Liberty.
Sign-off reads a copy of the kit's sequential Liberty without that condition. The check now fails a
session in which a core_clk register gets no rising edge, so both shift sessions fail on clocks
until the flat check reads Liberty that passes both edges.

Figures
=======

flat-timing-2 is `make flat-timing` with the check of this record (commit 5628fdc), on the same
databases and netlists. hier-ref-1 is an OpenSTA session per corner and mode that reads the kit's
Liberty and dmu_tile_<corner>.lib, links build/flat/dmu_top.v alone, reads the same SDC with
propagated clocks and the top's SPEF.

.. list-table::
   :header-rows: 1

   * - Session
     - flat-timing-1 setup, hold (ps)
     - flat-timing-2 setup, hold (ps)
     - hier-ref-1 setup, hold (ps)
     - flat-timing-2 worst register pair (ps)
   * - slow, func
     - -461.3, -74.7
     - -355.2, +23.4
     - -357.1, +22.6
     - 252.8
   * - slow, shift
     - +82.9, +28.2
     - +82.9, +28.2, clocks fail (58,889 registers without a rising edge)
     - +82.9, +28.2
     - 201.3, on the 496 endpoints a tile that are timed
   * - fast, func
     - -73.0, -104.4
     - +27.9, -39.8
     - +27.9, -27.7
     - 187.4
   * - fast, shift
     - +396.4, -99.7
     - +396.4, -25.1, clocks fail
     - +396.4, -7.2
     - 161.5, on the 496 endpoints a tile that are timed

Port paths now agree within 2 ps. The rest of each difference is the view's (setup into a tile, and
hold at FF, traced on the path into tile 1 only) and the tree's (skew), as above. `make flat-timing-bad` still fails on its two bad inputs
(a missing tile netlist, and setup -785.1 ps with core_clk at 200 ps).

Approved cells
==============

The five SDFHx2_ASAP7_75t_SL flops of top-final-1 are on the dont-use list as written
(build/cells/dont_use.txt, line 288), and the top's flow passes the list to every stage in
DONT_USE_CELLS. Two causes put them in the database.

The placement stage never applies the list. ORFS's detailed-placement script calls no set_dont_use,
and the flow's hook after it (flow/dmu_top/place_repair.tcl) runs repair_timing with its
threshold-voltage moves in that session. The two flops that the record of top-final-1 assigned to
the clock-tree stage were already in the placed database (3_place.odb:
merge[1].link_merge.out_data[35] and rsp_xbar.link[0].buffer.head_valid), and the clock-tree
stage added none.

The later stages do set it: ORFS's cts.tcl at line 34, ahead of the tree and of the repair in
cts_post.tcl, and global_route.tcl at lines 47 and 48, after grt_pre.tcl and ahead of the stage's
repairs and grt_post.tcl. Yet the global-route stage's repair_timing moved four SDFHx2_ASAP7_75t_L flops to SDFHx2_ASAP7_75t_SL (out_data[101] and [111],
port[5].port_in.head_valid, rsp_xbar.link[0].in_valid), and moved the earlier head_valid on to
SDFHx4_ASAP7_75t_L. OpenROAD's repair_timing honours set_dont_use until a cell on the excluded master
is already in the design, and after that its threshold-voltage moves use that master. The case in
tests/cases/vt_swap_dont_use (`make vt-swap-case`, a ring of four SDFHx2 flops at 200 ps with the
project's list, repaired as the top's stages do) shows it:

.. list-table::
   :header-rows: 1

   * - Start
     - Flops after repair_timing
   * - four SDFHx2_ASAP7_75t_L
     - three SDFHx4_ASAP7_75t_L, one SDFHx2_ASAP7_75t_L
   * - three SDFHx2_ASAP7_75t_L, one SDFHx2_ASAP7_75t_SL
     - one SDFHx4_ASAP7_75t_L, one SDFHx2_ASAP7_75t_L, two SDFHx2_ASAP7_75t_SL

In a first form of the case (SDFHx2_ASAP7_75t_R flops at 250 ps) the repair took all four to
SDFHx2_ASAP7_75t_SL without the list and to SDFHx2_ASAP7_75t_L with it. On the top's clock-tree
database (4_cts.odb with its two SL flops, placement parasitics, the list set, a setup repair with
the stage's options) the same repair_timing went from -217.0 ps to -20.1 ps and left 8 SL flops:
seven new ones (among them port[0].port_in.head_valid, regs.stripe_above[1] and running) and
out_data[35], while rsp_xbar.link[0].buffer.head_valid moved off SL.

The first cause is the flow's. The proposed fix, not made here, is a line ahead of line 4 of
flow/dmu_top/place_repair.tcl::

    source $::env(DMU_ROOT)/flow/common/dont_use.tcl

with flow/common/dont_use.tcl added to TOP_PLACE_INPUTS (mk/flow_top.mk, line 30) so that the stage
runs again, and the swap back of the other repairs (approved.tcl, dmu_restore_approved) after its
line 5. The second cause is a fault of the tool. The swap back after each repair
(flow/common/approved.tcl) stays as its stand-in, and with the placement stage fixed no SL flop is
left in the design to start it.

Not checked
===========

The flat check was not run on the rebuilt tile (tile-route-5), and the proposed changes to the tree
and the views were not tried. hier-ref-1 is the top's netlist with the views in OpenSTA, read with
the flow's SPEF, not sign-off's. The OpenROAD source was not available, so the tool's fault is shown
by the case and the top's database only.
