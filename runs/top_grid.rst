===================
Top grid redrawn
===================

The sign-off of the first routed top (signoff-top-1 on top-final-1) failed ir on both rails and
found 1,252 M6.W.2 and 160 V7.M7.EN.1 markers spread over the whole die. Both came from the top's
grid, which these runs redraw from the current it carries.

Cause
=====

The old grid (tests/cases/pdn_stacked.tcl keeps it) had no M6 or M7 straps. Every M5 strap, the
tiles' supply pins and the spine's own straps alike, met the M8 mesh only where an M8 strap of its
rail crossed it, through a stack of V5, V6 and V7 with pads on M6 and M7. The stacks took the
height of the M8 strap: each M6 pad was 0.054 x 1.536 um, across the 0.64 um that M6 allows in
that direction (M6.W.2). The M7 pads were 32 nm wide, which is legal, as wide as the V7 cuts,
and ended flush with the outermost cuts 0.796 um from the stack's centre, so those cuts had no
11 nm of M7 on two opposite sides (V7.M7.EN.1). The reading before these runs had the M7 pads too
wide as well, which they were not, and the stacks stood under every M8 crossing of the spine's and
channels' M5 straps as well as the tiles', which is why the markers covered the whole die.

The ir check reads each tile as its abstract and draws the tile's power (29.03 mW) at the middle of
every M5 pin, about 1.7 mA a pin, as VDD.current.csv of signoff-top-1 shows (every VDD pin of
tile 5 has a node at y = 53.73 um). The nearest stack was 1.26 um of 0.12 um M5 away, about 5 ohm,
and the channel cells beside tile 5 read 8 mV of drop against the tile's 17.8 mV::

    tile\[5\].tile,VDD,M1,223.2900,53.7300,0.682172
    M5,223.2900,53.7300,M5,223.2900,54.9890,1.302e-03

The bump map had 72 VDD pads and 55 VSS pads (VDD from 25, 25 um and VSS from 50, 50 um on the
same 50 um pitch), so VSS, fed by fewer pads, dropped more (3.011%). The pending text that the
top's figure holds the tiles' own drop was wrong: it holds the drop to the tiles' pins, and the
tile's own run gives the rest ("Urukan-DMU plan", section Grid).

Fix
===

flow/dmu_top/pdn.tcl lays straps of legal width on every layer and joins each layer only to the
next, with arrays of small cuts, because the ir check gives a cut its resistance whatever its
length (the kit's wide-via rules would put one 0.288 um bar cut in a crossing).

* M6 and M7 straps of 0.288 um, M6 pairs every 10.41 um and M7 every 5.4 um per rail.
* M6 and M8 periods laid from the middle rows of the two tile rows, 18 periods apart, so that an
  M6 pair and an M8 pair straddle every tile's middle and both rails cut into each pin within
  0.2 um of its middle, with 8 cuts.
* M8 pairs every 5.205 um per rail (1.6 um, 1 um apart) and M9 straps of 2.0 um every 6.4 um.
* flow/dmu_top/power_sources.tcl places 12 x 6 pads per rail, the VSS array half a pitch from the
  VDD array and both centred on the block.

Runs
====

top-grid-1 is `make top-synth top-floorplan TOP_THREADS=3` in this build folder with the new grid
(the tile's LEF is the same file as in top-final-1), then `make top-power-sources` and the window
check::

    dmu_top pdn: tile middles 53.73 and 241.11 um, M6 and M8 period 10.41 um
    power sources: VDD: 72 pads, 870 points, VSS: 72 pads, 841 points
    make top-grid-drc TOP_THREADS=3        (window 284 95 304 125, kit deck asap7.lydrc)
    make top-grid-drc-bad TOP_THREADS=3    (the old grid on the same floorplan, must fail)

The window runs from the north-east corner of tile 5 across the channel to tile 6 and 22.7 um
into the spine. The layout is cut 1 um wider and flattened, and markers that reach into that
margin are dropped as artefacts of the cut. A second window at the die's south-west corner
(1 to 21 um in x and y) was run with scripts/grid_drc.py directly and has no marker of a grid rule
either.

The ir check needs a routed database: on top-final-1's clock-tree database it stopped with
"extraction found no routed net" (top-ir-1). top-ir-2 therefore ran on top-final-1's routed
database with the old grid removed and the new one built by `make top-regrid` (the signal routes
were kept and overlap the new M6 and M7 straps, which the ir check does not read). Its
configuration was a copy of signoff/dmu_top.toml in the build folder with files.odb pointed at that
database, the bumps of the committed signoff/dmu_top.power.toml, and power.macro_mw.dmu_tile =
29.03, the tile's power that signoff-top-1 used, because this build folder holds no run of the
tile's sign-off::

    make top-regrid TOP_THREADS=3 TOP_REGRID_IN=build/dmu_top/grid/6_final_top_final_1.odb
    signoff run build/scratch/ir_grid1.toml --only ir -j 3 --out build/signoff/top-ir-2
    pass drop/VDD 1.2716 % (at most 2.5), 8.9 mV at tile[1].tile (223.29, 241.11)
    pass drop/VSS 1.1301 % (at most 2.5), 7.91 mV at tile[5].tile (220.59, 53.731)

The total power read was the same 0.272 W. The worst points are still the tiles' pin middles; the
channel cells beside tile 1 read 3.6 mV.

top-ir-3 repeated top-ir-2 with the M7 straps at 10.8 um per rail instead of 5.4 um (a variant of
pdn.tcl in the build folder, not committed), which would leave M7 twice the tracks::

    pass drop/VDD 1.7434 % (at most 2.5), 12.2 mV at tile[0].tile (75.114, 241.11)
    pass drop/VSS 1.5696 % (at most 2.5), 11 mV at tile[5].tile (220.59, 53.731)

The tile current then runs up to 5.4 um along the 0.288 um M6 strap to the nearest M7 strap, and
the drop rises by about 3 mV on each rail. The committed grid keeps 5.4 um, for the margin the top
will need when its own logic is repaired and routed again.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (signoff-top-1, old grid)
     - After (top-grid-1, top-ir-2)
   * - IR drop, VDD
     - 2.547% (17.8 mV, tile 5)
     - 1.272% (8.9 mV, tile 1)
   * - IR drop, VSS
     - 3.011% (21.1 mV, tile 6)
     - 1.130% (7.9 mV, tile 5)
   * - Window, M6.W.2
     - 19
     - 0
   * - Window, V7.M7.EN.1
     - 0 (160 over the die in signoff-top-1)
     - 0
   * - Window, other grid rules
     - 0
     - 0
   * - Window, cut-width rules (V4.M5 to V7.M8.AUX.2)
     - 770, 380, 0, 399
     - 770, 172, 336, 3,288
   * - M5 (tile pins, spine)
     - 0.12 um, 5.4 um
     - unchanged
   * - M6
     - pads of 1.536 um in the stacks
     - 0.288 um, pair every 10.41 um
   * - M7
     - pads of 32 nm in the stacks
     - 0.288 um, 5.4 um
   * - M8
     - 1.6 um, 10.8 um
     - 1.6 um, 5.205 um
   * - M9
     - 1.6 um, 12.8 um
     - 2.0 um, 6.4 um
   * - Cuts into a tile pin
     - 20 (one V5 column) every 10.8 um, 1.26 um from the pin's middle
     - 8 every 10.41 um, 0.19 um from the middle
   * - Bumps
     - 72 VDD, 55 VSS
     - 72 VDD, 72 VSS, interleaved

The cut-width rules are among those that the kit's own blocks break and that the sign-off does not
judge. The window also holds the stock cell-level markers M1.S.2, LIG.S.4-5, M4.S.5 and V1.S.4.

Not checked
===========

The window check covers two windows of 600 and 400 um2, not the die. No routed top has been built
on the new grid, so the router's use of the remaining M6 and M7 tracks (9% and 19% go to the grid)
and a whole drc and ir run of such a top are open. The ir figures come from a database whose signal
routes overlap the new straps.

The tile's own VDD drop (0.640% at delaybuf_6_core_clk, 116.2, 73.7 um) was read and not changed:
the rows beside the east SRAM stack end at x = 118.26 um, and the next VDD strap (118.47 to
118.59 um) lies just beyond them, so the rails from the strap at 113.13 um to the row ends are fed
from one end only, over 3 um of 18 nm M1 and M2 rail to that buffer.
