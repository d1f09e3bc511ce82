# Urukan-DMU

Urukan-DMU is the design-memory access unit of the emulator interconnect chip. It takes 112-bit
requests from four processor-cluster ports and two board-link receive ports, decodes the owner of
each word, forwards remote requests to two credit-based link transmit ports, and serves local
requests in design-step order from eight hardened bank tiles of four 256x64 SRAMs each. Read data
returns through a reply crossbar to four slot-write ports or to a link. Registers sit on AHB-Lite.
The block is implemented in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) on the approved cell list, as two
levels: `dmu_tile` (hardened once, placed eight times) and `dmu_top`.

<img src="doc/figures/dmu_tile_final.png" alt="dmu_tile routed" width="420">

*dmu_tile after routing (tile-route-12): the four SRAMs in two stacks at the west and east edges
with their pins facing the logic, and the tile pins along the south edge. Drawn by
`make tile-final-picture`.*

## Targets and results

`dmu_tile` is signed off: `signoff run signoff/dmu_tile.toml` reads SIGNOFF PASS with 28 checks
on tile-route-12 (signoff-tile-20, with --record, at b00c686). `dmu_top` is **not signed off**.
Its layout of the current RTL (fc20a63, with the near first steps of runs/rtl_changes_6.rst),
top-final-14, was built from an empty dmu_top folder to GDS without the timing ECO, and its
sign-off run with --record (signoff-top-17) passes LVS, DRC, IR drop, hold, the function checks,
gatesim and the levels check, and misses setup, output setup, slew, port-register skew and clock
slew. The timing ECO and its reroute have not run on it (see Status). Open items stand in
`signoff/pending`, in doc/checks.rst (known weaknesses) and in the Open table below. Each figure
names its run and the commit of the flow that made it; runs/README.rst lists every run.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | signoff-tile-20 (--record) on tile-route-12 | b00c686 (tile RTL of 814bc27, flow of 8dae64e) |
| top sign-off | SIGNOFF PASS | **not signed off**: top-final-14 (RTL of fc20a63, no timing ECO) reads **SIGNOFF OPEN**, 26 checks passing (LVS, DRC on 360 windows, IR, routing, hold, gatesim, levels, function checks among them); open: slack (setup, output setup), clocks (port skew, clock slew), electrical (slew) | signoff-top-17 (--record) on top-final-14 | 2a0b3f5 (flow of 8dae64e, RTL of fc20a63) |
| core_clk, tile, setup at SS with 5% OCV | 909 ps, slack >= 0 | +13.8 ps (TT +93.5) | signoff-tile-20 | b00c686 |
| core_clk, tile, hold | slack >= 0 | +7.9 ps at FF, +13.9 at TT, +20.0 at SS | signoff-tile-20 | b00c686 |
| core_clk, top, setup at SS | 909 ps, slack >= 0 | **-223.9 ps**, 542 of 24,271 endpoints, TNS 10.59 ns: the worst from watermark.floor_step through port[0]'s 12-bit floor compare and lane select into its head clock gate's enable (six such gates at -105.9 to -223.9 ps); 382 trace inputs at up to -34.3 ps; output setup **-96.3 ps** (5 endpoints, lrx0_rsp_ready). Flow after the global route's repair: -201.3 ps on the same path | signoff-top-17 | 2a0b3f5 |
| core_clk, top, hold | slack >= 0 | +7.9 ps at FF, +15.2 at TT, +18.2 at SS | signoff-top-17 | 2a0b3f5 |
| flat timing across the hierarchy | no miss | **failed** on top-final-14: setup -223.9 ps (slow/func, the path above), hold passes (+1.3 ps at fast); register pairs over 50 ps at all eight tiles, up to 89.0 ps, from the request lanes' registers into the tiles' lane inputs | flat-timing-11 on top-final-14 | 2a0b3f5 |
| port-register clock skew | 45.5 ps | tile 22.9 ps; top **122.9 ps** at SS (72 of 2,991 registers over, worst port[3]'s skid register, whose clock is late by 123 ps) | signoff-tile-20, signoff-top-17 | b00c686, 2a0b3f5 |
| unloaded local read latency | at most 12 cycles | 11; a source's first READ after a core reset or its start 11, beside five MARKs in its cycle 12 | fn-top-10 bench | b06fd26 |
| sustained throughput | at least 5,400 requests per 1,000 cycles | 6,000; one cluster port streaming remote requests 984 | fn-top-10 bench | b06fd26 |
| tile utilization (routed, no fill) | 53% | **55.60%, missed** (see Open) | routed-checks on tile-route-12 | 2a0b3f5 |
| outline | about 2:1, tile at most 13,340 um2, top at most 174,600 um2 | tile 137.16 x 95.85 um (13,147 um2); top 592.056 x 292.14 um (172,963 um2, 2.027:1) | routed-checks on top-final-14 | 2a0b3f5 |
| channels between tiles | at most 12 um | 11.016 um | routed-checks on top-final-14 | 2a0b3f5 |
| static IR drop per rail | 0.5% tile, 2.5% top | tile 0.302% on VSS; top 0.904% (6.3 mV) | signoff-tile-20, signoff-top-17 | b00c686, 2a0b3f5 |
| DRC and LVS | clean | tile clean (LVS whole); top: 0 router markers, LVS clean, no marker beyond stock rules on 360 of 1,800 windows | signoff-tile-20, signoff-top-17 | b00c686, 2a0b3f5 |
| DRC on the whole die (own check) | no rule beyond a stock block's | tile: 1,509 markers in 6 rules beyond gcd's (fails, see Open), on tile-route-11, whose flow and figures tile-route-12 repeats; not run on tile-route-12 | tile-drc-full-1 | 58614c0 |
| slew | at most 0.32 ns | tile passes; top **228 pins over** at SS, 151 at TT, 192 at FF (worst 0.415 ns at SS); clock slew **152.2 ps** at TT at 58 pins (worst port[3]'s skid register) | signoff-tile-20, signoff-top-17 | b00c686, 2a0b3f5 |
| scan chains | 4 per tile, 3 core_clk and 1 ahb_hclk in the top | shift passes through the tile's 4 chains (1,740 flops each) and through all 36 chains of the top with the tiles' netlists | scan-shift-tile on tile-route-12, scan-shift-top-full on top-final-14 | fc20a63, 2a0b3f5 |
| four-state check on final netlists | no control output unknown after reset | tile passes: the simulation's unknown samples (pick.candidate[4]) are settled by a two-copy proof; top not run on top-final-14; on top-final-11 the top **failed** with 491 unknown samples of swN_valid from the same register, which the tile's proof does not cover | xcheck-tile-netlist on tile-route-12, xcheck-top-netlist on top-final-11 | fc20a63, 798b5ef |
| tile abstract covers the tile's metal (own check) | no metal outside obstructions and pins | passes on M1 to M5 | abstract-cover on tile-route-12 | fc20a63 |
| approved cells only | 0 unapproved | tile 0 and top 0 (tile 22,773 cells, top's own 61,780) | count-cells on tile-route-12 and top-final-14 | fc20a63, 2a0b3f5 |
| SLVT share | at most 25% | tile 9.8%, top 15.5% | count-cells on tile-route-12 and top-final-14 | fc20a63, 2a0b3f5 |
| function checks | coverage 90% lines and branches; mutants 26 of 30, 14 of 20 control | top 99.3% / 98.6%, mutants 26 of 30 and 19 of 20; tile 100% / 100%, 30 of 30 and 19 of 20 | fn-top-10, signoff-tile-20 | b06fd26, b00c686 |
| testbench at TILES = 6 (own check) | every run passes | 12 of 12 runs pass; the two bad inputs of tests/cases fail their runs (capacity, core_reset) | make test-bench-tiles in CI on a clean clone | b00c686 |
| cells | about 211,000 (plan) | 243,964 with the eight tiles (tile 22,773, top's own 61,780), 16% above the plan's estimate; the tile's held-step compare and the top's step floor, repairs and hold cells are the growth | count-cells on tile-route-12 and top-final-14 | fc20a63, 2a0b3f5 |

## Status

**dmu_tile: signed off.** tile-route-12 was built from an empty build folder with
`make tile-final tile-abstract THREADS=8` (55 min beside testbench runs) and repeats the figures
of tile-route-11: 22,773 cells, the same hold buffers and router passes, setup +13.8 ps and hold
+7.9 ps. It reads SIGNOFF PASS with 28 checks (signoff-tile-20 with --record, the report that the
top's levels check reads). Its routed utilization is 55.60% against the specification's 53%,
because the held-step compare grew its cell area by 8.2% (see Open). Its abstract opens M5 only
where the tile has a pin or a strap and no wire of another net, which `make abstract-cover`
checks against the tile's GDS.

**dmu_top: not signed off.** top-final-14 carries the RTL of fc20a63, with the near first steps
(runs/rtl_changes_6.rst), and was built from an empty dmu_top folder with `make top-final
top-abstract TOP_TILE_LIB=build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile_slow.lib
TOP_TILE_FAST_LIB=build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile_fast.lib
TOP_TILE_ODB=build/dmu_tile/results/asap7/dmu_tile/base/6_final.odb TOP_ECO=1 TOP_THREADS=14`
up to the detailed route (3 h 14 min from synthesis, 1 h 57 min of it in the detailed route:
7 passes, 0 markers, 36.0 GB peak), then finished with the same command and `TOP_ECO=0`, so its
final stage reads the route without the timing ECO. The ECO's repair on the extracted wires and
its whole reroute, which took 1 h 48 min on top-final-11, have not been run on it, and the route
database is kept for them. signoff-top-17 (with --record, 2a0b3f5) reads SIGNOFF OPEN: every check that fails is on the pending list.

The worst setup paths are new: watermark.floor_step through each port's 12-bit floor compare
(a ripple subtraction) and the lane select into the port register's clock-gate enable, up to
-223.9 ps at SS. The flow's repair at global route left -201.3 ps on the same path. The port
registers' clock skew (122.9 ps) and clock slew (152.2 ps) come from port[3]'s skid register,
whose gated clock arrives late. The link receive inputs into the port registers, the worst class
of top-final-12 (-117.7 ps), now miss by at most 8.8 ps. top-final-12 (RTL of 357c3ca) and
top-final-13 (RTL of 4dbb75b, its ECO not rerouted) are no longer the current layouts. The
history of the top's layouts is in runs/README.rst and its records.

### Open

| item | best figure | run | cause and next step |
|---|---|---|---|
| top setup | sign-off: -223.9 ps (542 endpoints, TNS 10.59 ns), output -96.3 ps on top-final-14 without the ECO; -62.7 ps on top-final-11 with it | signoff-top-17, signoff-top-13 | each port's head clock-gate enable waits for the 12-bit floor compare (ripple subtraction from watermark.floor_step) and the lane select; the flow's repair at global route left -201.3 ps there. Next: the timing ECO on top-final-14's route (`make top-final TOP_ECO=1` restarts from the route's stamp), and an enable that does not wait for the floor compare |
| top port skew and clock slew | port skew 122.9 ps (72 registers), clock slew 152.2 ps at TT (58 pins) on top-final-14; hold passes | signoff-top-17 | port[3]'s skid register: its clock arrives at 0.854 ns against a mean of 0.731 ns at SS, with 152 ps of slew at its pins; its branch of the tree has not been read yet. Next: read that branch behind the skid register's clock gate and balance it (flow/dmu_top/gate_balance.tcl) |
| top slew | 228 pins over 0.32 ns at SS (worst 0.415 ns), 151 at TT, 192 at FF on top-final-14 | signoff-top-17 | no repair after the detailed route without the ECO; the ECO's repair and its reroute left 342 on top-final-11 |
| flat timing | setup -223.9 ps (slow/func), register pairs up to 89.0 ps at all eight tiles; hold passes | flat-timing-11 on top-final-14 | the setup miss is the top's (above); the pairs run from the request lanes' registers into the tiles' lane inputs, with the tiles' registers 36 to 64 ps after the top's |
| four-state check of the top's final netlist (own check) | 491 unknown samples of swN_valid | xcheck-top-netlist on top-final-11 | the unknown value of the tiles' pick.candidate[4], which the tile's two-copy proof settles only under the tile's own bench; the proof does not scale to the top as written |
| whole-die DRC (own check) | tile fails: 1,509 markers in 6 rules beyond the gcd baseline; five of them (M4.S.5, V0.S.1, M4.S.3, M4.S.4, M1.S.6) sign-off's drc lists as rules that stock blocks break, and LIG.LISD.S.7 (4) lies inside the kit's TIELOx1 | tile-drc-full-1, tile-drc-full-2 | the router's technology LEF lacks the M4 parallel-run and M1 corner rules of the deck, and ICGx2 and TIELOx1 break V0.S.1 and LIG.LISD.S.7 on their own; the top's run would take 7 to 13 hours on two CPUs and has not been made; sign-off's drc notes that `--seed` draws other windows than its 360 |
| tile utilization | 55.60% against 53% | routed-checks on tile-route-12 | the held-step compare (15 pairwise 12-bit subtractions) and the BUFx4 hold cells grew the cell area from 3,869.1 to 4,186.9 um2; 53% would need about 13,700 um2 of die against the 13,340 um2 limit. Next: a tree of five compares in place of the pairwise matrix, then the tile and the top laid out again |
| release 1.0 | not made | | needs both levels signed off, or a release run of their best routed databases with listed misses |

### RTL freeze

The RTL is frozen at commit 56717d0. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded with that reason in doc/plan.rst's change list, with the case in
doc/design_review.rst. The changes since the freeze (65409fc, 7e6d00b, de7877b, 814bc27,
2d5e02d, 6c65e0f, e80a55b, cee13d6, 62f9a26, 357c3ca, 4dbb75b, e546199, c0876ed, f1f1d63 and
fc20a63) are recorded in runs/rtl_changes_1.rst to runs/rtl_changes_6.rst. tile-route-12 and
top-final-14 carry all of them; the changes after 814bc27 touch only the top.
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
(flow/dmu_top/tile_master.tcl). top-final-14 reads the corrected abstract from synthesis on, so it
needs neither: its top-master stage read the route back with the same abstract. Both steps stay in
the tree for a top routed against an earlier abstract. top-final-14 ran none of the ECO scripts
(flow/common/eco_extract.tcl, eco.tcl, eco_paths.tcl, hold_cells.tcl, flow/dmu_top/clock_eco.tcl);
they ran last on top-final-13 at b7a261e, whose reroute did not finish, and on top-final-11 at
798b5ef to the end. The second ECO stage (flow/common/eco_post*.tcl) ran last at 8104c95, on
top-final-8's route (top-eco-post-1, which made top-final-9).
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

*dmu_top after routing (top-final-14, RTL of fc20a63, flow of 8dae64e, no timing ECO): the eight
tiles, the spine between the two rows with the trace stages at its ends, and the cluster and link
port wires crossing the middle tiles. The router left no marker and sign-off's LVS is clean.
Drawn by the flow's final report (OpenROAD-flow-scripts' final images).*

![dmu_top after placement](doc/figures/dmu_top_place.png)

*dmu_top after placement with the placement density overlaid (top-place-8, commit 8b2e4c4).
Drawn by `make top-place-figure` (flow/dmu_top/place_report.tcl).*

## Release

No release has been made. Release 1.0 is the run of `make signoff` from a clean checkout of the
release commit, recorded in runs/, and the commit is tagged v1.0 only from that run. The hand-off
views were last checked on tile-route-11 and top-final-12 (views-6 at db2b60a); `make top-abstract`
has written top-final-14's LEF and timing views, but `make views-check` has not been run on
tile-route-12 and top-final-14.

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
