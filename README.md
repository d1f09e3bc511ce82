# Urukan-DMU

Urukan-DMU is the design-memory access unit of the emulator interconnect chip. It takes 112-bit
requests from four processor-cluster ports and two board-link receive ports, decodes the owner of
each word, forwards remote requests to two credit-based link transmit ports, and serves local
requests in design-step order from eight hardened bank tiles of four 256x64 SRAMs each. Read data
returns through a reply crossbar to four slot-write ports or to a link. Registers sit on AHB-Lite.
The block is implemented in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) on the approved cell list, as two
levels: `dmu_tile` (hardened once, placed eight times) and `dmu_top`.

![dmu_tile routed](doc/figures/dmu_tile_final.png)

*dmu_tile after routing (run tile-route-4): the four SRAMs in two stacks at the west and east
edges with their pins facing the logic, and the tile pins along the south edge. Drawn by
`make tile-final-picture`.*

![dmu_top after placement](doc/figures/dmu_top_place.png)

*dmu_top after placement with the eight tiles (top row R0, bottom row MX), the hub at the spine's
middle and the two trace stages at its ends, placement density overlaid (run top-place-6). Drawn by
flow/dmu_top/place_report.tcl.*

## Status

The design is **not signed off**. The RTL is frozen at commit 56717d0 (see below).

The tile (`dmu_tile`) is routed to GDS and has been through a whole `signoff run`
(signoff-tile-3, flow of commit 8fb07f9). Setup and hold are met at every corner after
threshold-voltage swaps on the routed database, and DRC, LVS, IR, power, clocks, equivalence,
crossings and the netlist bench runs pass. Two findings stay open: the four scan outputs are
driven without a port buffer, and two M4 spacing markers remain where the SRAMs of each stack
meet. The flow fixes both since commits 50bd392 and 5afa434 (a buffer at each scan output when the
chains are stitched, and a gap of whole M4 tracks between stacked SRAMs). Both pass the floorplan
and scan-shift checks on a placed tile, but the tile has not been routed with them.

The top (`dmu_top`) has no routed database yet, so it has no GDS, no sign-off run and no flat
timing. top-route-2 ran three detailed-route passes (29,574, 6,826 and 5,553 markers, 3 hours 20 minutes
on 14 threads) and was stopped because it could not converge within the session. Its global route
(top-grt-1) ended at -480.5 ps: trace stage 1 sat in the hub, 250 um from its ports, because the
placer ignored its region, and the repair had removed the repeaters of long input wires. The flow
now moves both trace stages to the spine's ends after global placement and keeps repeaters. A
rebuild of the top with these changes and the routed tile's views came within 1.8 ps of timing
after placement (top-place-6) and reached global route with no overflow. Its repair there stops with
DPL-0036 on nine new repeaters (top-grt-2b, top-grt-2c), so it was read without that repair
(top-grt-2): -228.5 ps, mostly on port inputs into the hub's port stages and on reply-crossbar
registers, with no trace-stage path among the failures. The rebuilt top has not been detail-routed.

Open items stand in `signoff/pending`, in doc/checks.rst (known weaknesses) and in the table below.
Each figure names its run, and runs/README.rst gives each run's commit.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk, tile, setup at SS with 5% OCV | 909 ps, slack >= 0 | +35.5 ps, extracted | signoff-tile-3 |
| core_clk, tile, hold at FF and TT | slack >= 0 | +5.6 ps at FF, +15.6 ps at TT | signoff-tile-3 |
| core_clk, top, setup at SS with 5% OCV | 909 ps, slack >= 0 | -55.7 ps after the tree; -228.5 ps at global route without its repair; -480.5 ps at global route before the trace stages moved | top-cts-2, top-grt-2, top-grt-1 |
| core_clk, top, hold | slack >= 0 | +1.4 ps after the tree (-13.6 ps against the flow's 15 ps margin) | top-cts-2 |
| skew across a tile boundary | within 50 ps | top registers 844.7 ps, tile registers 854.0 ps mean clock arrival (9.3 ps), against the routed tile's views | top-cts-2 |
| unloaded local read latency | at most 12 cycles | 11 | signoff-tile-3 bench |
| sustained throughput | at least 5,400 requests per 1,000 cycles | 6,000 | signoff-tile-3 bench |
| tile utilization (routed, no fill) | 53% | 52% (6,722 um2 over 12,830 um2) | tile-route-4 |
| channels between tiles | at most 12 um | 11.0 um (10.8 um set, rounded to the tile grid) | top-place-2 |
| static IR drop per rail | 0.5% tile, 2.5% top | tile 0.40% (VDD) and 0.41% (VSS); top not run | signoff-tile-3 |
| DRC and LVS | clean | tile clean in both; 2 M4 spacing markers in the sign-off routing check at the SRAM stacks; top not routed | signoff-tile-3 |
| tile slew | at most 0.32 ns | 0.280 ns | signoff-tile-3 |
| scan chains | 4 per tile, 3 core_clk and 1 ahb_hclk in the top | shift passes through the routed tile's 4 chains, and through all 36 top chains on the top's clock-tree netlist with the routed tile inside | scan-shift-tile, scan-shift-top-full |
| approved cells only | 0 unapproved | 0 in the routed tile | cell count, tile-route-4 |
| SLVT share | at most 25% | tile 10.9% routed, top 23.4% at synthesis | cell count |
| cells | about 211,000 (plan) | tile 20,115 routed; 168,864 at synthesis (8 x 17,427 + 29,448) | tile-route-4, synthesis |
| outline | about 2:1 | 592.1 x 294.8 um (2.01:1); tile 137.16 x 97.20 um | top-place-3 |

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
