=================================================================
Tile route with the scan-output buffers and the gap between SRAMs
=================================================================

signoff-tile-3 left two findings open on the tile of tile-route-4: the four scan outputs were
driven straight by the last flop of each chain (electrical, port_buffers), and two M4 spacing
markers stood where read_data[0] at the top of the lower SRAM of each stack met the upper SRAM
(routing, rules). The flow fixes both since commits 50bd392 (a BUFx4 at each scan output when the
chains are stitched) and 5afa434 (a gap of whole M4 tracks, about 1 um, between stacked SRAMs).

tile-route-5 rebuilt the tile with them from the floorplan on (synthesis was unchanged) with
`make tile-abstract THREADS=8`, at low priority beside the top's global and detailed routes, from
the flow of commit 217fc49 (the tile's flow is that of d7712e3).

* Detailed route: 10,156, 862, 406, 9 and 0 markers after passes 0 to 4, in 61 minutes.
* Design area 6,710 um2, 52% utilization (6_report).
* The threshold-voltage stage (flow/common/vt_swap.tcl) read +49.4 ps of setup and +4.6 ps of
  hold with RCX parasitics, swapped one flop to the slower flavour for hold, and left +49.4 ps
  and +5.1 ps; the final report gives +49.4 ps and no negative slack.
* The abstract stage wrote the LEF and a slow, fast and typical timing view, one session each.

Whole sign-off run (signoff-tile-4)
===================================

`signoff run signoff/dmu_tile.toml --record -j 4` on tile-route-5, at low priority beside the top's
detailed route (82 minutes). The pending rows of the two old findings had been removed first, so
that the run shows whether they are gone. Verdict: SIGNOFF FAIL, 24 checks passed; ir, clocks and
electrical failed, each on one new finding, and runs/signoff.csv holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-tile-4
     - signoff-tile-3
   * - setup, func, SS
     - +48.8 ps
     - +35.5 ps
   * - hold, func, FF / TT / SS
     - +3.2 / +16.1 / +18.4 ps
     - +5.6 / +15.6 ps (FF / TT)
   * - worst slew
     - 0.284 ns (limit 0.32)
     - 0.280 ns
   * - static drop, VDD / VSS
     - 0.640% (fails) / 0.421%
     - 0.400% / 0.406%
   * - power at TT on the workload
     - 28.94 mW
     - 29.03 mW
   * - routing rules
     - 0 violations
     - 2 M4 spacing markers
   * - port buffers
     - scan_in[2] unbuffered (fails)
     - scan_out[0..3] unbuffered
   * - port-register clock skew, func
     - 71.5 ps at SS, 50.5 ps at TT (fails, limit 45.5 ps)
     - passed
   * - DRC, LVS
     - clean (the deck ran on 36 of the die's 140 windows)
     - clean

The three new findings:

* scan_in[2] meets the first flop of chain 2 directly. buffer_ports runs in global placement,
  when the scan inputs still have no load (the RTL leaves them unread), and the stitch buffered
  only the outputs. The earlier tile passed because later hold repair happened to put buffers on
  all four inputs. Since commit 1645a0c the stitch gives an unbuffered input its own BUFx4 at the
  port; a stitch of the tile's placed pins, and the global placement of a rebuild that was
  stopped afterwards, show all four inputs and outputs buffered. The tile has not been routed
  with it.
* VDD drops 0.640% at delaybuf_6_core_clk (116.2, 73.7 um), where the rows end against the east
  SRAM stack. The straps there are the same as in tile-route-4 (same count of M1 to M5 shapes and
  vias in x = 105 to 125 um, y = 55 to 97 um); the new clock tree's delay buffers there make the
  difference. No fix has been tried.
* replies.slot[4].value[53], the last flop of scan chain 1, drives scan_out[1] through the new
  port buffer and so counts as a port register; its clock arrives 71.5 ps before the mean of
  292.0 ps at SS. The cause in the rebuilt tree has not been found.

Own checks on tile-route-5: scan shift passes through all 4 chains (1,737, 1,737, 1,737 and 1,736
flops, `make scan-shift-tile`, 47 s); the cell count gives 20,021 logic cells, 10.9% SLVT, 0
unapproved (`make count-cells`).
