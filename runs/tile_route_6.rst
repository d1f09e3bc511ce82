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

Whole sign-off runs
===================

signoff-tile-5 (`signoff run signoff/dmu_tile.toml -j 6 --record`, on the database after the setup
swap) read SIGNOFF FAIL with 25 checks passed. Two failures were the pending rows of the fixed
findings, which the command reports once nothing fails under them:

    fail pending/port_buffers: nothing fails under the pending row dmu_tile:electrical:port_buffers: remove the row
    fail pending/drop/VDD: nothing fails under the pending row dmu_tile:ir:drop/VDD: remove the row

The worse rail drops 0.317% (2.22 mV). That figure is sign-off's ir_drop_pct, the larger of the two rails, and belongs to VSS; VDD drops 0.173% (both read in signoff-tile-7 on the same layout). The third was open on port-register skew, now on another flop:

    fail port_skew/func/SS/core_clk: 0.048808 ns (at most 0.04545), pipe.access_payload[42]$_DFF_P_/CLK
      at 0.241, mean 0.2898; 1 of 917 port registers over

pipe.access_payload[42] is the first flop of chain 2, so it captures from scan_in[2], and it sits
behind the SRAM access clock gate, whose branch ends about 30 ps before the main tree. A chain's
first flop is a port register as much as its last. The threshold-voltage stage now reads the
port registers as the timer finds them from and to the ports (scan ports included, scan_en and
test_mode left out, clock gates left out: 917, as the sign-off counts them) and, for each one
clocked more than 30 ps ahead of their mean, moves the clock buffers above it, up to its clock
gate or the root, to the slower flavour, while setup and hold keep their margins. Three attempts
of the script failed before it ran: all_fanout is not a command of this OpenSTA, get_full_name
takes one object, and get_lib_cells matched the cell in both corners' libraries, which
replace_cell refuses. On tile-route-6 it swapped five buffers:

    vt_swap skew: 917 port registers, mean clock arrival 301.8 ps
    vt_swap skew: clkbuf_3_6__f_pipe.access_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R
    vt_swap skew: clkbuf_0_pipe.access_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R
    vt_swap skew: pipe.access_payload[42]$_DFF_P_/CLK at 281.7 ps, was 258.2 ps
    vt_swap skew: clkbuf_3_6__f_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R
    vt_swap skew: clkbuf_2_3_0_core_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R
    vt_swap skew: source[3].queue.write_slot[7]$_SDFFE_PN0P_/CLK at 278.5 ps, was 259.7 ps
    vt_swap: 5 swaps
    vt_swap after: setup 23.5 ps, hold 8.3 ps

signoff-tile-6 (the same command, after the four tile rows were removed from signoff/pending):

    SIGNOFF PASS dmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-tile-6
     - signoff-tile-4
   * - setup, func, SS / TT / FF
     - +31.5 / +97.5 / +131.2 ps
     - +48.8 ps at SS
   * - hold, func, FF / TT / SS
     - +8.3 / +15.6 / +21.7 ps
     - +3.2 / +16.1 / +18.4 ps
   * - port-register clock skew at SS
     - 27.9 ps (limit 45.45 ps)
     - 71.5 ps (fails)
   * - static drop, VDD and VSS
     - 0.173% and 0.317% (limit 0.5%, read in signoff-tile-7)
     - 0.640% VDD (fails), 0.421% VSS
   * - port buffers
     - every port buffered
     - scan_in[2] unbuffered (fails)
   * - power at TT on the workload
     - 28.97 mW
     - 28.94 mW
   * - utilization, die
     - 53.09%, 13,146.8 um2
     - 52%, 13,332 um2
   * - DRC, LVS, routing rules
     - clean
     - clean

The DRC check ran the deck on 36 of the die's 140 windows, as the command draws them, and did not
judge 22,089 markers in 10 rules that stock blocks break too. The SRAM's power and timing are the
kit's typical-only view and power.macro_mw, so the power, IR and SRAM path figures are estimates.
