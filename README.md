# Urukan-DMU

Urukan-DMU is the design-memory access unit of the emulator interconnect chip. It takes 112-bit
requests from four processor-cluster ports and two board-link receive ports, decodes the owner of
each word, forwards remote requests to two credit-based link transmit ports, and serves local
requests in design-step order from eight hardened bank tiles of four 256x64 SRAMs each. Read data
returns through a reply crossbar to four slot-write ports or to a link. Registers sit on AHB-Lite.
The block is implemented in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) on the approved cell list, as two
levels: `dmu_tile` (hardened once, placed eight times) and `dmu_top`.

<img src="doc/figures/dmu_tile_final.png" alt="dmu_tile routed" width="420">

*dmu_tile after routing (tile-route-7): the four SRAMs in two stacks at the west and east edges
with their pins facing the logic, and the tile pins along the south edge. Drawn by
`make tile-final-picture`.*

## Targets and results

`dmu_tile` is signed off: `signoff run` reads SIGNOFF PASS on the tile built from an empty build
folder at commit 8a62de0 (signoff-tile-7), and again on the same tile rebuilt on a new machine at
de7877b (signoff-tile-8). `dmu_top` is **not signed off**. Its latest routed database is
top-final-3 (commit de7877b, with the link reply change of runs/rtl_changes_2.rst, route stage
only): its detailed route ran to the router's end with 0 markers. Its whole sign-off run
(signoff-top-5) passes 24 checks, routing and DRC among them, and leaves slack (-63.9 ps), clocks,
electrical and lvs (1 short) open; it read SIGNOFF FAIL only because the routing and drc rows of
the pending list had nothing left to cover, and both rows are removed. The LVS short lay where the
tile's abstract left M5 open at its pin edge; the abstract is fixed (38dc6f2) and the top is being
built again with it. The timing ECO stage, part of `make top-final` since 760abd8, has not run on
top-final-3 (runs/top_rebuild_2.rst).
Open items stand in `signoff/pending`, in doc/checks.rst (known weaknesses) and below. Each figure
names its run and the commit of the flow that made it; runs/README.rst lists every run.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 29 checks | signoff-tile-8 on tile-route-8 (signoff-tile-7: 28) | de7877b (tile flow of 8425c38) |
| top sign-off | SIGNOFF PASS | not passed: slack, clocks, electrical, lvs (1 short) open; 24 checks pass, among them routing (0 markers), drc, gatesim, ir and levels | signoff-top-5 on top-final-3 | de7877b |
| core_clk, tile, setup at SS with 5% OCV | 909 ps, slack >= 0 | +31.5 ps (TT +97.5, FF +131.2) | signoff-tile-7 | 8a62de0 |
| core_clk, tile, hold | slack >= 0 | +8.3 ps at FF, +15.6 at TT, +21.7 at SS | signoff-tile-7 | 8a62de0 |
| core_clk, top, setup at SS | 909 ps, slack >= 0 | -63.9 ps, 209 endpoints, TNS -3.87 ns (reply crossbar arbitration into the slot word mux); output setup -9.2 ps | signoff-top-5 | de7877b |
| core_clk, top, hold | slack >= 0 | +4.5 ps at SS, -11.7 ps at FF (66 endpoints, trace inputs) | signoff-top-5 | de7877b |
| flat timing across the hierarchy | no miss | setup -66.0 ps at slow/func, hold +0.4 ps at fast/func, -8.6 ps at fast/shift; tile registers 32 to 52 ps after the top's (pairs up to 93.3 ps, check's limit 50 ps) | flat-timing-4 on top-final-3 | de7877b |
| skew, top registers against tile registers | balanced by the tree | tile registers 831.5 ps, top registers 835.0 ps at SS on placement estimates, 841.8 ps after the gate balance | top-cts-5 | de7877b |
| port-register clock skew | 45.5 ps | tile 27.9 ps; top 70.4 ps (134 of 2,977 over, port 4's filled registers) | signoff-tile-7, signoff-top-5 | 8a62de0, de7877b |
| unloaded local read latency | at most 12 cycles | 11 | signoff-tile-7 bench | 8a62de0 |
| sustained throughput | at least 5,400 requests per 1,000 cycles | 6,000; one cluster port streaming remote requests 984 | signoff-tile-7 bench | 8a62de0 |
| tile utilization (routed, no fill) | 53% | 53.09% (6,714 um2) | signoff-tile-7 | 8a62de0 |
| outline | about 2:1, tile at most 13,340 um2, top at most 174,600 um2 | tile 137.16 x 95.85 um (13,147 um2); top 592.056 x 292.14 um (172,963 um2, 2.03:1) | signoff-tile-7, top-place-8 | 8a62de0, 8b2e4c4 |
| channels between tiles | at most 12 um | 11.016 um | routed-checks on top-final-3 | de7877b |
| static IR drop per rail | 0.5% tile, 2.5% top | tile 0.173% VDD, 0.317% VSS; top 0.88% on the worse rail (bumps to the tile pins; signoff-top-3: 0.88% VDD, 0.80% VSS) | signoff-tile-7, signoff-top-5 | 8a62de0, de7877b |
| DRC and LVS | clean | tile clean (deck on 36 of 140 windows, LVS whole); top: 0 router markers, 0 DRC markers beyond stock rules on 360 of 1,800 windows, LVS 1 short (tile abstract's open M5 band, fixed in 38dc6f2, not yet rebuilt) | signoff-tile-7, signoff-top-5 | 8a62de0, de7877b |
| DRC on the whole die (own check) | no rule beyond a stock block's | tile: 1,509 markers in 6 rules beyond gcd's (fails, see Open) | tile-drc-full-1 | 58614c0 |
| slew | at most 0.32 ns | tile 0.300 ns worst; top 170 pins over at SS (worst 0.444 ns) | signoff-tile-7, signoff-top-5 | 8a62de0, de7877b |
| scan chains | 4 per tile, 3 core_clk and 1 ahb_hclk in the top | shift passes through the tile's 4 chains (1,737 flops at most) and through all 36 chains of the top with the tiles' netlists (2,953 stages at most) | scan-shift-tile on tile-route-7, scan-shift-top-full on top-final-3 | 8a62de0, de7877b |
| four-state check on final netlists | no control output unknown after reset | tile passes; top passes | xcheck-tile-netlist on tile-route-7, xcheck-top-netlist on top-final-3 | 8a62de0, de7877b |
| approved cells only | 0 unapproved | tile 0; top 0 (top-final-3); block with the tiles 0 (views-2, top-final-2) | count-cells on tile-route-7 and top-final-3, views-2 | 8a62de0, de7877b, 24b0b0e |
| SLVT share | at most 25% | tile 11.0%, top 14.1% (top-final-3), block 11.4% (views-2, top-final-2) | count-cells, views-2 | 8a62de0, de7877b, 24b0b0e |
| cells | about 211,000 (plan) | 209,068 with the eight tiles: tile 20,130, top's own 48,028 (top-final-3; views-2 on top-final-2: 209,509) | count-cells on tile-route-7 and top-final-3 | 8a62de0, de7877b |

## Status

**dmu_tile: signed off.** The tile built from an empty build folder with `make tile-abstract
THREADS=8` at commit 8a62de0 (tile-route-7) reproduced the signed-off tile of tile-route-6 exactly:
the same detailed-route markers in each of its seven passes, the same threshold-voltage swaps and a
byte-identical layout picture. `signoff run signoff/dmu_tile.toml` on it reads SIGNOFF PASS with 28
checks passed (signoff-tile-7). The project's own checks pass on it: the routed-layout check (43
items), scan shift through the 4 chains, the four-state check on the final netlist, and the cell
count (20,130 cells, 11.0% SLVT, 0 unapproved). Sign-off's drc runs the deck on 36 of the die's 140
windows. A whole-die run of the same deck in one process did not finish (68 minutes, 29.8 GB,
stopped); run window by window (make tile-drc-full, 48 minutes on two CPUs) it finds 1,509 markers in 6 rules beyond those of the flow's stock gcd, five of which sign-off's own drc lists as rules that stock blocks break too (see Open).

**dmu_top: not signed off.** The top was built again from synthesis with the link reply change
(de7877b) against the routed tile (top-place-9 to top-final-3, runs/top_rebuild_2.rst), in 2 h 53 min
on 12 threads: setup +0.2 ps after placement, the tile H-tree balanced to the top's registers
within 4 ps, global route without overflow (setup -28.3 ps, hold -42.7 ps on the trace inputs),
and a detailed route that ran to the router's own end with 0 markers in eight passes (top-route-5,
1 h 35 min, 31.5 GB). The link 0 reply gate enable that failed top-final-2 by 77.7 ps is gone.

Its whole sign-off run (signoff-top-5) passes 24 checks: function (design, bench, coverage,
mutants, gatesim on every run), logic (size, equiv, rtl, structure, crossings), layout (placement,
macros, grid, power, routing with 0 markers, drc with no marker beyond the stock rules on 360 of
1,800 windows, IR at 0.88% against 2.5%), levels, and the timing set-up checks. Open: setup
-63.9 ps at SS on 209 endpoints inside the reply crossbar (a NOR5xp2 in the slot-write arbitration
with 328 ps of slew), output setup -9.2 ps, hold -11.7 ps at FF on the trace inputs, 170 slew
pins, port 4's filled registers up to 70.4 ps early against the 45.5 ps port skew limit, 30 clock
pins with up to 125 ps of slew at TT, and 1 LVS short. The short lay where the tile's abstract
left M5 open below its pins: the top's M5 wire of one net took the track of the tile's own M5
jog on another. The abstract now blocks that band apart from the pin and strap columns (38dc6f2).
A second build from synthesis with it, and without the two cells of a fifth of a unit drive
(NAND5xp2, NOR5xp2, 4aecdec), reached the global route with setup -23.0 ps, TNS -0.066 ns and hold
-31.1 ps, against -28.3 ps, -0.54 ns and -42.7 ps (top-grt-9); its detailed route had not ended
when this was written. The project's own checks pass on top-final-3: scan
shift through all 36 chains, the four-state check of the final netlists, the cell count (48,028
cells, 14.1% SLVT, 0 unapproved), channels and outline. Flat timing fails with setup -66.0 ps and
the tiles' registers 32 to 52 ps after the top's (flat-timing-4).

The timing ECO stage (runs/top_eco_1.rst) repairs the routed top on its extracted wires and
routes the whole repaired top again, since the router's incremental pass stopped with DRT-1231.
On top-route-4's database (top-eco-10) it fixed every slew net, the port skew and the clock slew,
took the route to 2 markers in six passes and TNS from -6.87 to -0.447 ns, but left the old gate
enable at -74.25 ps. It is part of `make top-final` since 760abd8 and runs to the router's end;
it has not run on top-final-3.

The RTL changes, the grid, the placement plan study and the lane-relay study are recorded in
runs/ (rtl_changes_1, top_grid, top_place_plan) and in doc/plan.rst's change list.

### Open

| item | best figure | run | cause and next step |
|---|---|---|---|
| top setup | -63.9 ps, 209 endpoints, TNS -3.87 ns; output -9.2 ps | signoff-top-5 | the worst paths run inside the reply crossbar, from the tile buffers' head routes through the slot-write arbitration to the slot word mux, with a NOR5xp2 at 328 ps of slew. Next: the ECO stage on the rebuilt top, which repairs on the extracted wires |
| top hold, slew, port-register skew, clock slew | hold -11.7 ps at FF (66 endpoints, trace inputs), 170 slew pins, 70.4 ps skew, 125 ps clock slew | signoff-top-5 | the ECO stage fixed the slews, the skew and the clock slew on top-route-4's database (top-eco-10) and left hold -13.3 ps on estimates; the trace inputs' setup and hold window is about 18 ps (runs/top_eco_1.rst) |
| top LVS | 1 short, tile 2's push_word[1] to push_word[7] | signoff-top-5 | the tile's abstract left M5 open in the 0.6 um band of its pins, where the tile has its own wires; fixed in the abstract (38dc6f2), top rebuild from synthesis under way |
| flat timing | setup -66.0 ps (slow/func), hold -8.6 ps (fast/shift), tile boundary pairs up to 93.3 ps apart | flat-timing-4 | the tiles' registers 32 to 52 ps after the top's in the flat tree. The clock tree balanced them on placement estimates (top registers 835.0 ps, tile registers 831.5 ps, top-cts-5); on the extracted wires the top's registers arrive at 760.0 ps on average (flat-timing-4 and signoff-top-5) and the tiles' about 48 ps later, so the top's own tree came out about 80 ps faster than estimated and the tiles' branch only about 25 ps. Next: balance the two on the extracted wires in the ECO stage's clock step (flow/dmu_top/clock_eco.tcl) |
| whole-die DRC (own check) | tile fails: 1,509 markers in 6 rules beyond the gcd baseline; five of them (M4.S.5, V0.S.1, M4.S.3, M4.S.4, M1.S.6) sign-off's drc lists as rules that stock blocks break, and LIG.LISD.S.7 (4) lies inside the kit's TIELOx1 | tile-drc-full-1, tile-drc-full-2 | the router's technology LEF lacks the M4 parallel-run and M1 corner rules of the deck, and ICGx2 and TIELOx1 break V0.S.1 and LIG.LISD.S.7 on their own; the top's run would take 7 to 13 hours on two CPUs and has not been made |
| release 1.0 | not made | | needs both levels signed off, or a release run of their best routed databases with listed misses |

### RTL freeze

The RTL is frozen at commit 56717d0. That commit made the last changes that the runs and the
known-weakness list called for: a short core reset can no longer let a bus write that receives
ERROR change a register, and a counter clear also empties the counter's event pipeline. A later
RTL change needs a reason from a report, a review or a failing test, and is recorded with that
reason in doc/plan.rst. CI runs the testbench, coverage and mutants on every landing.

Three changes have been made since. Two were checked in run rtl-changes-1. The register that
carries the core reset to each tile is now set at once by the synchronized core reset (commit
65409fc), so the tiles are in reset from the first edge whatever their flops start in. Before,
the top's gatesim failed every run because a tile assertion fired in cycle 0. Each request port
has a decode stage behind its port register (commit 7e6d00b), so a cluster port sends a remote
request every cycle (984 per 1000 cycles in the link run, against 500 before), and the local read
still takes 11 cycles. The third (commit de7877b, run rtl-changes-2) lets each link reply port
register load whenever its port is ready, so the reply valid pin no longer drives a clock gate's
enable, which failed setup by 77.7 ps in signoff-top-4. top-final-3 carries all three.

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 and, for
`make model`, rumur (Debian package). Only `SIGNOFF PASS` from `signoff run` is sign-off.

## Use

    make test                 # the CI test: function checks, tile through placement, early sign-off
    make model                # Murphi models (outside CI)
    make tile-abstract        # tile to GDS, then its LEF and a timing view per corner
    make top-final            # top to GDS with the eight tiles
    make top-abstract         # the top's LEF and a timing view per corner
    make signoff              # both levels from a clean checkout to GDS, the sign-off command, own checks
    make views VIEWS_TILE_RUN=... VIEWS_TOP_RUN=...   # hand-off views of both levels, checked
    make tile-drc-full        # the kit's DRC deck over the whole tile, window by window (own check)
    signoff run signoff/dmu_tile.toml --out build/signoff/dmu_tile

The tile's routed database goes through threshold-voltage swaps (flow/common/vt_swap.tcl) before
its final stage. A swap keeps the cell's layout, so no wire changes. The top's routed database
goes through the timing ECO stage (flow/common/eco.tcl): repair on the extracted wires, then the
whole repaired top routed again to the router's own end (runs/top_eco_1.rst). `TOP_ECO=0` leaves
the stage out; the tile runs it only with `TILE_ECO=1`. A stage's settings from the command line
(pass limits, ECO options) enter its stamp with its input files.

### Views

`make views` takes both levels through their flow and abstracts as far as their stamps require,
then writes the hand-off views into `build/views` and checks them. Each level gets its GDS, LEF,
Liberty at the slow, fast and typical corners, the netlist without and with physical cells, the
SPEF, the SDC of each mode and its cell count; `build/views/cells` holds the cell list and
`manifest.tsv` names every file with its run, commit and sha256. The runs are named on the command
line, and the commits default to the checkout's:

    make views VIEWS_TILE_RUN=tile-route-7 VIEWS_TOP_RUN=top-final-2

`make views-write` writes the views of the databases as they stand under `build/`, with no flow
stage run, and `make views-check` checks them again (manifest, GDS, LEF, cell counts).
`make views-check-bad` must fail on a bad manifest and LEF. The integration notes describe each
view and who reads it.

`build/` is scratch and is never committed. Every result is rebuilt from the committed files.

## Pictures

![dmu_top routed](doc/figures/dmu_top_final_routing.png)

*dmu_top after detailed routing (top-route-5, commit de7877b): the eight tiles, the spine between
the two rows with the trace stages at its ends, and the cluster and link port wires crossing the
middle tiles; the router left no marker. Drawn by the flow's final report (OpenROAD-flow-scripts'
final images).*

![dmu_top after placement](doc/figures/dmu_top_place.png)

*dmu_top after placement with the placement density overlaid (top-place-8, commit 8b2e4c4).
Drawn by `make top-place-figure` (flow/dmu_top/place_report.tcl).*

## Release

No release has been made. Release 1.0 is the run of `make signoff` from a clean checkout of the
release commit, recorded in runs/, and the commit is tagged v1.0 only from that run. The hand-off
views of tile-route-7 and top-final-2 pass their check (views-2, `make views-write
VIEWS_TILE_RUN=tile-route-7 VIEWS_TOP_RUN=top-final-2 VIEWS_TILE_COMMIT=8a62de0
VIEWS_TOP_COMMIT=24b0b0e` at 17b1f3e); the top in them is not signed off.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and Murphi models |
| constraints/ | SDC by level and mode (func, shift) and for the flow |
| flow/ | per-block flow setup, floorplan, grid, scan and clock scripts |
| scripts/ | cell list, cell count, floorplan check, scan-shift and X checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | plan, interface specification, integration notes, review table, checks |
| runs/ | table of runs and their records |
| tests/ | inputs written here (cases) |
