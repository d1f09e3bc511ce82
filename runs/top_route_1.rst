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

The views of the routed tile, read with its extracted parasitics, give a register clock mean of
295.0 ps (201.1 to 331.8 ps) against the 308.3 ps that the tree was balanced to, which brings the
tiles' registers to about 866.6 ps, still within 2 ps of the top's. Their LEF is byte for byte the
one the top was placed with.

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

Detailed route (top-route-1)
============================

A first detailed route with up to 12 passes was stopped in its first pass, because the remaining
passes could not end in the time available, and restarted on 12 threads with the pass limit at 1,
meant as one pass. Pin access took 8 minutes and the first pass 73 minutes, and it ended with
29,574 markers::

    [INFO DRT-0199]   Number of violations = 29574.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    548      0    620      0     36      0     51      0
    EOL                  0   1395      0    460      0    329      0     52      0      6      0      2
    Metal Spacing       61    816      0   1558      0   1139      0    238      0    233      0      5
    Recheck              8   2407      0   1745      0    894      0    237      0     60      0     25
    Short                0   4245    138    832     15   1108     57    285     13    118     33     47
    eolKeepOut           0   6300      0   1546      0   1647      0    201      0     27      0     37
    [INFO DRT-0267] cpu time = 12:16:37, elapsed time = 01:12:53, memory = 22114.19 (MB), peak = 25585.91 (MB)

The router then started a second pass: the limit names the last pass counted from 0. That pass
could not end in the time available either, so the run was stopped and no routed top database was
written. The top therefore has no GDS, final netlist or sign-off run yet.

Two thirds of the markers are on M2 to M4 (M2 alone 15,163), the same kinds as in the tile's first
pass, where three more passes took 9,810 markers to 17. The tile needed 30 passes and two hours on
8 threads; the top's first pass alone took 73 minutes on 12. A top route to convergence needs a
run of several hours, or a lighter M2 load: the global route's adjustments that helped the tile
(M2 0.50, M3 0.40) are not yet set for the top.
