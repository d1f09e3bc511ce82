=========================
Tile route (tile-route-4)
=========================

The tile was rebuilt from synthesis with the placement density at 0.45 (0.60 in tile-route-1), a
site of cell padding on each side, and the global router's capacity held back on M2 (0.50) and
M3 (0.40) in favour of M4 and M5 (0.25). Detailed routing ran on 8 threads with at most 30 passes.

Global route finished with no overflow and left M5 with a fair share of the wiring:

.. list-table::
   :header-rows: 1

   * - Layer
     - tile-route-1
     - tile-route-4
   * - M2
     - 36%
     - 54%
   * - M3
     - 34%
     - 52%
   * - M4
     - 32%
     - 38%
   * - M5
     - 8%
     - 21%

Setup slack after the repair at global route was +8.2 ps, and hold met its 10 ps margin after 24
buffers. The detailed router converged this time::

    pass 0   9,810 markers   23 min
    pass 1     969 markers   34 min
    pass 2     406 markers   18 min
    pass 3      17 markers    7 min
    pass 4       3 markers
    pass 5-  2 markers, unchanged in every later pass

The first pass ended with about as many markers as the previous attempt without padding (9,823, a
run whose later passes were lost when the machine stopped), so the padding did not change the
first pass. The lower density did: the markers fell to 969 in the second pass where tile-route-1
still had 2,016, and the run finished. Most first-pass markers were on M2 (end-of-line keep-out
2,742, recheck 1,467, shorts 1,350).

The passes after the fifth worked on the same two markers without removing them, at three to five
minutes each. A limit of 30 passes bounds that time.

Timing ECO (tile-eco-1)
=======================

The routed tile was extracted (OpenRCX, 20,493 nets) in the ECO stage (flow/common/eco.tcl):
setup +52.6 ps at the slow corner, hold -6.3 ps at the fast one, with 53 endpoints under the 10 ps
margin. Global route had left hold at +10.0 ps, so extraction took about 16 ps from the
estimate. The repair inserted 11 hold buffers and touched 125 nets. Detailed routing then
started a full first pass over the tile instead of the touched nets alone (20% after 10 minutes,
12 GB), so the run was stopped and the stage is off by default (TILE_ECO=1 runs it). The final
stage and the sign-off run read the routed database without the ECO.
