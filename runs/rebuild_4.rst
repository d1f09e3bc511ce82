===================================
Both levels rebuilt on a new machine
===================================

The machine was replaced, and its build folder with it, so both levels were built again from the
committed files in an empty build folder (build/ a link to a new folder under /var/cache): the tile
with ``make cells`` and ``make tile-final tile-abstract THREADS=8`` at commit 56b656a, then the top
with ``make top-final TOP_THREADS=12`` against the routed tile's views (the variables of
``make signoff``'s TOP_FINAL_VIEWS).

The tile (tile-route-9, signoff-tile-9)
=======================================

The tile's flow has not changed since 8425c38. The tile took 94 min 48 s from synthesis to its
abstracts. Its detailed route converged in seven passes as before, with other marker counts:

.. list-table::
   :header-rows: 1

   * - Stage
     - tile-route-9
     - tile-route-8 and tile-route-7
   * - detailed route markers by pass
     - 7,761, 1,133, 572, 10, 2, 2, 0
     - 10,627, 1,377, 672, 18, 2, 2, 0
   * - threshold-voltage swaps (5_5_vt.log)
     - 5: 1 for setup (input2, BUFx10 R to L) and 4 clock buffers for port-register skew
     - tile-route-7's record: 1 for setup and 5 clock buffers (its log is gone with the old machine)
   * - setup and hold on the flow's extraction before and after the swaps
     - -2.4 / +5.3 ps, then +23.5 / +8.3 ps
     - +23.5 / +8.3 ps after

So this machine's detailed route does not repeat the earlier machines' pass by pass from the same
placement; the cause was not traced (the tool versions read 26Q2 for openroad and 0.69 for Yosys).
The layout picture drawn by ``make tile-final-picture`` is byte for byte the committed one at its
800-pixel width.

signoff-tile-9 (``signoff run signoff/dmu_tile.toml -j 3``, 28 min 31 s) reads::

    SIGNOFF PASS dmu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +31.5 ps at SS, hold +8.3 ps at FF, 0 router markers, LVS 7 of 7 items, drc 3 of 3
items, and power 28.977 mW against the 28.968 mW that runs/signoff.csv records; its record check
passes. The project's own checks on the same tile pass: scan shift through the 4 chains (1,737
stages at most, 46 s), the four-state check of the final netlist, the routed-layout check (43
items) and the cell count (20,130 cells: RVT 8,146, LVT 9,775, SLVT 2,209 = 11.0%, 0 unapproved).

The top (top-grt-10, top-route-7)
=================================

``make top-final TOP_THREADS=12`` with the routed tile's views, at da4c1f8 (top flow unchanged
from synthesis to route since 4aecdec, tile of tile-route-9). Figures from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - this build
     - the build of top-route-6 (runs/top_rebuild_3.rst and runs/README.rst)
   * - clock tree (4_1_cts.log)
     - tile registers 835.4 ps, top registers 723.3 ps at SS before balance; 4 delay buffers, then
       833.5 against 833.0 ps; 24 of 81 gates delayed (top registers 845.1 ps)
     - top-cts-5: 3 delay buffers, 20 of 81 gates delayed
   * - global route with its repairs (5_1_grt.log, 27 min 11 s)
     - no overflow; setup -23.0 ps, hold -31.1 ps, TNS -0.066 ns; 210 slew nets, 390 buffers;
       122, 144 and 1 cells moved off the tiles in its three placements
     - top-grt-9: no overflow, setup -23.0 ps, hold -31.1 ps
   * - detailed route (5_2_route.log)
     - 8 passes, 21,606, 4,478, 3,383, 215, 8, 1, 1, 0 markers; 2 h 34 min 56 s on 12 threads,
       31.3 GB at most
     - top-route-6: 8 passes, 27,073, 4,849, 3,590, 224, 8, 1, 1, 0; 1 h 33 min
   * - extracted wires at the first ECO's start (5_4_eco.log)
     - setup -50.4 ps, hold -8.5 ps, TNS -905.8 ps
     - the same three figures

So the top follows the committed files to the same timing at the route stage; its detailed route
took other marker counts on the way, as the tile's did, and an hour longer.

The first timing ECO (top-eco-13) then ran on it: its clock step moved 8 leaf buffers (among them
clkbuf_leaf_22_clock_trunk_7_net_regs from x = 214.8 to 247.4 um again, since its median move
still serves the near sinks) and no longer moves the tile H-tree's buffers; the tiles were 13.7 ps
late at SS against the top's registers, and 1 delay buffer went before the top's registers. Its
whole reroute was running when this record was written.
