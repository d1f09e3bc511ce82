=======================================
Tile rebuilt from an empty build folder
=======================================

The tile was built again from synthesis with `make tile-abstract THREADS=8` in an empty build
folder, at commit 8a62de0. The tile's flow has not changed since commit 8425c38, so this run shows
whether the signed-off tile of tile-route-6 follows from the committed files alone.

It does. Every stage gave the same result as in tile-route-6:

.. list-table::
   :header-rows: 1

   * - Stage
     - tile-route-7
     - tile-route-6
   * - detailed route markers by pass
     - 10,627, 1,377, 672, 18, 2, 2, 0
     - 10,627, 1,377, 672, 18, 2, 2, 0
   * - detailed route time, peak memory
     - 35 min on 8 threads, 12.8 GB
     - 92 min on 8 threads beside other runs, 12.9 GB
   * - threshold-voltage swaps
     - 1 for setup, 5 clock buffers for port-register skew
     - the same cells and flavours
   * - setup and hold on the flow's extraction after the swaps
     - +23.5 ps, +8.3 ps
     - +23.5 ps, +8.3 ps

The layout picture drawn by `make tile-final-picture` is byte for byte the committed one.

signoff-tile-7 (`signoff run signoff/dmu_tile.toml -j 5 --record`) reads:

    SIGNOFF PASS dmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures are those of signoff-tile-6, so runs/signoff.csv did not change: setup
+31.5 ps at SS, hold +8.3 ps at FF, 0.173% drop on VDD and 0.317% on VSS, 28.968 mW, 13,147 um2 die. The drc check again
ran the deck on 36 of the die's 140 windows. The whole-die run of the same deck (make tile-drc-full)
is recorded in the checks manual (Whole-die DRC).

signoff-tile-6 was first written up with 0.317% as the drop on VDD. The ir check's items give
0.173% (1.21 mV at clkbuf_leaf_16_core_clk) on VDD and 0.317% (2.22 mV at delaybuf_18_core_clk) on
VSS; the recorded figure ir_drop_pct is the worse of the two. The record of tile-route-6 now says so.
