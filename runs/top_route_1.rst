================================
Top to GDS (top-place-5 onwards)
================================

The top was rebuilt from synthesis with the register-block changes of the frozen RTL, against
views of the tile's clock tree (tile-route-4 database at 4_cts: register clock mean 308.3 ps,
213.2 to 345.8 ps). Each stage below ran on 6 threads unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps, 15 ps margin)
     - Design area (um2)
   * - top-place-5
     - placement, 21.5 min
     - +0.1
     - 0
     - \-
     - 112,795 (67%)
   * - top-cts-1
     - clock tree and repair, 14.6 min
     - -48.2
     - -2.2
     - +11.3
     - 113,066
   * - top-grt-1
     - global route and repair, 62 min
     - -92.4
     - -5.3
     - -18.1
     - 113,465

Clock tree
==========

The clock enters at the east end of the north edge. A trunk of BUFx12 every 60 um carries it to
the middle of the die, where the tree builder's trees for the top's registers start and the tiles'
H-tree branches off (flow/dmu_top/tile_clock.tcl). Before balancing, the top's registers saw the
clock at 706.6 ps on average and the tiles' registers at 882.7 ps (574 ps to the tile pin and
308 ps inside). Five BUFx4 on the top's branch brought the two to 868.0 and 879.9 ps::

    tile clock: top registers 706.6 ps, tile registers 882.7 ps (308.3 inside the tile)
    tile clock: 5 delay buffers, top registers 868.0 ps, tile registers 879.9 ps

The insertion delay is close to a whole period. With 5% OCV on both clock paths of a port or
clock-gate check, where the clock paths share only the trunk, that alone costs tens of
picoseconds. The worst setup path after the tree ended at a clock gate's enable
(rsp_xbar.link[0].in_gate), whose clock arrives ahead of the registers that drive it. A shorter
trunk (the port nearer the middle of the edge) and fewer levels in the tiles' H-tree are the
next changes; neither has run.

Global route
============

The first global route overflowed and needed 30 extra rip-up passes (16 minutes) to end with none
(M2 35%, M3 17%, M4 35%, M5 27%, M6 14%, M7 5%). Repair then took 35 minutes and stopped at
-92.4 ps on the trace input path into trace_pipe.first[222] and at -18.1 ps of hold (about -3 ps
against zero) on the scan input of tile[7], where more delay would break setup.
