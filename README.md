# Urukan-DMU

Urukan-DMU is the design-memory access unit of the emulator interconnect chip. It takes 112-bit
requests from four processor-cluster ports and two board-link receive ports, decodes the owner of
each word, forwards remote requests to two credit-based link transmit ports, and serves local
requests in design-step order from eight hardened bank tiles of four 256x64 SRAMs each. Read data
returns through a reply crossbar to four slot-write ports or to a link. Registers sit on AHB-Lite.
The block is implemented in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) on the approved cell list, as two
levels: `dmu_tile` (hardened once, placed eight times) and `dmu_top`.

![dmu_tile routed](doc/figures/dmu_tile_final.png)

*dmu_tile after routing (run tile-route-5): the four SRAMs in two stacks at the west and east
edges with their pins facing the logic, and the tile pins along the south edge. Drawn by
`make tile-final-picture`.*

![dmu_top routed](doc/figures/dmu_top_final_routing.png)

*dmu_top after its first detailed route (run top-final-1): the eight tiles, the spine between the
two rows, the cluster and link ports on the south and north edges wired across the middle tiles,
and the router's 7,710 open markers (white crosses) in the hub at the spine's middle. Drawn by the
flow's final report (OpenROAD-flow-scripts' final images).*

![dmu_top after placement](doc/figures/dmu_top_place.png)

*dmu_top after placement from the data flow, placement density overlaid (run top-place-7, the
legalized placement before its timing repair, which was stopped at -370.9 ps). Drawn by
`make top-place-figure`.*

## Status

The design is **not signed off**. The RTL is frozen at commit 56717d0 (see below).

Both levels now have a routed database, a GDS and a whole `signoff run`; neither passes. The
figures come from runs of the flow at commits 217fc49 (tile) and 1d4d2a1 (top). Later commits change
the flow without a new run of it: 1645a0c (a buffer at each unbuffered scan input), 5a67e80 and
b544ee9 (cells off the approved list swapped back after the top's repairs). The top's global-route
stage with these hooks ran once (top-grt-4: -166.6 ps and 45 slew pins before its closing hook, which
then stopped on an order fault that b544ee9 fixes).

The tile (`dmu_tile`) was rebuilt with a port buffer at each scan output and a gap of whole M4
tracks between stacked SRAMs (tile-route-5, flow of commit 217fc49; detailed route clean after 5
passes). Its whole run (signoff-tile-4) confirms both fixes: the routing rules are clean and the
scan outputs are buffered. Setup (+48.8 ps at SS), hold (+3.2 ps at FF), slew, DRC, LVS, power,
equivalence, crossings and the netlist bench runs pass. Three new findings fail it: scan_in[2]
has no port buffer, VDD drops 0.640% (limit 0.5%) at the clock tree's delay buffers beside the
east SRAM stack, and the flop that ends scan chain 1 is clocked 71.5 ps early as a port register.
The flow buffers unbuffered scan inputs since commit 1645a0c; the other two have no fix yet.

The top (`dmu_top`) was routed for the first time (top-route-3, commit 1d4d2a1), from a rebuild
with the trace stages at the spine's ends, against the tile of signoff-tile-3. Its global-route
repair had stopped with DPL-0036 on repeaters placed over a tile; the flow now moves such cells
off the tile before each detailed placement. The detailed route was limited to two passes so
that the top reached a GDS and a sign-off run in the session, and left 7,710 router markers,
nearly all in the hub's middle. Its whole run (signoff-top-1, drc in a run of its own) fails
routing, drc (2,638 markers in 19 rules on a fifth of the die), lvs (577 shorts), slack (setup -297.8 ps, hold -27.7 ps), clocks, electrical, ir (2.547%
VDD, 3.011% VSS against 2.5%), gatesim (a tile assertion fires in cycle 0 from a random start),
structure and levels; 19 checks pass, among them bench, coverage, mutants, equivalence, rtl,
crossings, grid, power (271.7 mW) and the constraint checks. The structure items are now listed
with reasons from the interface specification, and that check then passes (signoff-top-1b).
Flat timing has run on the routed levels and fails (setup -461.3 ps, hold -104.4 ps). The
scan-shift check passes through all 36 chains of the routed top, and the routed-layout check
passes.

Die and tile outlines from the 53% tile utilization and the floorplan: the die is 592.056 x
294.840 um (174,562 um2, 2.008:1), a tile 137.16 x 97.20 um (13,332 um2), with 11.016 um channels
(routed-checks on top-final-1).

Open items stand in `signoff/pending`, in doc/checks.rst (known weaknesses) and in the table below.
Each figure names its run and the commit of the flow that made it; runs/README.rst gives every run.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| core_clk, tile, setup at SS with 5% OCV | 909 ps, slack >= 0 | +48.8 ps, extracted | signoff-tile-4 | 217fc49 |
| core_clk, tile, hold at FF, TT and SS | slack >= 0 | +3.2 ps at FF, +16.1 ps at TT, +18.4 ps at SS | signoff-tile-4 | 217fc49 |
| core_clk, top, setup at SS with 5% OCV | 909 ps, slack >= 0 | -297.8 ps, 837 endpoints (port inputs into the hub's port stages); flat with the tile netlists -461.3 ps | signoff-top-1, flat-timing-1 | 1d4d2a1 |
| core_clk, top, hold | slack >= 0 | -27.7 ps at FF, 59 endpoints (hub to tile inputs); flat -104.4 ps | signoff-top-1, flat-timing-1 | 1d4d2a1 |
| skew across a tile boundary | within 50 ps | 9.3 ps by the tree against the tile views (top-cts-2); the flat check reads 209 to 429 ps, not yet explained, while the worst setup path into tile 3 is balanced to 2.9 ps | top-cts-2, flat-timing-1 | 005fa1f, 1d4d2a1 |
| port-register clock skew (sign-off clocks) | 45.5 ps | tile 71.5 ps (1 flop, fails); top 68.5 ps (fails) | signoff-tile-4, signoff-top-1 | 217fc49, 1d4d2a1 |
| unloaded local read latency | at most 12 cycles | 11 | signoff-top-1 bench | 1d4d2a1 |
| sustained throughput | at least 5,400 requests per 1,000 cycles | 6,000 | signoff-top-1 bench | 1d4d2a1 |
| tile utilization (routed, no fill) | 53% | 52% (6,710 um2) | tile-route-5 | 217fc49 |
| channels between tiles | at most 12 um | 11.016 um | routed-checks, top-final-1 | 1d4d2a1 |
| static IR drop per rail | 0.5% tile, 2.5% top | tile 0.640% VDD (fails), 0.421% VSS; top 2.547% VDD, 3.011% VSS (fail) | signoff-tile-4, signoff-top-1 | 217fc49, 1d4d2a1 |
| DRC and LVS | clean | tile clean in both; top 2,638 DRC markers in 19 rules (360 of 1,800 windows), 577 LVS shorts, 7,204 routing-rule markers | signoff-tile-4, signoff-top-1 | 217fc49, 1d4d2a1 |
| slew | at most 0.32 ns | tile 0.284 ns; top 176 pins over at SS (worst 0.449 ns) | signoff-tile-4, signoff-top-1 | 217fc49, 1d4d2a1 |
| scan chains | 4 per tile, 3 core_clk and 1 ahb_hclk in the top | shift passes through the routed tile's 4 chains and through all 36 chains of the routed top | scan-shift-tile on tile-route-5, scan-shift-top-full on top-final-1 | 217fc49, 1d4d2a1 |
| approved cells only | 0 unapproved | tile 0; top 5 SDFHx2_ASAP7_75t_SL from repair (the flow now swaps them back, commit 5a67e80) | cell count, tile-route-5, top-final-1 | 217fc49, 1d4d2a1 |
| SLVT share | at most 25% | tile 10.9%, top 12.2% (routed) | cell count, tile-route-5, top-final-1 | 217fc49, 1d4d2a1 |
| cells | about 211,000 (plan) | 205,914: top 44,994 and 8 x 20,115 (tile of tile-route-4); tile-route-5 has 20,021 | cell count, top-final-1 | 1d4d2a1 |
| outline | about 2:1 | 592.056 x 294.840 um (2.008:1, 174,562 um2); tile 137.16 x 97.20 um | routed-checks, top-final-1 | 1d4d2a1 |

### RTL freeze

The RTL is frozen at commit 56717d0. That commit made the last changes that the runs and the
known-weakness list called for: a short core reset can no longer let a bus write that receives
ERROR change a register, and a counter clear also empties the counter's event pipeline. A later
RTL change needs a reason from a report, a review or a failing test, and is recorded with that
reason in doc/plan.rst. CI runs the testbench, coverage and mutants on every landing.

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
    signoff run signoff/dmu_tile.toml --out build/signoff/dmu_tile

The tile's routed database goes through threshold-voltage swaps (flow/common/vt_swap.tcl) before
its final stage. A swap keeps the cell's layout, so no wire changes. The timing ECO stage with
repair and a new detailed route (flow/common/eco.tcl) runs only with TILE_ECO=1 or TOP_ECO=1,
because its detailed route went over the whole tile again (runs/tile_route_4.rst).

`build/` is scratch and is never committed. Every result is rebuilt from the committed files.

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
