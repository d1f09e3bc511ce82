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

`dmu_tile` is signed off: `signoff run` reads SIGNOFF PASS on tile-route-11 (signoff-tile-12 with
--record, and signoff-tile-13 with 29 checks on the RTL of cee13d6, which changed the top's
files that the tile's bench reads),
the tile with the held-step outputs of 814bc27, built from an empty build folder on the corrected
cell list and flow of f1d9651 (runs/rtl_changes_3.rst). `dmu_top` is **not signed off**. The
RTL changes of that record (the step floor that keeps every held step within 2,047 of W, link
words gated by the next ltxN_up, and the port outputs low from the first edge of a core reset)
and the corrected cell list, which removes the HBnxp67 buffers, need the top laid out again.
Its first global route (top-grt-14) found the reset gates on the 18 port outputs up to 191 ps
late through the shared core reset tree and was stopped; the gates now have a synchronizer of
their own (cee13d6), and the top was built again from synthesis at that commit, without the
timing ECO: its global route has no overflow and reads setup -134.0 ps, TNS -1.05 ns and hold
-6.5 ps (top-grt-15), against -33.9 ps, -0.06 ns and -18.1 ps for the top before the changes
(top-grt-13). Its detailed route ended with 0 markers in 8 passes (1 h 54 min), and top-final-10, finished
without the timing ECO, was run through sign-off: signoff-top-12 passes hold at every corner for the first
time (+6.3 ps at SS, +7.2 ps at FF) and 23 checks in all, and leaves setup -55.3 ps (336 endpoints), output
setup -53.4 ps, 259 slew pins and clock slew at 14 pins, the classes that the ECO repairs,
2 LVS shorts and 2 M5 spacing markers whose cause has not been read, and a levels failure
because the tile's sign-off report predates cee13d6. The top's figures in the table come from top-final-10 (signoff-top-12) unless a row names
top-final-9 or an earlier run, which describe the top before these changes (RTL of 007122d,
flow of 8104c95, the old cell list). The functional mode gives the core_clk scan inputs two
cycles, by an exception that `make scan-in-proof` proves (doc/checks.rst). Open items stand in
`signoff/pending`, in doc/checks.rst (known weaknesses) and below. Each figure names its run and
the commit of the flow that made it; runs/README.rst lists every run.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **PASS**, 29 checks | signoff-tile-13 on tile-route-11 with the RTL of cee13d6 (signoff-tile-12 with --record: 28; signoff-tile-10 before the changes: 29) | 5667961 (tile RTL of 814bc27, flow of f1d9651) |
| top sign-off | SIGNOFF PASS | not passed on top-final-10 (current RTL, no timing ECO): SIGNOFF FAIL with 23 checks passed, hold among them; slack open (setup, output setup); failed: electrical (259 slew pins), clocks (clock slew at 14 pins), lvs (2 shorts), drc (2 M5.S.2 markers), levels (the tile's report predates cee13d6), record (not written) | signoff-top-12 on top-final-10 (top-final-9 before the changes: signoff-top-11) | cee13d6 |
| core_clk, tile, setup at SS with 5% OCV | 909 ps, slack >= 0 | +13.8 ps (TT +93.5) | signoff-tile-12 | 15ee73b |
| core_clk, tile, hold | slack >= 0 | +7.9 ps at FF, +13.9 at TT, +20.0 at SS | signoff-tile-12 | 15ee73b |
| core_clk, top, setup at SS | 909 ps, slack >= 0 | -55.3 ps, 336 endpoints, TNS -3.13 ns (reply crossbar: tile 4's head route into destination 2's arbiter); output setup -53.4 ps (lrx0_rsp_ready, 4 endpoints); no timing ECO. Before the changes, with both ECOs: -55.0 ps and output -32.2 ps (signoff-top-11) | signoff-top-12 | cee13d6 |
| core_clk, top, hold | slack >= 0 | **passes**: +7.2 ps at FF, +7.9 ps at TT, +6.3 ps at SS (before the changes: -8.2 ps at SS, signoff-top-11) | signoff-top-12 | cee13d6 |
| flat timing across the hierarchy | no miss | setup -79.1 ps at slow/func, hold +12.5 ps at slow, -16.8 ps at fast/func; levels within 18 ps; pairs over 50 ps from tile_reset[0].stage into tile 0 (159.2 ps over) and tile_reset[4].stage into tile 4, and from request-lane registers into tiles 1, 2, 3, 5, 6, 7 (67.9 to 87.1 ps over) | flat-timing-9 on top-final-9 (all four sessions fail; flat-timing-8 on top-final-8: setup -47.7 ps, hold -22.6 ps) | 8104c95 (top flow of 007122d) |
| skew, top registers against tile registers | balanced by the tree | tile registers 827.3 ps, top registers 829.2 ps at SS on the extracted wires after the ECO's clock step (-1.9 ps; +21.0 ps before it) | top-eco-15 | 8104c95 (top flow of 007122d) |
| port-register clock skew | 45.5 ps | tile 22.9 ps; top 37.4 ps before the changes (signoff-top-5: 70.4 ps) | signoff-tile-12, signoff-top-7 | 15ee73b, 3f1ceaa |
| unloaded local read latency | at most 12 cycles | 11 | signoff-tile-12 bench | 15ee73b |
| sustained throughput | at least 5,400 requests per 1,000 cycles | 6,000; one cluster port streaming remote requests 984 | signoff-tile-12 bench | 15ee73b |
| tile utilization (routed, no fill) | 53% | **55.60%, missed** (cell area 4,186.9 um2 against 3,869.1 at tile-route-10; see Open) | signoff-tile-12 | 15ee73b |
| outline | about 2:1, tile at most 13,340 um2, top at most 174,600 um2 | tile 137.16 x 95.85 um (13,147 um2); top 592.056 x 292.14 um (172,963 um2, 2.03:1) | signoff-tile-7, top-place-8 | 8a62de0, 8b2e4c4 |
| channels between tiles | at most 12 um | 11.016 um | routed-checks on top-final-9 | 8104c95 |
| static IR drop per rail | 0.5% tile, 2.5% top | tile 0.302% on the worse rail (signoff-tile-12); top 0.880% on the worse rail (bumps to the tile pins; signoff-top-3: 0.88% VDD, 0.80% VSS) | signoff-tile-12, signoff-top-7 | 15ee73b, 3f1ceaa |
| DRC and LVS | clean | tile clean (deck on 36 of 140 windows, LVS whole); top-final-10: 0 router markers, LVS **2 shorts** (signoff-top-12); top-final-7 before the changes: 0 DRC markers beyond stock rules on 360 of 1,800 windows, LVS clean | signoff-tile-7, signoff-top-7 | 8a62de0, 3f1ceaa |
| DRC on the whole die (own check) | no rule beyond a stock block's | tile: 1,509 markers in 6 rules beyond gcd's (fails, see Open) | tile-drc-full-1 | 58614c0 |
| slew | at most 0.32 ns | tile 0.300 ns worst (signoff-tile-7); top 259 pins over at SS, 192 at TT, 219 at FF (worst 0.439 ns) without the timing ECO (signoff-top-12; 47 at SS with both ECOs before the changes, signoff-top-11); clock slew 171.5 ps at TT at 14 pins (merge[1].link_merge.out_data); capacitance passes | signoff-tile-7, signoff-top-12 | 8a62de0, cee13d6 |
| scan chains | 4 per tile, 3 core_clk and 1 ahb_hclk in the top | shift passes through the tile's 4 chains (1,740 flops each, tile-route-11) and through all 36 chains of the top with the tiles' netlists (2,953 stages at most) | scan-shift-tile on tile-route-11, scan-shift-top-full on top-final-8 | 15ee73b, 8104c95 |
| four-state check on final netlists | no control output unknown after reset | **tile fails** on tile-route-11 (see Open; passed on tile-route-10); top passes (top-final-9, before the changes) | xcheck-tile-netlist on tile-route-11, xcheck-top-netlist on top-final-9 | 15ee73b, 8104c95 |
| approved cells only | 0 unapproved | tile 0 and top 0 against the corrected list (tile 22,773 cells, top's own 52,562) | count-cells on tile-route-11 and top-final-10 | 15ee73b, cee13d6 |
| SLVT share | at most 25% | tile 9.8%, top 10.7% | count-cells on tile-route-11 and top-final-10 | 15ee73b, cee13d6 |
| cells | about 211,000 (plan) | 234,746 with the eight tiles: tile 22,773, top's own 52,562 (before the changes: 208,995); 11% above the plan's estimate, the tile's held-step compare and the top's step floor and hold cells being the growth | count-cells on tile-route-11 and top-final-10 | 15ee73b, cee13d6 |

## Status

**dmu_tile: signed off.** The tile with the held-step outputs (814bc27) was built from an
empty build folder on a new machine with `make tile-final tile-abstract THREADS=8` (tile-route-11,
47 min 36 s) on the corrected cell list: its hold repair now uses BUFx4_ASAP7_75t_R and its port
buffers BUFx3_ASAP7_75t_L, and its threshold-voltage stage keeps the 10 ps setup margin that its
settings name (setup -5.3 to +16.6 ps after two swaps). The detailed route converged in seven
passes. `signoff run signoff/dmu_tile.toml --record` reads SIGNOFF PASS with 28 checks passed
(signoff-tile-12): setup +13.8 ps at SS, hold +7.9 ps at FF, mutants 30 of 30 and 19 of 20. Its
cell area grew from 3,869.1 to 4,186.9 um2, so the routed utilization is 55.60% against the
specification's 53% (see Open). The cell count reads 22,773 cells, 9.8% SLVT and 0 unapproved
against the corrected list. Sign-off's drc runs the deck on 36 of the die's 140 windows; a
whole-die run of the tile before the changes (tile-drc-full-1) found 1,509 markers in 6 rules
beyond those of the flow's stock gcd, five of which sign-off's own drc lists as rules that stock
blocks break too (see Open).

**dmu_top: not signed off.** The top was laid out again from synthesis at cee13d6
(`make top-final TOP_ECO=0 TOP_THREADS=14` with the tile's final views) to global route
(top-grt-15, runs/rtl_changes_3.rst). Its worst paths there are the recovery check from the core reset
into the tile reset stages (-134.0 ps), the port outputs from core_rst_n through port_reset's
asynchronous set (to -95.5 ps on placement estimates), tile 6's reply head into the reply
crossbar's head gates (to -49.4 ps) and the link receive inputs (to -52.3 ps). The detailed
route converged in 8 passes and the top was finished without the ECO (top-final-10);
signoff-top-12's figures are in the table and runs/rtl_changes_3.rst. The paragraphs below
describe the top before the changes.

**dmu_top before the changes: not signed off.** The top was built from synthesis at 4aecdec, with the tile
abstract that blocks M5 in its pin band and without NAND5xp2 and NOR5xp2, against the routed
tile: global route without overflow at setup -23.0 ps (top-grt-9), detailed route to 0 markers in
eight passes (top-route-6, 1 h 33 min on 12 threads, 31.6 GB). Finished without the ECO
(top-final-4), its whole sign-off run (signoff-top-6) found LVS clean, so the short of
top-final-3 is gone, and left setup -51.2 ps, output setup -30.2 ps, hold -10.1 ps at FF on the
trace inputs, 171 slew pins and clock slew at one tile reset stage open.

The timing ECO stage of `make top-final` then repaired it on its extracted wires and routed the
whole top again to 0 markers (top-eco-12, top-final-5, 1 h 45 min). Its clock step now also
balances the tiles' registers against the top's on the extracted wires (19e8a27): the tiles sat
13.7 ps late at SS and one delay buffer before the top's registers brought them to 9.7 ps early.
signoff-top-7 on top-final-5 passes 26 checks (function, logic, layout, lvs, routing, drc on 360
of 1,800 windows, ir at 0.880%, levels; port-register skew 37.4 ps) and leaves open: setup -58.2 ps (58 endpoints, the worst tile 0's
scan input across the spine), output setup -7.1 ps, hold -21.4 ps at FF on 136 trace inputs, 96
slew pins and 252.7 ps of clock slew at TT at tile_reset[4].stage. Because the ECO routes every
net again, the wires that its repair timed are not the ones it leaves, so the repair only
partly carries over (runs/top_rebuild_3.rst). The trace inputs do leave a window between setup
and hold: read with sign-off's own constraints and parasitics of signoff-top-7, each of the 130
failing trace endpoints at FF has a setup slack at SS of at least 2.5 times its hold deficit, and
the ECO's setup repair had swapped their hold cells to BUFx4_SL (runs/top_eco_post_1.rst, which
corrects the earlier reading of runs/top_rebuild_3.rst that there was none). A second timing ECO
stage (`make top-eco-post`, part of `make top-final` since da4c1f8) repairs on the wires of the
first ECO's route, puts SLVT hold buffers at those endpoints within their setup slack, gives far
clock pins a buffer chain, and routes again only the nets it touched. Its trial runs on
top-final-5 and on the rebuilt top are recorded. The first trial on the rebuilt top read hold
-65.3 ps after its repair; the cause was the stage's own read of the wires: `read_spef` drops the
placement estimates of every net it does not read, so the changed nets, left out of the filtered
extraction, were timed with no wire at all (a 54 um net at 0.00 fF). Their estimates now go into
the file in their place (`scripts/spef_drop_nets.py --insert`), in both ECO stages. With that,
the trial took setup from -50.4 ps (154 endpoints) to -45.4 ps on one endpoint (tile 4's scan
input across the spine) and hold from -8.5 ps to +1.7 ps on its estimates (eco-post-test-4). The
stage is off by default (`TOP_ECO_POST=1` runs it) until its route part has run.

The machine was replaced before the previous landing and its build folder with it. The tile was
rebuilt from an empty folder and signed off again (signoff-tile-9). The top was rebuilt from
synthesis at da4c1f8 to a routed database with 0 markers (top-route-7: setup -50.4 ps, hold -8.5
ps on its extracted wires; runs/rebuild_4.rst). Its first timing ECO then ran at 7c5b4e6, with the
merged read of the changed nets' wires, and routed the whole top again to 0 markers in eight
passes (2 h 51 min on 12 threads, 33.7 GB); its repair read -20.7 ps and the final report -83.1 ps
on the flow's SDC, so again the reroute undid most of it (top-final-6, runs/top_eco_2.rst).
signoff-top-8 on top-final-6 (at 029ca7a) passes 26 checks and leaves open setup -39.0 ps (64
endpoints, the link reply inputs and cluster port heads), output setup -47.0 ps (two link
transmit outputs), hold -16.9 ps at FF on 108 trace inputs, 123 slew pins and 256.3 ps of clock
slew at TT at tile_reset[4].stage; its record check failed only on the new exception's figures,
which record-top-8 then wrote to runs/signoff.csv. The second ECO ran whole on a copy of the first ECO's route beside
that sign-off run (eco-post-test-5): its repair read setup -22.1 ps and hold -9.2 ps on estimates,
and its incremental route was stopped at 30% of its first pass (41 min at 4 threads, 8,540 markers), so the stage stays off by default.

Own checks on top-final-6: scan shift through all 36 chains (2,953 stages at most), the
four-state check of the final netlists, the cell count (47,522 cells, 13.2% SLVT, 0 unapproved),
the routed checks (channels 11.016 um, outline 2.027:1) and the scan-input proof pass. Flat timing
fails (flat-timing-6): setup -54.4 ps at slow/func, hold -22.6 ps at fast, and register pairs over
50 ps at tiles 4 and 7 (from the slow clock edge of their reset stages) and 2 and 3 (reply words
into the crossbar). The shift sessions clock every register, since the flat check reads the kit's
sequential libraries through scripts/flat_liberty.py (flat-one).

The machine was replaced again before this landing, and both levels were rebuilt from synthesis
(runs/rebuild_5.rst). The tile reproduced tile-route-8's markers pass by pass and signed off
again (signoff-tile-10). The top was rebuilt with three flow changes, each from a cause read on
the earlier databases: the flow SDC gives the proven scan inputs the functional mode's two cycles
(c43a585); the clock tree stage gives a register far from its leaf a buffer chain of its own
before the route (6 pins, among them three tile reset stages); and the global-route stage puts
delay cells at the hold endpoints that the stock repair leaves, which had given up on all 944 of
them with RSZ-0064 (007122d; hold at global route -32.3 ps to -18.1 ps). The route converged in
6 passes (top-route-8, 1 h 35 min on 12 threads) and the top was finished without the first
timing ECO (top-final-7). signoff-top-9 then read setup -26.2 ps, hold -6.4 ps at SS and -4.5 ps
at FF (the trace-input class gone) and clock slew on one pin (94.8 ps), but output setup
-105.7 ps and 209 slew pins, the classes that the first ECO repairs: output port buffers placed
in the channels beside their south-edge pins, driven across the tile row. Own checks on
top-final-7 pass apart from flat timing (flat-timing-7), where every tile has register pairs
51.5 to 57.1 ps over the limit, the tiles' registers about 40 ps after the top's without the
ECO's clock step.

With the build folder kept, the next session ran the first timing ECO on top-route-8
(top-eco-15: repair on the extracted wires, whole reroute in 5 passes to 0 markers, 1 h 41 min on
12 threads; top-final-8, runs/top_eco_3.rst). signoff-top-10 read output setup -16.2 ps (from
-105.7) and 131 slew pins (from 209), so the ECO's repair of the port nets carried over, but
setup -41.3 ps on the lrx1 inputs and hold -22.7 ps at FF on 42 trace inputs: the ECO's clock
step delays the top's registers to balance the tiles (flat timing now reads the levels within
21 ps), and its stock hold repair then gave up on the trace inputs (RSZ-0064 at -36.3 ps), which
the first ECO had no delay-cell step to cover. It has one now. The same session built the row
strips for the edge port buffers to global route in a separate build folder
(runs/top_strips.rst), and ran the second ECO on top-final-8's route (top-eco-post-1): its
repair read the route at -40.6 ps and -22.4 ps, as sign-off did, and its route of the 4,543
nets it marked converged in 8 passes in its first attempt, but took 2 h 58 min, no shorter than
a whole reroute. signoff-top-11 on its result (top-final-9) read hold -8.2 ps (trace inputs
closed), 47 slew pins and no clock slew miss, but setup -55.0 ps, output setup -32.2 ps and one
capacitance pin 0.15 fF over.

The RTL changes, the grid, the placement plan study and the lane-relay study are recorded in
runs/ (rtl_changes_1, top_grid, top_place_plan) and in doc/plan.rst's change list.

### Open

| item | best figure | run | cause and next step |
|---|---|---|---|
| top setup | -55.3 ps, 336 endpoints, TNS -3.13 ns (reply crossbar); output -53.4 ps, 4 endpoints (lrx0_rsp_ready), without the timing ECO | signoff-top-12 on top-final-10 (before the changes, both ECOs: -55.0 ps, output -32.2 ps, signoff-top-11) | the timing ECO has not run on top-final-10's route (`make top-final` from its route stamp, about 1 h 40 min with its whole reroute). The classes new at global route are the port gates' path from core_rst_n through port_reset across the die, and tile 6's reply head into the reply crossbar's head gates. Row strips for the edge port buffers stay off by default (runs/top_strips.rst) |
| top hold | passes: +7.2 ps at FF | signoff-top-12 | closed on top-final-10; the hold repairs use the approved BUFx4 cells |
| top slew, clock slew and LVS | 259 pins over 0.32 ns at SS (worst 0.439 ns); clock slew 171.5 ps at 14 pins; 2 LVS shorts; capacitance passes | signoff-top-12 | slew and clock slew are what the ECO's repair and clock chains address (47 pins and no clock slew miss with both ECOs before the changes); the two shorts (net25971 to net25980, net26605 to net26623) came from a route with 0 markers and have not been located |
| flat timing | setup -79.1 ps (slow/func), hold -16.8 ps (fast/func); pairs over 50 ps at single registers | flat-timing-9 on top-final-9 | the ECOs' clock steps balanced the levels (within 18 ps); left are tile_reset[0].stage (159.2 ps over into tile 0), tile_reset[4].stage, and request-lane registers such as req_lanes.source[3].lane[43] into the lane registers of every tile: the tree stage's chain rule, read on the placement estimate, misses the first and the route makes the chains of the others too long |
| whole-die DRC (own check) | tile fails: 1,509 markers in 6 rules beyond the gcd baseline; five of them (M4.S.5, V0.S.1, M4.S.3, M4.S.4, M1.S.6) sign-off's drc lists as rules that stock blocks break, and LIG.LISD.S.7 (4) lies inside the kit's TIELOx1 | tile-drc-full-1, tile-drc-full-2 | the router's technology LEF lacks the M4 parallel-run and M1 corner rules of the deck, and ICGx2 and TIELOx1 break V0.S.1 and LIG.LISD.S.7 on their own; the top's run would take 7 to 13 hours on two CPUs and has not been made; sign-off's drc notes that `--seed` draws other windows than its 360 |
| top layout of the current RTL | routed and finished without the ECO (top-final-10) | top-grt-15, signoff-top-12 at cee13d6 (top-grt-14 at 15ee73b: -180.4 ps, stopped) | the gated port outputs still fail from core_rst_n at global route, whose path through port_reset's asynchronous set crosses the die to the output pins; the recovery check into the tile reset stages reads -125.4 ps in the final report (flow SDC). Next: the timing ECO, then sign-off; place port_reset at the middle of the pins it drives, or give each die edge its own copy |
| tile utilization | 55.60% against 53% | signoff-tile-12 | the tile's cell area grew by 317.8 um2 (8.2%) with the held-step compare and the hold repair's BUFx4 cells (synthesis alone 17,427 to 18,999 cells; a generic-gate synthesis of the tile's RTL before and after the held-step outputs, Yosys synth and abc to two-input gates, grows from 24,562 to 25,760 gates, 12 of them flops, so the compare's 15 pairwise subtractions account for most of it); the outline stays at 137.16 x 95.85 um, because 53% would need about 13,700 um2 of die against the 13,340 um2 limit. Next: size the held-step compare down (a tree of five compares instead of the pairwise matrix) |
| step floor while W is not valid (review O1) and a cluster port enabled after W passed a stale last_sent (O2) | open | doc/design_review.rst | F is kept only while W is valid, and last_sent counts in F only while a cluster port is enabled; the review rows give the inputs and the mend each needs |
| four-state check of the tile's final netlist (own check) | fails on tile-route-11: 293 unknown control outputs after reset (lane_credit[4], rsp_valid, held_valid) | xcheck-tile-netlist on tile-route-11 | a trace of the unknown values (a VCD of the netlist at 18 ns) leads to pick.candidate[4], whose next state reads the unreset step registers of queue 4 (source[4].queue.second_step) through a MAJ and AOI structure in which the queue's empty flag no longer masks an unknown step. In two-state values the empty flag decides, and sign-off's gatesim passes on the same netlist from three random starts and all ones; tile-route-10 passed the check. Not mended: a reset on the queue's step registers, or a mask that synthesis keeps, would remove it |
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
enable, which failed setup by 77.7 ps in signoff-top-4. top-final-3 to top-final-5 carry all three.

The round of runs/rtl_changes_3.rst changed the RTL again, each from a worked case against the
specification with a test that failed before: the tiles report their least held step and the
top keeps every compared step within 2,047 of it (814bc27, 2d5e02d, 6c65e0f), the link lanes
send only while the next ltxN_up is 1 and the port outputs are gated by the core reset at its
first edge (e80a55b, cee13d6). tile-route-11 carries the tile's change; the top's layout of them
is in progress.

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
    make scan-in-proof        # proof behind the functional mode's scan-input multicycle (own check)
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

*dmu_top routed and finished without the timing ECO (top-final-10, at cee13d6): the eight tiles,
the spine between the two rows with the trace stages at its ends, and the cluster and link port
wires crossing the middle tiles; the router left no marker, and sign-off's LVS found 2 shorts.
Drawn by the flow's final report (OpenROAD-flow-scripts' final images).*

![dmu_top after placement](doc/figures/dmu_top_place.png)

*dmu_top after placement with the placement density overlaid (top-place-8, commit 8b2e4c4).
Drawn by `make top-place-figure` (flow/dmu_top/place_report.tcl).*

## Release

No release has been made. Release 1.0 is the run of `make signoff` from a clean checkout of the
release commit, recorded in runs/, and the commit is tagged v1.0 only from that run. The hand-off
views of tile-route-10 and top-final-7 pass their check (views-4, `make views-write views-check
VIEWS_TILE_RUN=tile-route-10 VIEWS_TOP_RUN=top-final-7 VIEWS_TILE_COMMIT=0a16b16
VIEWS_TOP_COMMIT=007122d TOP_ECO=0` at 68ce8fd, 7 min 45 s: 26 files, block total 208,499 cells,
11.7% SLVT, 0 unapproved); the top in them is not signed off. views-3 (top-final-6) was lost
with the machine before.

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
