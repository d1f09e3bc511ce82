========================================================
Tile threshold-voltage swaps (tile-vt-1, signoff-tile-3)
========================================================

signoff-tile-2 left two timing findings on the routed tile (tile-route-4): one scan hop 6.3 ps short
of hold at FF, and two pins at 0.335 ns of slew against the 0.32 ns limit at SS. Both needed only
small changes of delay. The three flavours of an ASAP7 cell (R, L, SL) share one layout, so the new
stage vt (flow/common/vt_swap.tcl) changes flavours on the routed database and leaves every wire as
it is. It extracts the routed wires with the kit's RCX rules, moves each cell that launches a hold
path under 5 ps to the next slower flavour while the setup paths through it keep 10 ps, and moves the
driver of each pin over its slew limit to the next faster flavour. Only approved cells are taken.

The stage's log on tile-route-4::

    vt_swap before: setup 52.6 ps, hold -6.3 ps
    vt_swap hold: source[0].queue.slot[0].value[21]$_DFF_P_ SDFHx2_ASAP7_75t_L -> SDFHx2_ASAP7_75t_R
    vt_swap hold: input207 HB3xp67_ASAP7_75t_L -> HB3xp67_ASAP7_75t_R
    ...
    vt_swap slew: _24448_ NOR2xp67_ASAP7_75t_R -> NOR2xp67_ASAP7_75t_L
    vt_swap: 20 swaps
    vt_swap after: setup 52.6 ps, hold 5.3 ps

Three flops and 16 input port buffers (HB3xp67) went to the slower flavour, and one NOR2 that drives both slew
pins went to the faster one.

The first version wrote the database from the session that had run the extraction. Extraction
reorders the routed wires, and three short M2 segments were then missing from the GDS (sign-off's
lvs gds/wires, at 22.794 11.295, 37.056 35.685 and 37.056 48.105 um). The stage now applies its
swaps to a fresh copy of the routed database, and the next sign-off run found no difference between
the database and the GDS.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - signoff-tile-2
     - signoff-tile-3
   * - setup, SS
     - +35.5 ps
     - +35.5 ps
   * - hold, FF
     - -6.3 ps
     - +5.6 ps
   * - hold, TT
     - -2.0 ps
     - +15.6 ps
   * - worst slew, SS
     - 0.335 ns on 2 pins
     - 0.280 ns (limit 0.32)
   * - IR drop, VDD and VSS
     - pass
     - 0.40% and 0.41% (limit 0.5%)
   * - power, TT
     - 29.0 mW
     - 29.0 mW

signoff-tile-3 (commit 8fb07f9 flow, ``signoff run signoff/dmu_tile.toml -j 3 --record``, 54 min)
ended FAIL only because two pending rows (hold and slew) had nothing left under them. They were
removed, and a rerun of the slack and electrical groups (dmu_tile_recheck) judged the rest. The two
findings that stay open are the unbuffered scan outputs and the two M4 spacing markers at the SRAM
stacks; both need the tile to be placed again.
