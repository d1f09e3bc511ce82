======================================================
Tile at 53%, with the denser straps and the port fixes
======================================================

signoff-tile-4 left three findings on the tile of tile-route-5, and the routed tile stood at 52%
against the specification's 53%. tile-route-6 rebuilt the tile from synthesis with
`make tile-abstract THREADS=8` at commit 93fb926, beside other runs on the machine, with four
changes:

* The core is 347 rows high instead of 352 (135.00 x 93.69 um, die 137.16 x 95.85 um), sized
  from the routed design area of tile-route-5 (6,710 um2 / 0.53 = 12,660 um2).
* The M5 strap pairs repeat every 2.7 um instead of 5.4 um. The voltage map of signoff-tile-4
  showed the drop at the rows beside the east SRAM stack: the rails end at x = 118.28 um, the
  next VDD strap (118.47 um) lies over the SRAM's halo, so the rails there were fed from the
  strap at 113.13 um alone, and the clock tree's delay buffers at 116.2 um dropped 4.48 mV. The
  same analysis with the same cells and power on a grid rebuilt at 2.7 um read 1.32 mV (0.19%).
* The flop that ends each scan chain is one that already captures from an input port or drives
  an output port (flow/common/scan.tcl). The chain's last flop drives its scan output and so
  becomes a port register; tile-route-5 ended chain 1 at a reply slot behind its own clock gate,
  clocked 71.5 ps ahead of the port registers.
* Each input port buffer is put back at its pin after global placement (flow/dmu_tile/global_place.tcl),
  so the tile's view shows the top a buffer's pin capacitance. tile-route-5 had the rsp_credit
  buffer 63 um inside the tile and the scan inputs' first cells 27 to 88 um away.

The chains now end at lane_in.lane[1].value[0], replies.rsp_data[79], lane_in.lane[3].value[63]
and lane_in.lane[5].value[82] (FLW-0907). The first cell of every data input lies within 2.75 um
of its pin, 1.45 um on average (read on 6_final.odb).

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - tile-route-6
     - tile-route-5
   * - design area after placement
     - 6,437 um2 (51%)
     - \-
   * - design area after global route
     - 6,714 um2 (53%)
     - 6,710 um2 (52%)
   * - detailed route markers by pass
     - 10,627, 1,377, 672, 18, 2, 2, 0
     - 10,156, 862, 406, 9, 0
   * - detailed route time
     - 92 min on 8 threads (peak 12.9 GB)
     - 61 min
   * - setup and hold on RCX before the swaps
     - -2.4 ps, +5.3 ps
     - +49.4 ps, +4.6 ps
   * - routed utilization (tile-check-routed)
     - 0.531
     - 0.524

The routed tile missed setup by 2.4 ps on paths from core_rst_n through its input buffer to the
sync-reset queue flops of source 3. The threshold-voltage stage swapped only for hold and slew,
so it now also moves the cells of each path under its 10 ps margin to the next faster approved
flavour, as long as the hold paths through the cell keep theirs (commit 94e9b5e). It took one
swap, input2 BUFx10_ASAP7_75t_R to BUFx10_ASAP7_75t_L, and read +10.6 ps of setup and +5.3 ps of
hold after it. The first version of that step read the timer's path objects after a swap and
stopped with a segmentation fault in PathExpanded::expand; the paths are now read into names
first.

The scan shift check passes through the four chains (scan-shift-tile, 49 s), and the routed-layout
check passes every item, with 737 pins on M5 at the south edge and no signal above M5.
