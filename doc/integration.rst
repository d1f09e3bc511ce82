==============================
Urukan-DMU integration notes
==============================

The DMU is delivered as one hard macro, dmu_top, which contains TILES placed
instances of the hardened tile dmu_tile. With eight tiles the macro is
592.056 x 294.84 um. The chip instantiates dmu_top alone. The macro routes on
M1 to M7, and its supply pins are on M9. The ports, registers and
reset behaviour are specified in the interface specification, and the sizes
are derived in the plan.

Hand-off views
==============

Every view is built by the Makefile from the routed database of its level
(make tile-abstract and make top-abstract). The tile's views are used inside
the top and are handed over for reference. The top's views were first written
from top-final-1 (runs/top_route_3.rst), a top whose detailed route was stopped
after two passes with 7,710 router markers open and whose timing misses; they
show the form of the hand-off and are not sign-off quality.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - View
     - dmu_tile
     - dmu_top
     - Notes
   * - GDS
     - yes
     - yes
     - the top's GDS contains the tiles
   * - LEF abstract
     - yes
     - yes
     - pins, supply pins and obstructions up to M9 for the top
   * - Liberty
     - SS, FF, TT
     - SS, FF, TT
     - one timing model per corner, written from an SDC without the clock
       port's driving cell, in one session per corner
   * - Verilog netlist
     - yes
     - yes
     - the final netlist after ECOs, the top's with the tiles as instances
   * - SPEF
     - yes
     - yes
     - one extraction set, as the kit provides
   * - SDC
     - func, shift
     - func, shift
     - the constraints that sign-off used
   * - cell-list count
     - yes
     - yes
     - instances against the approved list and the SLVT share

The SS corner is 0.63 V and 100 C. The FF and TT corners are the kit's.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 16 50 10 24

   * - Edge
     - Pins, west to east or south to north
     - Layer
     - Span
   * - south
     - pc0 (valid, ready, data), sw0 (valid, err, slot, data), then pc1, sw1,
       pc2, sw2, pc3 and sw3 alike, on a 0.336 um pitch
     - M5
     - x = 153.360 to 438.696 um
   * - north
     - lrx0 (request lane, reply lane), ltx0 (ltx0_up, request lane, reply
       lane), then lrx1 and ltx1 alike, on a 0.336 um pitch
     - M5
     - x = 153.360 to 438.696 um
   * - north, east end
     - AHB-Lite ports, scan and test ports, resets, then ahb_hclk and core_clk
       easternmost, on a 0.24 um pitch
     - M5
     - x = 546.872 to 586.872 um
   * - west
     - trace_in, bit 0 southmost, on a 0.144 um pitch
     - M4
     - spine, y = 102.33 to 192.51 um
   * - east
     - trace_out, bit 0 southmost, on a 0.144 um pitch
     - M4
     - spine, y = 102.33 to 192.51 um

Every bus has bit 0 first in the order of its edge. The pins of each group are
centred on the span shown.

The trace bus passes straight through the block. trace_in[i] and trace_out[i]
lie at the same height, three M4 tracks apart, with the 384 pins centred on the
spine at y = 147.42 um. This is the neighbours' pin order, so the bus needs no
crossing on either side. If a neighbour's pitch or offset differs, the pins
move to the neighbour's figures and the bus keeps its order.

Supplies
========

The macro has one supply pair, VDD and VSS. Its supply pins are the M9 straps,
2.0 um wide, with the straps of one rail on a 6.4 um pitch and the two rails
alternating. Every bump pad of 16 um therefore has at least two straps of its
rail under it, wherever the chip's bump grid falls.

The static IR drop is signed off with the supply fed at points along the M9
straps under each pad. Until the chip's bump map is given, the model places the
pads of each rail on a 50 um grid, 12 columns by 6 rows, with the VSS array
offset from the VDD array by 25 um in x and y and both centred on the macro:
VDD pads are centred at (8.528 + 50i, 9.920 + 50j) um and VSS pads at
(33.528 + 50i, 34.920 + 50j) um, 72 of each. Each pad feeds every M9 strap of
its rail under it at five points, 0, 4, 8, 12 and 16 um along the pad. The
chip's bump map replaces these points when it is known.

The drop limit is 3% of the supply per rail, shared as 0.5% inside each tile
and 2.5% from the bumps to the tile pins and the top's cells. The chip's own
drop to the bumps is outside this budget.

Clocks
======

core_clk and ahb_hclk enter at the east end of the north edge. core_clk runs
as a trunk along the spine to each tile's clock pin, at the middle of the
tile's pin edge, and to the spine's leaf clusters. The top's tree is balanced
against the tiles' insertion delay, so registers on either side of a tile
boundary see at most 50 ps of skew. ahb_hclk drives only the register
interface at the east end. The two clocks are asynchronous and meet only in the
register block's handshake.

The Liberty model of dmu_top gives the insertion delay from each clock pin to
the registers, and the chip's tree should be balanced against it.

Resets
======

core_rst_n and ahb_hresetn are active low and may be asserted and released
asynchronously. Each passes a two-stage synchronizer of
DFFASRHQNx1_ASAP7_75t_R cells at the east end before it reaches any logic. The
core reset then reaches each tile through one more register stage. On the
ahb_hclk side a second synchronizer behind the first clears the register
request at once when core_rst_n falls and holds it low until four ahb_hclk
cycles after core_rst_n rises (two in test mode). The synchronizer flops and
the request flop are not scanned. test_mode bypasses every synchronizer but
the request's, so the tester drives the resets directly. The two resets are
independent, and either may be asserted alone.

Scan
====

The block has full scan with clock gating, in 4 x TILES + 4 chains (36 with
eight tiles). The bit map of scan_in and scan_out is given in the interface
specification. In shift mode scan_en and test_mode are 1 and both clocks run
at 10 ns (100 MHz). A chain never mixes clocks, so there are no lock-up
latches. Clock gates are ICG cells whose SE pin is scan_en, so they are open
during shift. A tile chain holds about 1,700 flops by the estimate of the
plan.

Constraints
===========

Both modes use the same drivers, loads and port budgets. Every input is driven
by BUFx4_ASAP7_75t_R and every output loaded with 5 fF. Port delays count from
the mean clock arrival at the port registers. Cell and net delays take a 5%
derate each way, and the SRAM, which has a typical view only, takes 10%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Clock
     - Input and output delay
   * - pcN_valid, pcN_data, pcN_ready
     - core_clk
     - 320 ps
   * - swN_*
     - core_clk
     - 360 ps
   * - lrx*, ltx*
     - core_clk
     - 450 ps
   * - trace_in, trace_out
     - core_clk
     - 500 ps
   * - ahb_*
     - ahb_hclk
     - 1.6 ns
   * - scan_in, scan_out
     - the chain's clock
     - a tenth of its period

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

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Paths
between the two clocks are bounded by a maximum delay of one core_clk period
(909 ps), without clock latency and with no hold check, because the handshake's
synchronizers absorb any phase. Each reset input is bounded the same way to
one period of its own clock. Timing is signed off at SS with OCV and maximum
RC, and hold also at FF with minimum RC. Every exception in the SDC carries a
written reason.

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

What is estimated
=================

The SRAM has a typical-only Liberty view, which is derated by 10% at every
corner. Its read data is taken as 240 ps after the clock. Each SRAM counts
3 mW at full rate for power and IR drop. Figures that rest on these, on the
tiles' abstracts in the top's timing or on the bump model above are estimates
and are marked so in the run records.
