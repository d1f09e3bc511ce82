==============================
Urukan-DMU integration notes
==============================

The DMU is delivered as one hard macro, dmu_top, which contains eight placed
instances of the hardened tile dmu_tile. The chip instantiates dmu_top alone.
The macro is 592.056 x 292.14 um, routes its signals on M1 to M7 and has its
supply pins on M9. The tile is 137.16 x 95.85 um, routes on M1 to M5 and has
its supply pins on M5. The ports, registers and reset behaviour are specified
in the interface specification, and the sizes are derived in the plan.

Unless a table names another run, the tile's figures below come from run
tile-route-7 (commit 8a62de0, with the tile's flow of 8425c38) and its
sign-off, signoff-tile-7, which passes. The top's figures come from run
top-final-2 and its sign-off run signoff-top-3 (configuration of commit
17b1f3e). top-final-2 is the fill, extraction and GDS of top-route-4 (flow
commit 24b0b0e) and contains the tile of tile-route-7 in all eight places.
top-route-4 was bounded at six detailed-route passes and left 5 router
markers in the hub.

dmu_top is not signed off. Its newest layout is top-final-13 (RTL of
4dbb75b, with the first-step placement), which no sign-off run has read.
The cell counts and the views below are of top-final-12 (RTL of 357c3ca,
flow of 4838f89, signoff-top-15), which lacks that change. The other tables below are of top-final-2. The top has since been built again twice: with the link reply change of
de7877b (top-final-3, signoff-top-5), and with the corrected tile abstract at 4aecdec
(top-final-4 without the timing ECO, signoff-top-6; top-final-5 through it, signoff-top-7). Their
open rows are listed in `Known weaknesses and open items`_; their views have not been written.

Outline and pins
================

Every pin lies on the die edge. The pins of a group are in bit order, bit 0
first, from west to east on the north and south edges and from south to north
on the west and east edges. The table is read from the LEF of top-final-2
(views-2).

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 12 24

   * - Edge
     - Pins, in order along the edge
     - Layer
     - Pitch (um)
     - Centres (um)
   * - south
     - pc0 (valid, ready, data), sw0 (valid, err, slot, data), then pc1, sw1,
       pc2, sw2, pc3 and sw3 alike
     - M5
     - 0.336
     - x = 167.196 to 424.908
   * - north
     - lrx0 (req_valid, req_ready, req_data, rsp_valid, rsp_ready, rsp_data),
       ltx0 (up, req_valid, req_credit, req_data, rsp_valid, rsp_credit,
       rsp_data), then lrx1 and ltx1 alike
     - M5
     - 0.336
     - x = 160.812 to 431.292
   * - north, east end
     - ahb_hrdata, ahb_hresp, ahb_hreadyout, ahb_hready, ahb_hwdata,
       ahb_haddr, ahb_hsize, ahb_hwrite, ahb_htrans, ahb_hsel, scan_out,
       scan_in, scan_en, test_mode, ahb_hresetn, core_rst_n, ahb_hclk,
       core_clk
     - M5
     - 0.240
     - x = 547.308 to 586.428
   * - west
     - trace_in[0] to trace_in[383]
     - M4
     - 0.192
     - y = 109.308 to 182.844
   * - east
     - trace_out[0] to trace_out[383]
     - M4
     - 0.192
     - y = 109.308 to 182.844

The trace bus passes straight through the block in the neighbours' pin order.
trace_in[i] and trace_out[i] lie at the same height, so bit i arrives from the
west neighbour and leaves for the east neighbour on the same M4 track, with no
crossing on either side. The pitch is four M4 tracks. If a neighbour's pitch or offset differs, the pins
move to the neighbour's figures and the bus keeps its order.

The tile's 737 signal pins are all on its south edge (its pin edge), on M5,
from x = 6.012 to 130.236 um. Most of them are 0.144 um (three M5 tracks)
apart, and core_clk is at x = 68.412 um. These figures are read from the LEF
of tile-route-7. Top-row tiles are placed R0 and bottom-row tiles MX, so every
pin edge faces the spine.

Supplies and IR drop
====================

The macro has one supply pair, VDD and VSS. Its supply pins are the M9 straps,
2.0 um wide, with the straps of one rail on a 6.4 um pitch and the two rails
alternating. Every bump pad of 16 um therefore has at least two straps of its
rail under it, wherever the chip's bump grid falls.

The static IR drop is signed off with the supply fed at points along the M9
straps under each pad. Until the chip's bump map is given, the model places the
pads of each rail on a 50 um grid, 12 columns by 6 rows, with the VSS array
offset from the VDD array by 25 um in x and y and both centred on the macro.
Each pad feeds every M9 strap of its rail under it at five points, 0, 4, 8, 12
and 16 um along the pad. The chip's bump map replaces these points when it is
known. The feed points were generated again for the 292.14 um die before
signoff-top-3. The table below is generated from them (make doc-bumps), with
the first pad centre of each rail.

.. include:: bumps.inc

The static drop limit is 3% of the supply per rail, split between the levels.
The drops of the two levels add, and the chip's own drop to the bumps lies
outside this budget.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Share
     - From and to
     - Limit
     - Measured
   * - chip
     - package and chip grid to the bumps
     - outside the 3%
     - not known to the block
   * - dmu_top
     - bumps to the tile pins and the spine's cells
     - 2.5%
     - 0.88% (6.155 mV) VDD, 0.80% VSS, tiles included (signoff-top-3,
       passes)
   * - dmu_tile
     - M5 pins to the tile's cells
     - 0.5%
     - 0.173% VDD, 0.317% VSS (signoff-tile-7)

Each SRAM counts 3 mW at full rate, 12 mW per tile. Sign-off's power is
28.97 mW for one tile (signoff-tile-7) and 273.2 mW for the top
(signoff-top-3).

Clocks
======

Both clocks enter at the east end of the north edge. core_clk runs as a trunk
along the spine to each tile's clock pin, at the middle of the tile's pin
edge, and to the spine's leaf clusters. The top's tree is balanced against
the tiles' insertion delay, so that registers on either side of a tile
boundary see at most 50 ps of skew. ahb_hclk drives only the register
interface at the east end. The two clocks are asynchronous and meet only in
the register block's handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - func
     - shift
     - Insertion delay from the pin, least to greatest (ps)
   * - core_clk
     - 0.909 ns
     - 10 ns
     - SS 644.5 / 474.1, TT 501.6 / 378.0, FF 419.8 / 509.9 (views-2)
   * - ahb_hclk
     - 4.0 ns
     - 10 ns
     - SS 101.0 / 119.4, TT 78.0 / 93.8, FF 64.5 / 79.3 (views-2)
   * - tile core_clk
     - 0.909 ns
     - 10 ns
     - SS 211.4 / 321.6, TT 157.3 / 235.3, FF 125.5 / 185.2 (tile-route-7)

The delays are the rising-edge min_clock_tree_path and max_clock_tree_path
arcs of the Liberty views. The tile's arcs are taken with 60 ps of slew at its
clock pin (see `Hand-off views`_). For core_clk at SS and TT the top's views
state a least delay above the greatest (see `Known weaknesses and open
items`_). The chip's tree must deliver each clock so that its own registers
on the block's port paths are clocked at the block's mean insertion delay. The block assumes
27 ps of setup and 8 ps of hold uncertainty at its pins, which must cover the
chip's skew and jitter to those registers. Inside the block, sign-off holds
the port registers within 45.5 ps (5% of the period) of their mean.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Active
     - Handling inside the block
   * - core_rst_n
     - low
     - asserted asynchronously, released through two DFFASRHQNx1_ASAP7_75t_R
       stages on core_clk, then one register stage in the top before each
       tile, where it acts synchronously
   * - ahb_hresetn
     - low
     - asserted asynchronously, released through two DFFASRHQNx1_ASAP7_75t_R
       stages on ahb_hclk

On the ahb_hclk side a third synchronizer sees the core reset, and a fourth
holds the register request low from the moment core_rst_n falls until four
ahb_hclk cycles after it rises (two in test mode). The synchronizer flops and
the request flop are not scanned. test_mode bypasses every synchronizer but
the request's, so the tester drives the resets directly. The two resets are
independent, and either may be asserted alone.

ahb_hresetn must be deasserted synchronously after a rising edge of ahb_hclk,
as AHB-Lite requires, and the bus must give ahb_hreadyout as HREADY from the
assertion of ahb_hresetn until the first transfer to this slave is accepted.
The slave's state machine is held in reset for the first two ahb_hclk edges
after ahb_hresetn rises. An interconnect that gives HREADY from another slave
or from its default slave in those cycles lets an address phase to this slave
be taken on the bus and lost, and its data phase ends OKAY.

Scan
====

The block has full scan with clock gating. Chains never mix clocks, so there
are no lock-up latches. Clock gates are ICG cells whose SE pin is scan_en.
In shift mode scan_en and test_mode are 1 and both clocks run at 10 ns. The
tile's chain lengths below are those that the flow stitched in tile-route-7.
The scan-shift check traced the tile's chains in tile-route-6, whose chains
had the same lengths and end flops. It also traced and shifted all 36 chains
of top-final-2 with the netlist of tile-route-7 in every tile, and passed
(scan-shift-top-full at commit 17b1f3e).

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 38

   * - scan_in and scan_out bits
     - Chains
     - Clock
     - Flops per chain
   * - [4t+3:4t], t = 0 to 7
     - chains 0 to 3 of tile t
     - core_clk
     - 1,737, 1,737, 1,737 and 1,736 (tile-route-7)
   * - [34:32]
     - the top's three chains
     - core_clk
     - 2,954, 2,954 and 2,953 (top-final-2)
   * - [35]
     - the top's chain
     - ahb_hclk
     - 65 (top-final-2)

That is 36 chains, and the longest needs 2,954 shift cycles.

Port budgets
============

Every input is driven by BUFx4_ASAP7_75t_R and every output loaded with
5 fF. Port delays count from the mean clock arrival at the block's port
registers, and each budget is the part of the cycle the chip may take outside
the block (the maximum delay, with a minimum of 0). The figures are those of
constraints/dmu_top_ports.tcl. Sign-off holds them at least as large as
signoff/dmu_top.limits.toml and signoff/dmu_top.ports.toml require, in both
modes. In the first column the inputs come before the semicolon and the
outputs after it.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - pcN_valid, pcN_data; pcN_ready
     - core_clk
     - 320
     - 320
   * - swN_valid, swN_err, swN_slot, swN_data
     - core_clk
     - \-
     - 360
   * - lrxN_*_valid, lrxN_*_data, ltxN_*_credit; lrxN_*_ready,
       ltxN_*_valid, ltxN_*_data, ltxN_up
     - core_clk
     - 450
     - 450
   * - trace_in; trace_out
     - core_clk
     - 500
     - 500
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
       ahb_hready; ahb_hreadyout, ahb_hresp, ahb_hrdata
     - ahb_hclk
     - 1,600
     - 1,600
   * - scan_in[34:0]; scan_out[34:0]
     - core_clk
     - a tenth of the period
     - a tenth of the period
   * - scan_in[35]; scan_out[35]
     - ahb_hclk
     - a tenth of the period
     - a tenth of the period

The tile's ports are internal to dmu_top. Each is launched or captured by a
register in the top's hub, and the tile keeps 382 ps of the cycle after the
top's 500 ps and the uncertainty (constraints/dmu_tile_ports.tcl and
signoff/dmu_tile.ports.toml).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Tile ports
     - Input delay (ps)
     - Output delay (ps)
   * - lane_valid, lane_data, wm_step, wm_valid, rsp_credit, core_rst_n,
       scan_in
     - 500
     - \-
   * - rsp_valid, rsp_data, lane_credit, held_step, held_valid, tile_up,
       scan_out
     - \-
     - 500

Modes and exceptions
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Clocks and cases
   * - func
     - core_clk 0.909 ns and ahb_hclk 4.0 ns, asynchronous. scan_en and
       test_mode are 0 by case analysis.
   * - shift
     - core_clk and ahb_hclk 10 ns. scan_en and test_mode are 1 by case
       analysis.

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Cell and
net delays take a 5% derate each way, and the SRAM, which has a typical view
only, takes 10% on its cell delays. Paths between the two clocks are bounded
by a maximum delay of one core_clk period (909 ps), without clock latency and
with no hold check, because the handshake's synchronizers absorb any phase.
Each reset input is bounded the same way to one period of its own clock.
Timing is signed off at SS with OCV, and hold also at FF and TT. Every
exception in the SDC carries a written reason.

In func mode the paths from the core_clk scan inputs (scan_in[0] to
scan_in[34]) have two cycles for setup, with the hold check where it was.
scan_en is 0 there, so no scan input value is captured; make scan-in-proof
shows on the final netlists that each scan_in port reaches only SI pins of
scan flops whose SE is scan_en, inside the tiles too (doc/checks.rst,
Scan-input proof). A chip-level timing run that holds scan_en at 0 may give
these ports the same exception; shift mode times them in one 10 ns cycle.

Hand-off views
==============

make views builds every view of both levels from the final databases of the
flow and the committed files into build/views, and checks them (README,
section Views). The folder holds a manifest (manifest.tsv) that names each
file, the run and commit it comes from, how it was made and its sha256.

The current views are views-6, made on the working tree of commit db2b60a
from dmu_tile of tile-route-11 and dmu_top of top-final-12, after
`make top-abstract` with the settings of top-final-12 (README, section
Status)::

   make views-write VIEWS_TILE_RUN=tile-route-11 VIEWS_TOP_RUN=top-final-12 \
        VIEWS_TILE_COMMIT=f1d9651 VIEWS_TOP_COMMIT=4838f89 VIEWS_THREADS=2
   make views-check

views-check passes with 26 files in the manifest and no problem.
The top's GDS places dmu_tile eight times, and that cell equals the delivered
dmu_tile GDS (735,568 shapes and instances). The top in these views is not
signed off. The pin, clock and LEF tables below that name views-2 were read
from the views of top-final-2, made at commit 17b1f3e.

.. list-table::
   :header-rows: 1
   :widths: 14 14 28 24 20

   * - LEF (views-2)
     - Signal pins
     - Supply pins
     - Obstructions
     - Size (um)
   * - dmu_top
     - 2,506
     - VDD and VSS on M9, 92 shapes each
     - every layer over the whole die, M1 to M9
     - 592.056 x 292.14
   * - dmu_tile
     - 737
     - VDD and VSS on M5, 50 shapes each
     - M1 to M5
     - 137.16 x 95.85

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File (LEVEL is dmu_tile or dmu_top)
     - Contents
   * - LEVEL.gds
     - the final GDS of the flow. The top's contains the full layout of
       dmu_tile, placed eight times. fakeram_256x64 is an empty cell in both,
       because the kit has only a LEF for it, so the chip's GDS merge must
       supply the memory's layout.
   * - LEVEL.lef
     - the abstract: signal pins, supply pins on M5 (tile) or M9 (top), and
       obstructions. The tile's blocks M1 to M4 whole, and M5 everywhere but
       over the height of each pin and strap, with any tile wire of another
       net in those openings blocked too (make abstract-cover compares it with
       the tile's GDS). The top's blocks every layer whole.
   * - LEVEL_slow.lib, _fast.lib, _typical.lib
     - timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V,
       25 C), written from the routed database and its SPEF in one session
       per corner. The tile's models are taken at the slews that the top must
       keep at the tile's pins, 60 ps on core_clk and 150 ps on data, and each
       data input carries 150 ps as its max_transition. The fast model, which
       the top's hold closes on, is taken at zero data slew. The tile's
       models time the SRAM by its typical-only view at every corner, with the
       10% derate. The top's models contain the tiles through the tile's
       models of the same corner.
   * - LEVEL.v
     - the logical netlist, without taps, fill and decap. Tie cells stay,
       because they drive logic.
   * - LEVEL_physical.v
     - every instance, with supply connections
   * - LEVEL.spef
     - the flow's extraction. The kit has one set of RC rules, so the same
       file serves every corner. The top's leaves the tiles out, and their SPEF
       is read at each tile instance.
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - the mode's committed SDC as read on the final database with all three
       corners, written back as plain SDC by OpenSTA. The port budgets refer
       to one register clock pin near the mean arrival. The written file is
       read again, and its slacks must equal those of the committed one.
   * - LEVEL_cells.txt, dmu_top_block_cells.txt, cells/
     - the approved cell list made from the installed Liberty, and each
       level's count against it

The tile's LEF, Liberty and GDS are the views that the top's flow and its
sign-off read, so top-final-2 and signoff-top-3 are their use. The top's
views are read by nothing in the project.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Read by
   * - dmu_tile LEF
     - the top's flow from synthesis to the final stage, as the equal copy
       that flow/dmu_top/tile_views.tcl writes with the same script, and
       sign-off of the top, which requires it to be the LEF the layout was
       made with (macros, placement, routing)
   * - dmu_tile Liberty
     - the top's clock tree and repairs (slow and fast), the top's timing
       views (each corner), sign-off timing of the top (each corner)
   * - dmu_tile GDS
     - the top's final stage, which merges it into the top's GDS, and sign-off
       drc and lvs of the top through that GDS
   * - dmu_tile netlist and SPEF
     - the X check of the top reads the final netlist (xcheck-top-netlist on
       top-final-2). Flat timing and the top's scan-shift check write the
       same netlist from the tile's final database, and flat timing reads the
       SPEF at each tile (flat-timing-3, scan-shift-top-full on
       top-final-2).
   * - SDC
     - sign-off timing reads the committed constraints of each mode, and make
       views checks the written files against them
   * - dmu_top LEF, Liberty, GDS, SPEF
     - the chip

The cell counts below are taken with scripts/cell_count.py against the
approved list made from the installed Liberty. The tile's row counts the
final netlists of tile-route-11 and top-final-12 against the list that
removes the weakest drive of every Liberty function. The block's row adds
eight tiles to the top's own cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
     - Unapproved
   * - dmu_tile
     - 22,773
     - 10,800
     - 9,743
     - 2,230
     - 9.8%
     - 0
   * - dmu_top, own cells
     - 54,250
     - 25,292
     - 23,003
     - 5,955
     - 11.0%
     - 0
   * - dmu_top with the tiles
     - 236,434
     - 111,692
     - 100,947
     - 23,795
     - 10.1%
     - 0

The SLVT share may be at most 25% and no cell may be unapproved, and every
row passes. The block contains 32 fakeram_256x64. The logical
netlists leave out the physical cells, which are 1,249 taps, 19,297 fill and
24,796 decap cells in the tile of tile-route-7 (read from its final DEF), and
11,576 taps, 34,531 fill and 166,482 decap cells in the top of top-final-2
(views-2).

Software bring-up
=================

After power-up both resets are asserted and released. Software then brings
the DMU up in this order.

#. Wait until an access to STATUS is answered OKAY and STATUS[0] reads 1
   (every tile is up). An access before the core domain is out of reset gets an
   ERROR response and can be repeated.
#. Write CHIP_ID, STRIPE and ROUTE.
#. Write SRC_MASK. A source that will never send (a link that is not
   connected, or an idle cluster) must be disabled, because W cannot pass a
   source that sends neither requests nor MARKs.
#. Write EPOCH.
#. Set CTRL.enable. The request ports then assert ready and ltxN_up rises.

A core reset alone returns every register to its default, including EPOCH,
which becomes 0. Software keeps the epoch that it last used and repeats the
sequence above, writing the next epoch (modulo 4) before it sets CTRL.enable.
Replies to remote READs issued before the reset then carry the old epoch and
are dropped. An epoch comes back after four core resets, so a reply delayed
across four resets would not be caught.

An AHB reset alone leaves the core running. Software repeats the access that
was aborted, if any.

To enable a source while CTRL.enable is 1, software writes SRC_MASK and then
reads STATUS and LINK_STEP before the source sends. The source must send
nothing below the start value that these give, as set out in the interface
specification's section Sources enabled while running.

Known weaknesses and open items
===============================

The SRAM has a typical-only Liberty view, which is derated by 10% at every
corner. Its read data is taken as 240 ps after the clock. Each SRAM counts
3 mW at full rate for power and IR drop. Figures that rest on these, on the
tiles' abstracts in the top's timing or on the bump model above are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - SRAM layout
     - fakeram_256x64 is an empty cell in both GDS (no layout in the kit)
   * - top abstract
     - the LEF obstructs M9 over the whole die, its supply pins included, so
       the supply straps can be reached only from above (the bumps)
   * - core_clk insertion delay
     - the top's views of views-2 state a least delay above the greatest at
       SS (644.5 against 474.1 ps) and at TT (501.6 against 378.0 ps). The
       cause has not been read.
   * - timing ECO
     - on the extracted wires of top-route-4 the ECO stage fixes all 201
       slew nets that it finds, leaves one setup endpoint (the clock-gate
       enable of the slack row below, at -78.6 ps), delays port 4's two
       early clock gates and moves 11 slow leaf clock buffers (top-eco-9).
       Its incremental route stops with DRT-1231 (top-eco-7 to top-eco-9),
       so none of this is in top-final-2 (Checks, section Known
       weaknesses).

The whole run signoff-top-7, on top-final-5 (the top built at 4aecdec, routed to 0 markers,
repaired by the timing ECO of 3f1ceaa and routed again to 0 markers), passes 26 checks, among
them lvs, routing, drc, ir, levels, gatesim (24 of 24 runs) and power. The rows below are left
open by it and by flat timing.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Open row
     - Reason
   * - dmu_top:slack
     - setup -58.2 ps at SS (58 of 22,948 endpoints, the worst tile 0's scan
       input across the spine), output setup -7.1 ps on sw0_data[6], hold
       -21.4 ps at FF and -8.5 ps at TT on the trace inputs (136 endpoints at
       FF). Without the ECO (signoff-top-6): setup -51.2 ps, output -30.2 ps,
       hold -10.1 ps.
   * - dmu_top:clocks
     - clock slew 252.7 ps at TT against 60 ps at tile_reset[4].stage (4
       pins over). The port-register skew passes.
   * - dmu_top:electrical:slew/*
     - 96 pins over 0.32 ns at SS, the worst 0.500 ns (171 without the ECO).
   * - flat_timing
     - fails in all four sessions (flat-timing-5): setup -25.7 ps at
       slow/func, hold -29.1 ps at fast. Tiles 0 to 5 and 7 sit within 11 ps
       of the top's registers, tile 6 42.6 ps after them; register pairs
       across the boundaries of tiles 4, 6 and 7 are over 50 ps apart.

signoff/pending holds each open row with its full reason, and the section
Known weaknesses of Checks describes those of the design and its checks.
