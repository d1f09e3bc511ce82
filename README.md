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
folder at commit 8a62de0 (signoff-tile-7). `dmu_top` is **not signed off**. Its last routed
database (top-final-1, flow of commit 1d4d2a1) predates the current tile, grid, RTL and placement
scripts, and its whole run (signoff-top-1) fails. The top has been rebuilt through global route
against the signed-off tile (top-place-8 to top-route-4, commits 8b2e4c4 to 24b0b0e); its detailed route left 5 router markers after six passes (top-route-4), and a sign-off run of every check but drc on it (signoff-top-2) had not ended when the session stopped.
Open items stand in `signoff/pending`, in doc/checks.rst (known weaknesses) and below. Each figure
names its run and the commit of the flow that made it; runs/README.rst lists every run.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | signoff-tile-7 on tile-route-7 | 8a62de0 |
| top sign-off | SIGNOFF PASS | not passed: slack, electrical, clocks, lvs (1 short) open; gatesim passes; routing, levels and drc not ended at the stop | signoff-top-2 on top-final-2 | 24b0b0e |
| core_clk, tile, setup at SS with 5% OCV | 909 ps, slack >= 0 | +31.5 ps (TT +97.5, FF +131.2) | signoff-tile-7 | 8a62de0 |
| core_clk, tile, hold | slack >= 0 | +8.3 ps at FF, +15.6 at TT, +21.7 at SS | signoff-tile-7 | 8a62de0 |
| core_clk, top, setup at SS | 909 ps, slack >= 0 | -77.7 ps, 331 endpoints (link inputs into clock-gate enables) | signoff-top-2 | 24b0b0e |
| core_clk, top, hold | slack >= 0 | -11.4 ps at SS, -10.4 ps at FF (49 endpoints, trace and link reply inputs) | signoff-top-2 | 24b0b0e |
| skew, top registers against tile registers | balanced by the tree | tile registers 834.6 ps, top registers 841.2 ps at SS on placement estimates, 848.1 ps after the gate balance | top-cts-3, top-cts-4 | 8b2e4c4, 24b0b0e |
| port-register clock skew | 45.5 ps | tile 27.9 ps; top 54.5 ps (207 of 2,978 over, fails; 68.5 ps in signoff-top-1) | signoff-tile-7, signoff-top-2 | 8a62de0, 24b0b0e |
| unloaded local read latency | at most 12 cycles | 11 | signoff-tile-7 bench | 8a62de0 |
| sustained throughput | at least 5,400 requests per 1,000 cycles | 6,000; one cluster port streaming remote requests 984 | signoff-tile-7 bench | 8a62de0 |
| tile utilization (routed, no fill) | 53% | 53.09% (6,714 um2) | signoff-tile-7 | 8a62de0 |
| outline | about 2:1, tile at most 13,340 um2, top at most 174,600 um2 | tile 137.16 x 95.85 um (13,147 um2); top 592.056 x 292.14 um (172,963 um2, 2.03:1) | signoff-tile-7, top-place-8 | 8a62de0, 8b2e4c4 |
| channels between tiles | at most 12 um | 11.016 um | routed-checks, top-final-1 | 1d4d2a1 |
| static IR drop per rail | 0.5% tile, 2.5% top | tile 0.173% VDD, 0.317% VSS; top 0.86% VDD (bumps to the tile pins); top VSS not judged (stale bump list, regenerated) | signoff-tile-7, signoff-top-2 | 8a62de0, 24b0b0e |
| DRC and LVS | clean | tile clean (deck on 36 of 140 windows, LVS whole); top LVS 1 short at a router marker, top DRC not ended at the stop | signoff-tile-7, signoff-top-2 | 8a62de0, 24b0b0e |
| DRC on the whole die (own check) | no rule beyond a stock block's | tile: 1,509 markers in 6 rules beyond gcd's (fails, see Open) | tile-drc-full-1 | 58614c0 |
| slew | at most 0.32 ns | tile 0.300 ns worst; top 226 pins over at SS (worst 0.435 ns, link reply inputs) | signoff-tile-7, signoff-top-2 | 8a62de0, 24b0b0e |
| scan chains | 4 per tile, 3 core_clk and 1 ahb_hclk in the top | shift passes through the tile's 4 chains (1,737 flops at most) and through all 36 chains of top-final-1 | scan-shift-tile on tile-route-7, scan-shift-top-full on top-final-1 | 8a62de0, 1d4d2a1 |
| four-state check on final netlists | no control output unknown after reset | tile passes; top-final-1 passes | xcheck-tile-netlist on tile-route-7, views-1 | 8a62de0, 1d4d2a1 |
| approved cells only | 0 unapproved | tile 0; top 0 at every stage through global route (top-place-8 to top-grt-7); top-final-1 5 | count-cells, flow logs | 8a62de0, 24b0b0e |
| SLVT share | at most 25% | tile 11.0% | count-cells on tile-route-7 | 8a62de0 |
| cells | about 211,000 (plan) | tile 20,130; top's own 44,994 in top-final-1 (views-1) | count-cells | 8a62de0, 1d4d2a1 |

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

**dmu_top: not signed off.** The last routed top, top-final-1 (flow of commit 1d4d2a1, with the tile
of signoff-tile-3 inside), fails its whole run (signoff-top-1) on routing, drc, lvs, slack, clocks,
electrical, ir, gatesim and levels; signoff/pending holds each item with its figures. Since then the
RTL (tile reset stage, port decode stage), the top's grid, the tile and the top's placement and
global-route scripts have changed, and the top has been rebuilt against the signed-off tile:

* Placement (top-place-8): no cell over a tile, no register in a channel (registers left there by
  legalizing are now moved into the spine), worst setup -10.0 ps, 67% of the core.
* Clock tree (top-cts-3): the tile H-tree with repeaters every 90 um, balanced to the top's
  registers within 7 ps (841.2 ps against 834.6 ps at SS, on placement estimates); no cell off the
  approved list at any stage.
* Global route (top-grt-5): no overflow (M2 38.2%), setup -99.3 ps on 59 endpoints, hold -25.5 ps,
  24 slew and capacitance misses. The misses came from repeaters that the stage moved off the
  tiles up to 132 um, and the stage now scores such a move by its length and by the pins of the
  nets (top-grt-6: no slew miss left, setup -150.9 ps). The setup misses end on clock-gate enables
  and gated port registers whose gates the tree builder clocks early (rsp_xbar.link[0].in_gate at
  582.5 ps, its registers at 688 ps, against 820 ps at the register that the input budget refers
  to). flow/dmu_top/gate_balance.tcl delays such gates; with it, the clock tree delayed 27 of 81 gates (top-cts-4) and global route read -94.5 ps on 20 endpoints and no slew miss (top-grt-7).
* Detailed route (top-route-4, 12 threads, bounded at six passes on the command line so that it
  ended in the session): 28,510, 5,560, 4,461, 293, 38 and 5 router markers, in 1 h 56 min at
  31.4 GB. The five left lie in the hub. top-route-3 had left 7,710 after two passes.
* Final stage and sign-off (top-final-2, signoff-top-2, every check but drc): gatesim now passes
  every run; setup -77.7 ps and hold -11.4 ps, 226 slew pins, 1 LVS short at a router marker, VDD
  drop 0.86%, port-register skew 54.5 ps (68.5 ps before). The VSS drop was not judged because the committed bump list still described the
  earlier die height; it has been written again. The routing and levels checks and the
  separate drc run had not ended when the session stopped. Details in runs/top_rebuild_1.rst.

The RTL changes, the grid, the placement plan study and the lane-relay study are recorded in
runs/ (rtl_changes_1, top_grid, top_place_plan) and in doc/plan.rst's change list.

### Open

| item | best figure | run | cause and next step |
|---|---|---|---|
| top routed with the current flow | 5 router markers after 6 passes (M3, M4, M5, V4 in the hub), 1 LVS short | top-route-4, signoff-top-2 | more passes (the committed flow runs the router to its end) or the ECO stage's reroute; then the whole sign-off run, flat timing, scan shift, X check and views |
| top setup | -77.7 ps, 331 endpoints | signoff-top-2 | link inputs that drive clock-gate enables directly: the 450 ps input budget, the gate's own branch, its setup and the uncertainty leave about 260 ps for the pin, the wire across the tile row and the logic; gate_balance.tcl took top-grt-6's -150.9 ps to -94.5 ps at global route |
| top hold | -11.4 ps at SS, -10.4 ps at FF, 49 endpoints | signoff-top-2 | the trace stages at the spine's ends are clocked about 200 ps after the reference of the trace inputs' budget (941.1 ps against 738.5 ps at SS); the ECO stage must finish the hold buffers on the routed database |
| top port-register skew and clock slew | 54.5 ps (207 port registers over 45.5 ps), clock slew 115.1 ps on 28 pins of merge[1]'s registers | signoff-top-2 | gated port registers still early after the gate balance's 25 ps steps; the link merge's clock net |
| top IR drop | 0.86% VDD; VSS not judged | signoff-top-2 | the committed bump list was of the earlier die height; written again by make top-power-sources, its ir run had not ended at the stop |
| top DRC, routing, clocks, levels, views, flat timing, scan shift | see signoff/pending | signoff-top-1, views-1, flat-timing-2 | the runs on top-final-2 had not ended at the stop |
| whole-die DRC (own check) | tile fails: 1,509 markers in 6 rules beyond the gcd baseline; five of them (M4.S.5, V0.S.1, M4.S.3, M4.S.4, M1.S.6) sign-off's drc lists as rules that stock blocks break, and LIG.LISD.S.7 (4) lies inside the kit's TIELOx1 | tile-drc-full-1, tile-drc-full-2 | the router's technology LEF lacks the M4 parallel-run and M1 corner rules of the deck, and ICGx2 and TIELOx1 break V0.S.1 and LIG.LISD.S.7 on their own; the top's run would take 7 to 13 hours on two CPUs and has not been made |
| release 1.0 | not made | | needs both levels signed off, or their best routed databases with listed misses |

### RTL freeze

The RTL is frozen at commit 56717d0. That commit made the last changes that the runs and the
known-weakness list called for: a short core reset can no longer let a bus write that receives
ERROR change a register, and a counter clear also empties the counter's event pipeline. A later
RTL change needs a reason from a report, a review or a failing test, and is recorded with that
reason in doc/plan.rst. CI runs the testbench, coverage and mutants on every landing.

Two changes have been made since, both checked in run rtl-changes-1. The register that carries the
core reset to each tile is now set at once by the synchronized core reset (commit 65409fc), so the
tiles are in reset from the first edge whatever their flops start in. Before, the top's gatesim
failed every run because a tile assertion fired in cycle 0. Each request port has a decode stage
behind its port register (commit 7e6d00b), so a cluster port sends a remote request every cycle
(984 per 1000 cycles in the link run, against 500 before), and the local read still takes 11
cycles. The routed top (top-final-1) predates both changes.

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
its final stage. A swap keeps the cell's layout, so no wire changes. The timing ECO stage with
repair and a new detailed route (flow/common/eco.tcl) runs only with TILE_ECO=1 or TOP_ECO=1,
because its detailed route went over the whole tile again (runs/tile_route_4.rst).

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

*dmu_top after detailed routing (top-route-4, commit 24b0b0e): the eight tiles, the spine between
the two rows with the trace stages at its ends, the cluster and link port wires crossing the
middle tiles, and the router's five remaining markers (white crosses) in the hub. Drawn by the
flow's final report (OpenROAD-flow-scripts' final images).*

![dmu_top after placement](doc/figures/dmu_top_place.png)

*dmu_top after placement with the placement density overlaid (top-place-8, commit 8b2e4c4).
Drawn by `make top-place-figure` (flow/dmu_top/place_report.tcl).*

## Release

No release has been made. Release 1.0 is the run of `make signoff` from a clean checkout of the
release commit, recorded in runs/, and the commit is tagged v1.0 only from that run. Until the top
is routed with the current flow, the hand-off views of the signed-off tile can be written with
`make views-write` after `make tile-abstract`; the top's views are of top-final-1 and fail their
check (views-1).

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
