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

`dmu_tile` is signed off: `signoff run signoff/dmu_tile.toml` reads SIGNOFF PASS with 28 checks
on tile-route-11 (signoff-tile-18, with --record, at f0f1deb). `dmu_top` is **not signed off**.
The first-step placement of 4dbb75b (runs/rtl_changes_5.rst) changes only the top. Its layout with
that RTL, top-final-13, is routed (0 markers) and repaired by its timing ECO. The ECO's rerouted
database and the final GDS are not yet recorded, and no sign-off run has read top-final-13, so its
figures below are the flow's own. The top's sign-off figures are those of top-final-12, whose
RTL (357c3ca) lacks the first-step placement and whose route had no ECO: signoff-top-15 and -16
pass LVS, DRC, IR drop, the function checks and gatesim on it, and miss setup, slew,
port-register skew and clock slew. Open items stand in `signoff/pending`, in doc/checks.rst
(known weaknesses) and in the Open table below. Each figure names its run and the commit of the
flow that made it; runs/README.rst lists every run.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | signoff-tile-18 (--record) on tile-route-11 | f0f1deb (tile RTL of 814bc27, flow of f1d9651) |
| top sign-off | SIGNOFF PASS | **not signed off**: no sign-off run has read top-final-13 (RTL of 4dbb75b). top-final-12 (RTL of 357c3ca) read **SIGNOFF FAIL**, 25 checks passing (LVS, DRC on 360 windows, IR, routing, gatesim, function checks among them); failed: levels (its tile record then predated the top's RTL; signoff-tile-18 is now current); open: slack (setup, output setup), clocks (port skew, clock slew), electrical (slew) | signoff-top-16 (--record) on top-final-12 | 909fd69 (flow of 4838f89, RTL of 357c3ca) |
| core_clk, tile, setup at SS with 5% OCV | 909 ps, slack >= 0 | +13.8 ps (TT +93.5) | signoff-tile-18 | f0f1deb |
| core_clk, tile, hold | slack >= 0 | +7.9 ps at FF, +13.9 at TT, +20.0 at SS | signoff-tile-18 | f0f1deb |
| core_clk, top, setup at SS | 909 ps, slack >= 0 | top-final-13 in the flow: -164.6 ps on its routed wires, **-84.3 ps** on 11 endpoints (output lrx0_req_ready the worst) after the ECO's repair, before its reroute (flow constraints, extracted and estimated wires). top-final-12 sign-off: **-117.7 ps**, 289 endpoints, TNS -6.32 ns (worst lrx0_req_data[98] into port[4]'s port register); output setup **-66.0 ps** (3 endpoints, sw0_slot). top-final-11 with the ECO: -62.7 ps on 140 endpoints | top-final-13's 5_4_eco.log; signoff-top-15 | b7a261e; 4838f89 |
| core_clk, top, hold | slack >= 0 | top-final-13 in the flow, after the ECO's hold repair: 13 trace inputs left at up to **-41.8 ps**, where the delay cells would break their setup. top-final-12 sign-off: passes at every corner | top-final-13's 5_4_eco.log; signoff-top-15 | b7a261e; 4838f89 |
| flat timing across the hierarchy | no miss | not run on top-final-12; on top-final-11 it **failed** (setup -71.9 ps, hold -18.2 ps, register pairs up to 71.7 ps apart between the request lanes and six tiles) | flat-timing-10 on top-final-11 | 798b5ef |
| port-register clock skew | 45.5 ps | tile 22.9 ps; top **48.7 ps** at SS (74 of 2,977 registers, worst rsp_xbar.slot_port[2]) | signoff-tile-14, signoff-top-15 | a2ba0cd, 4838f89 |
| unloaded local read latency | at most 12 cycles | 11 | fn-top-7 bench | 85385fa |
| sustained throughput | at least 5,400 requests per 1,000 cycles | 6,000; one cluster port streaming remote requests 984 | fn-top-7 bench | 85385fa |
| tile utilization (routed, no fill) | 53% | **55.60%, missed** (see Open) | routed-checks on tile-route-11 | 15ee73b |
| outline | about 2:1, tile at most 13,340 um2, top at most 174,600 um2 | tile 137.16 x 95.85 um (13,147 um2); top 592.056 x 292.14 um (172,963 um2, 2.027:1) | routed-checks on top-final-12 | 4838f89 |
| channels between tiles | at most 12 um | 11.016 um | routed-checks on top-final-12 | 4838f89 |
| static IR drop per rail | 0.5% tile, 2.5% top | tile 0.302% on VSS; top 0.905% (6.3 mV) | signoff-tile-14, signoff-top-15 | a2ba0cd, 4838f89 |
| DRC and LVS | clean | tile clean (deck on 36 of 140 windows, LVS whole); top: 0 router markers, LVS clean, no marker beyond stock rules on 360 of 1,800 windows | signoff-tile-14, signoff-top-15 | a2ba0cd, 4838f89 |
| DRC on the whole die (own check) | no rule beyond a stock block's | tile: 1,509 markers in 6 rules beyond gcd's (fails, see Open) | tile-drc-full-1 | 58614c0 |
| slew | at most 0.32 ns | tile 0.300 ns worst (signoff-tile-7); top **315 pins over** at SS, 258 at TT, 327 at FF (worst 0.430 ns at SS); clock slew **75.0 ps** at TT at 22 pins (worst tile_reset[7].stage) | signoff-tile-7, signoff-top-15 | 8a62de0, 4838f89 |
| scan chains | 4 per tile, 3 core_clk and 1 ahb_hclk in the top | shift passes through the tile's 4 chains (1,740 flops each) and through all 36 chains of the top with the tiles' netlists | scan-shift-tile on tile-route-11, scan-shift-top-full on top-final-12 | 15ee73b, 4838f89 |
| four-state check on final netlists | no control output unknown after reset | tile passes: the simulation's unknown samples (pick.candidate[4]) are settled by a two-copy proof (xcheck-tile-proof); not run on top-final-12; on top-final-11 the top **failed** with 491 unknown samples of swN_valid from the same register, which the tile's proof does not cover | xcheck-tile-netlist on tile-route-11, xcheck-top-netlist on top-final-11 | 0a6400a, 798b5ef |
| tile abstract covers the tile's metal (own check) | no metal outside obstructions and pins | passes on M1 to M5 (the abstract before a2ba0cd: 33 pieces on M5) | abstract-cover on tile-route-11 | a2ba0cd |
| approved cells only | 0 unapproved | tile 0 and top 0 against the corrected list (tile 22,773 cells, top's own 54,250) | count-cells on tile-route-11 and top-final-12 | 15ee73b, 4838f89 |
| SLVT share | at most 25% | tile 9.8%, top 11.0% | count-cells on tile-route-11 and top-final-12 | 15ee73b, 4838f89 |
| function checks | coverage 90% lines and branches; mutants 26 of 30, 14 of 20 control | top 99.3% / 98.6%, mutants 26 of 30 and 19 of 20; tile 100% / 100%, 30 of 30 and 19 of 20 | fn-top-7, fn-tile-1 | 85385fa |
| testbench at TILES = 6 (own check) | every run passes | 12 of 12 runs pass; the two bad inputs of tests/cases fail their runs (capacity, core_reset) | bench-tiles-1 | 85385fa |
| cells | about 211,000 (plan) | 236,434 with the eight tiles (tile 22,773, top's own 54,250), 12% above the plan's estimate; the tile's held-step compare and the top's step floor and hold cells are the growth | count-cells on tile-route-11 and top-final-12 | 15ee73b, 4838f89 |

## Status

**dmu_tile: signed off.** tile-route-11 was built from an empty build folder with
`make tile-final tile-abstract THREADS=8` (47 min 36 s) on the corrected cell list, and reads
SIGNOFF PASS (signoff-tile-12 with --record, signoff-tile-14 on the current files). Its routed
utilization is 55.60% against the specification's 53%, because the held-step compare grew its
cell area by 8.2% (see Open). Its abstract now opens M5 only where the tile has a pin or a strap
and no wire of another net, which `make abstract-cover` checks against the tile's GDS.

**dmu_top: not signed off.** top-final-13 carries the first-step placement (4dbb75b,
runs/rtl_changes_5.rst) and is built from an empty dmu_top folder with `make top-final
TOP_TILE_LIB=build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile_slow.lib
TOP_TILE_FAST_LIB=build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile_fast.lib
TOP_TILE_ODB=build/dmu_tile/results/asap7/dmu_tile/base/6_final.odb TOP_ECO=1 TOP_THREADS=12`
(synthesis to the detailed route with the flow of 4dbb75b, the timing ECO with that of b7a261e).
Its detailed route ended with 0 markers in 8 passes (2 h 20 min). On the extracted wires the
flow then read setup -164.6 ps (TNS -19.2 ns) and hold +7.9 ps. The timing ECO took out 63 of
the 2,332 hold buffers on failing setup paths, whose hold slack at FF no longer needed them,
repaired setup to -84.3 ps on 11 endpoints (the output lrx0_req_ready the worst) and hold with
83 buffers, leaving 13 trace inputs at up to -41.8 ps where delay cells would break their setup
(top-final-13's 5_4_eco.log). Its rerouted database and final GDS are not yet recorded, and no
sign-off run has read it. Its sign-off with --record, which the top's levels check needs beside
signoff-tile-18, is the next step.

top-final-12 (RTL of 357c3ca, flow of 4838f89, without the ECO) reads in signoff-top-15: setup
-117.7 ps at SS on 289 endpoints, output setup -66.0 ps, hold passing at every corner, 315 pins
over the slew limit, port-register skew 48.7 ps and clock slew 75.0 ps. Its worst setup paths,
link receive inputs into the port registers, pass hold buffers that its hold slack at FF no
longer needs (hold-probe-1), which is the cause that the ECO's trim above answers. The tile's RTL
did not change, so tile-route-11 stands. The history of the top's layouts is in runs/README.rst
and its records.

### Open

| item | best figure | run | cause and next step |
|---|---|---|---|
| top setup | sign-off: -117.7 ps (289 endpoints, TNS 6.32 ns), output -66.0 ps on top-final-12 without the ECO; -62.7 ps on top-final-11 with it. Flow: -84.3 ps on 11 endpoints on top-final-13 after the ECO's repair | signoff-top-15, signoff-top-13, top-final-13's 5_4_eco.log | the link receive inputs carry hold buffers placed against estimated wires that the routed wires no longer need (hold-probe-1); the ECO now takes them out where the hold slack at FF allows. On the earlier tops the ECO's whole reroute replaced the wires that its repair timed (runs/top_eco_1.rst to runs/top_eco_4.rst). Next: the sign-off of top-final-13 |
| top port skew and clock slew | port skew 48.7 ps (74 registers), clock slew 75.0 ps at TT (22 pins) on top-final-12; hold passes | signoff-top-15 | the tree of top-final-12 is not analysed; on top-final-13 the ECO's clock step added 5 delay chains and moved 25 leaf buffers; on top-final-11 the same step, which moves a leaf buffer toward its sink of worst slew, made link merge 1's misses (hold -18.2 ps, skew 134.8 ps, slew 176.4 ps). Next: flow/dmu_top/clock_eco.tcl gives a spread leaf a second buffer instead of moving it |
| top slew | 315 pins over 0.32 ns at SS (worst 0.430 ns) on top-final-12 | signoff-top-15 | no repair after the detailed route on top-final-12 (top-final-13 has the ECO's); the ECO's repair and its reroute left 342 on top-final-11, and the second ECO stage (repair on the final wires, route of the touched nets) ran once before, in 2 h 58 min |
| flat timing | setup -71.9 ps (slow/func), hold -18.2 ps (fast/func) | flat-timing-10 on top-final-11 | the hold miss is link merge 1's (above); register pairs over 50 ps (up to 71.7 ps) run from the request lanes' tile_valid and lane registers into the tiles' lane inputs and from the tiles' credit registers back, with the tiles' registers 11 to 28 ps after the top's; the ECO's clock step balanced the means, not these pairs |
| four-state check of the top's final netlist (own check) | 491 unknown samples of swN_valid | xcheck-top-netlist on top-final-11 | the unknown value of the tiles' pick.candidate[4], which the tile's two-copy proof settles only under the tile's own bench; the proof does not scale to the top as written |
| whole-die DRC (own check) | tile fails: 1,509 markers in 6 rules beyond the gcd baseline; five of them (M4.S.5, V0.S.1, M4.S.3, M4.S.4, M1.S.6) sign-off's drc lists as rules that stock blocks break, and LIG.LISD.S.7 (4) lies inside the kit's TIELOx1 | tile-drc-full-1, tile-drc-full-2 | the router's technology LEF lacks the M4 parallel-run and M1 corner rules of the deck, and ICGx2 and TIELOx1 break V0.S.1 and LIG.LISD.S.7 on their own; the top's run would take 7 to 13 hours on two CPUs and has not been made; sign-off's drc notes that `--seed` draws other windows than its 360 |
| tile utilization | 55.60% against 53% | routed-checks on tile-route-11 | the held-step compare (15 pairwise 12-bit subtractions) and the BUFx4 hold cells grew the cell area from 3,869.1 to 4,186.9 um2; 53% would need about 13,700 um2 of die against the 13,340 um2 limit. Next: a tree of five compares in place of the pairwise matrix, then the tile and the top laid out again |
| release 1.0 | not made | | needs both levels signed off, or a release run of their best routed databases with listed misses |

### RTL freeze

The RTL is frozen at commit 56717d0. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded with that reason in doc/plan.rst's change list, with the case in
doc/design_review.rst. The changes since the freeze (65409fc, 7e6d00b, de7877b, 814bc27,
2d5e02d, 6c65e0f, e80a55b, cee13d6, 62f9a26, 357c3ca and 4dbb75b) are recorded in
runs/rtl_changes_1.rst to runs/rtl_changes_5.rst. tile-route-11 carries all of them (the last
three change only the top).
CI runs the testbench, coverage and mutants, and the testbench at six tiles with its two bad inputs
(doc/checks.rst, six-tile bench), on every landing.

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 and, for
`make model`, rumur (Debian package). Only `SIGNOFF PASS` from `signoff run` is sign-off.

## Use

    make test                 # the CI test: function checks, tile through placement, early sign-off
    make test-bench-tiles     # the testbench at TILES = 6, and on two bad inputs (part of make test)
    make model                # Murphi models (outside CI)
    make tile-abstract        # tile to GDS, then its LEF and a timing view per corner
    make top-final            # top to GDS with the eight tiles
    make top-abstract         # the top's LEF and a timing view per corner
    make signoff              # both levels from a clean checkout to GDS, the sign-off command, own checks
    make views VIEWS_TILE_RUN=... VIEWS_TOP_RUN=...   # hand-off views of both levels, checked
    make tile-drc-full        # the kit's DRC deck over the whole tile, window by window (own check)
    make scan-in-proof        # proof behind the functional mode's scan-input multicycle (own check)
    make abstract-cover       # the tile's metal lies under its abstract's obstructions and pins (own check)
    signoff run signoff/dmu_tile.toml --out build/signoff/dmu_tile

The tile's routed database goes through threshold-voltage swaps (flow/common/vt_swap.tcl) before
its final stage. A swap keeps the cell's layout, so no wire changes. The top's routed database
goes through the timing ECO stage (flow/common/eco.tcl): repair on the extracted wires, delay
cells at the hold endpoints that the stock repair leaves (flow/common/hold_cells.tcl), then the
whole repaired top routed again to the router's own end (runs/top_eco_1.rst, runs/top_eco_3.rst).
`DMU_EDGE_STRIPS=1` gives the top row strips along its north and south die edges that hold the
port buffers of those edges at their pins (runs/top_strips.rst); the default, `=0`, builds the
floorplan of top-final-8, since at global route the strips cost the link inputs more than they
gave the outputs (strip-grt-7). A second ECO stage
(flow/common/eco_post.tcl, `make top-eco-post`, or `make top-final TOP_ECO_POST=1`) repairs on the
wires of that route and routes again only the nets it touched (runs/top_eco_post_1.rst,
runs/top_eco_2.rst); it is on request: its route ran to its end once (top-eco-post-1, 2 h 58 min, no shorter than a whole reroute), and its result traded setup for hold and slew (runs/top_eco_3.rst). `TOP_ECO=0` leaves the
ECO out; the tile runs it only with `TILE_ECO=1`. A stage's settings from the command line
(pass limits, ECO options) enter its stamp with its input files. `TOP_TILE_ROUTE_LEF` names a tile
abstract that differs from the one of synthesis: the ECO's reroute respects its obstructions
(flow/dmu_top/tile_obs.tcl) and the stage top-master reads the routed top back with it
(flow/dmu_top/tile_master.tcl). top-final-12 reads the corrected abstract from synthesis on, so it
needs neither: its ECO stage did not run, and its top-master stage read the route back with the
same abstract. Both steps stay in the tree for a top routed against an earlier abstract.
top-final-11 was made so, at 798b5ef, with
`make top-final TOP_TILE_LIB=build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile_slow.lib
TOP_TILE_FAST_LIB=build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile_fast.lib
TOP_TILE_ODB=build/dmu_tile/results/asap7/dmu_tile/base/6_final.odb
TOP_TILE_ROUTE_LEF=build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile.lef TOP_THREADS=14`.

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

*dmu_top after routing (top-final-12, RTL of 357c3ca, flow of 4838f89, no timing ECO): the eight
tiles, the spine between the two rows with the trace stages at its ends, and the cluster and link
port wires crossing the middle tiles. The router left no marker and sign-off's LVS is clean.
Drawn by the flow's final report (OpenROAD-flow-scripts' final images).*

![dmu_top after placement](doc/figures/dmu_top_place.png)

*dmu_top after placement with the placement density overlaid (top-place-8, commit 8b2e4c4).
Drawn by `make top-place-figure` (flow/dmu_top/place_report.tcl).*

## Release

No release has been made. Release 1.0 is the run of `make signoff` from a clean checkout of the
release commit, recorded in runs/, and the commit is tagged v1.0 only from that run. The hand-off
views of tile-route-11 and top-final-12 pass their check (views-6, `make views-write views-check
VIEWS_TILE_RUN=tile-route-11 VIEWS_TOP_RUN=top-final-12 VIEWS_TILE_COMMIT=f1d9651
VIEWS_TOP_COMMIT=4838f89 VIEWS_THREADS=2` on the working tree of db2b60a after `make top-abstract`
with the settings of top-final-12: 26 files, block 236,434 cells, 10.1% SLVT, 0 unapproved; the
top's views read func setup -145.5 ps at slow and hold +1.1 ps at fast on its own SPEF); the top
in them is not signed off.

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
