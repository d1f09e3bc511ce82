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
folder at commit 8a62de0 (signoff-tile-7). `dmu_top` is **not signed off**. Its best routed
database is top-final-2 (flow of commit 24b0b0e, with the signed-off tile inside), whose
detailed route left 5 router markers after six passes (top-route-4). Its whole sign-off run
(signoff-top-4, configuration of commit 2a7fb17, with --record) passes 23 checks, including IR on
both rails, and leaves slack, clocks, electrical, routing, drc and lvs (1 short) open on the
pending list; its record check failed only on a pending row that the recorded figures made stale,
since removed, so the same run now reads SIGNOFF OPEN, not PASS. The timing ECO stage repairs the routed top on its extracted wires; since its
incremental route stopped with DRT-1231 (top-eco-9), it now routes the whole repaired top again
(top-eco-10, runs/top_eco_1.rst), which has not been through sign-off.
Open items stand in `signoff/pending`, in doc/checks.rst (known weaknesses) and below. Each figure
names its run and the commit of the flow that made it; runs/README.rst lists every run.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | signoff-tile-7 on tile-route-7 | 8a62de0 |
| top sign-off | SIGNOFF PASS | not passed: slack, clocks, electrical, routing (5 markers), drc (3 markers at them), lvs (1 short) open; 23 checks pass, among them gatesim, ir and levels | signoff-top-4 on top-final-2 | 24b0b0e |
| core_clk, tile, setup at SS with 5% OCV | 909 ps, slack >= 0 | +31.5 ps (TT +97.5, FF +131.2) | signoff-tile-7 | 8a62de0 |
| core_clk, tile, hold | slack >= 0 | +8.3 ps at FF, +15.6 at TT, +21.7 at SS | signoff-tile-7 | 8a62de0 |
| core_clk, top, setup at SS | 909 ps, slack >= 0 | -77.7 ps, 331 endpoints (link inputs into clock-gate enables); the ECO repair leaves one (-78.6 ps), not routed | signoff-top-3, top-eco-9 | 24b0b0e, 18569b3 |
| core_clk, top, hold | slack >= 0 | -11.4 ps at SS, -10.4 ps at FF (49 endpoints, trace and link reply inputs) | signoff-top-3 | 24b0b0e |
| flat timing across the hierarchy | no miss | setup -84.1 ps, hold -8.9 ps at FF, tile registers 33 to 43 ps after the top's (pairs up to 71.0 ps, check's limit 50 ps) | flat-timing-3 on top-final-2 | 24b0b0e |
| skew, top registers against tile registers | balanced by the tree | tile registers 834.6 ps, top registers 841.2 ps at SS on placement estimates, 848.1 ps after the gate balance | top-cts-3, top-cts-4 | 8b2e4c4, 24b0b0e |
| port-register clock skew | 45.5 ps | tile 27.9 ps; top 54.5 ps (207 of 2,978 over, port 4's skid and filled registers) | signoff-tile-7, signoff-top-3 | 8a62de0, 24b0b0e |
| unloaded local read latency | at most 12 cycles | 11 | signoff-tile-7 bench | 8a62de0 |
| sustained throughput | at least 5,400 requests per 1,000 cycles | 6,000; one cluster port streaming remote requests 984 | signoff-tile-7 bench | 8a62de0 |
| tile utilization (routed, no fill) | 53% | 53.09% (6,714 um2) | signoff-tile-7 | 8a62de0 |
| outline | about 2:1, tile at most 13,340 um2, top at most 174,600 um2 | tile 137.16 x 95.85 um (13,147 um2); top 592.056 x 292.14 um (172,963 um2, 2.03:1) | signoff-tile-7, top-place-8 | 8a62de0, 8b2e4c4 |
| channels between tiles | at most 12 um | 11.016 um | routed-checks on top-final-2 | 24b0b0e |
| static IR drop per rail | 0.5% tile, 2.5% top | tile 0.173% VDD, 0.317% VSS; top 0.88% VDD, 0.80% VSS (bumps to the tile pins) | signoff-tile-7, signoff-top-3 | 8a62de0, 24b0b0e |
| DRC and LVS | clean | tile clean (deck on 36 of 140 windows, LVS whole); top LVS 1 short at a router marker; top DRC 3 markers beyond stock rules on 360 of 1,800 windows, all at router markers | signoff-tile-7, signoff-top-3, signoff-top-4 | 8a62de0, 24b0b0e |
| DRC on the whole die (own check) | no rule beyond a stock block's | tile: 1,509 markers in 6 rules beyond gcd's (fails, see Open) | tile-drc-full-1 | 58614c0 |
| slew | at most 0.32 ns | tile 0.300 ns worst; top 226 pins over at SS (worst 0.435 ns, link reply inputs) | signoff-tile-7, signoff-top-3 | 8a62de0, 24b0b0e |
| scan chains | 4 per tile, 3 core_clk and 1 ahb_hclk in the top | shift passes through the tile's 4 chains (1,737 flops at most) and through all 36 chains of the top with the tiles' netlists (2,954 flops at most) | scan-shift-tile on tile-route-7, scan-shift-top-full on top-final-2 | 8a62de0, 24b0b0e |
| four-state check on final netlists | no control output unknown after reset | tile passes; top passes | xcheck-tile-netlist on tile-route-7, xcheck-top-netlist on top-final-2 | 8a62de0, 24b0b0e |
| approved cells only | 0 unapproved | tile 0; top 0; block with the tiles 0 | count-cells on tile-route-7 and top-final-2, views-2 | 8a62de0, 24b0b0e |
| SLVT share | at most 25% | tile 11.0%, top 12.8%, block 11.4% | count-cells, views-2 | 8a62de0, 24b0b0e |
| cells | about 211,000 (plan) | 209,509 with the eight tiles: tile 20,130, top's own 48,469 | views-2 on tile-route-7 and top-final-2 | 8a62de0, 24b0b0e |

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

**dmu_top: not signed off.** The top was rebuilt from synthesis against the signed-off tile
(top-place-8 to top-final-2, commits 8b2e4c4 to 24b0b0e, runs/top_rebuild_1.rst): no cell over a
tile and no register in a channel at placement, the tile H-tree balanced to the top's registers
within 7 ps, global route without overflow, and a detailed route bounded at six passes that left
5 router markers in the hub (top-route-4, 1 h 56 min, 31.4 GB).

Its whole sign-off run (signoff-top-4, after signoff-top-3 without drc) passes 23 checks: function (design, bench, coverage, mutants,
gatesim on every run), logic (size, equiv, rtl, structure, crossings), layout (placement, macros,
grid, power, IR at 0.88% on VDD and 0.80% on VSS against 2.5%), levels, and the timing set-up
checks (corners, parasitics, sdc, constrained, exceptions). Open: setup -77.7 ps on link inputs
that drive clock-gate enables, hold -10.4 ps at FF on trace and link reply inputs, 226 slew pins
on the link reply inputs, port 4's gated registers up to 54.5 ps early against the 45.5 ps port
skew limit, 28 clock pins with up to 115 ps of slew at TT, the 5 router markers and the LVS short
at one of them, and 3 DRC markers beyond the stock rules at the same markers (deck on 360 of 1,800
windows). The run recorded the rebuilt top's figures in runs/signoff.csv.
The project's own checks pass on it: scan shift through all 36 chains, the four-state check of the
final netlists, the cell count (48,469 cells, 12.8% SLVT, 0 unapproved), channels and outline, and
the hand-off views (views-2). Flat timing fails with the same classes of miss plus 33 to 43 ps
between the tiles' registers and the top's (flat-timing-3).

The timing ECO stage (`make top-final TOP_ECO=1`) was made to run on the routed top in nine runs
(runs/top_eco_1.rst). On the extracted wires it fixes every slew net, leaves one setup endpoint
(the link 0 reply gate's enable, -78.6 ps) and delays port 4's two early gates, but the router's
incremental pass stops with DRT-1231 on the scan enable pin of an unchanged flop. Since 5fc4303 the
stage straightens paths that still fail after its repair (flow/common/eco_paths.tcl), times every
changed net from its placement (scripts/spef_drop_nets.py) and routes the whole repaired top again
(TOP_ECO_REROUTE=1). top-eco-10: global route without overflow, detailed route six passes left 2 markers (top-route-4: 5); its final stage report (flow extraction, not sign-off) shows setup -74.25 ps on the same gate enable, whose input buffer and NAND the tile rule put back at the channel edge, TNS -0.447 ns (top-final-2: -6.87 ns), hold -19.58 ps. Sign-off has not run on it.

The RTL changes, the grid, the placement plan study and the lane-relay study are recorded in
runs/ (rtl_changes_1, top_grid, top_place_plan) and in doc/plan.rst's change list.

### Open

| item | best figure | run | cause and next step |
|---|---|---|---|
| top setup | -77.7 ps, 331 endpoints; after the ECO repair one endpoint, -78.6 ps (not routed) | signoff-top-3, top-eco-9 | link 0's reply valid drives the enable of a clock gate in the spine: its input buffer and NAND sit 49 um from the pin and 155 um of wire lead to a gate whose own setup is 72 ps at SS. top-eco-10 straightened the path (5 cells onto the line from pin to gate) and the second repair met it on estimates, but the tile rule moved the input buffer and NAND back to the channel: -74.25 ps in top-eco-10's final report. Next: keep the straightened cells off the tiles (buffer in the edge margin under the pin, NAND at the spine's edge). Otherwise a register stage on the valid (an RTL change with its plan entry) |
| top hold, slew, port-register skew, clock slew | hold -10.4 ps at FF (49 endpoints), 226 slew pins, 54.5 ps skew, 115 ps clock slew | signoff-top-3 | the ECO stage fixes the slews, the skew and the clock slew on the extracted wires (top-eco-9) but its incremental route stops with DRT-1231 on an unchanged pin; the trace inputs' setup and hold window is about 18 ps. top-eco-10 routes the whole repaired top again (routed to 2 markers, final report hold -19.58 ps, not signed off); its final stage and sign-off are next |
| top routing and LVS | 5 router markers in the hub, 1 short (VSS to _07011_ on M4) | top-route-4, signoff-top-3 | the route was bounded at six passes; the committed flow runs the router to its end |
| top DRC | 3 markers beyond the rules stock blocks break (2 M4.AUX.3, 1 V4.S.1-2-3), at the router markers, on 360 of 1,800 windows | signoff-top-4 | they go with the router markers; a whole-die run of the top has not been made |
| flat timing | setup -84.1 ps, hold -8.9 ps, tile boundary pairs up to 71.0 ps apart | flat-timing-3 | the same misses as the hierarchical run, and the tiles' registers 33 to 43 ps after the top's in the flat tree |
| whole-die DRC (own check) | tile fails: 1,509 markers in 6 rules beyond the gcd baseline; five of them (M4.S.5, V0.S.1, M4.S.3, M4.S.4, M1.S.6) sign-off's drc lists as rules that stock blocks break, and LIG.LISD.S.7 (4) lies inside the kit's TIELOx1 | tile-drc-full-1, tile-drc-full-2 | the router's technology LEF lacks the M4 parallel-run and M1 corner rules of the deck, and ICGx2 and TIELOx1 break V0.S.1 and LIG.LISD.S.7 on their own; the top's run would take 7 to 13 hours on two CPUs and has not been made |
| release 1.0 | not made | | needs both levels signed off, or a release run of their best routed databases with listed misses |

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

*dmu_top after detailed routing (top-route-4, commit 24b0b0e): the eight tiles, the spine between
the two rows with the trace stages at its ends, the cluster and link port wires crossing the
middle tiles, and the router's five remaining markers (white crosses) in the hub. Drawn by the
flow's final report (OpenROAD-flow-scripts' final images).*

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
