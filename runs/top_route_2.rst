===========================================================
Top detailed route and the placement of the trace stages
===========================================================

Detailed route (top-route-2)
============================

The top's detailed route ran again from the global route of top-grt-1, on 14 threads with a limit
of 10 passes (pass limit 9, counted from 0), so that the run ends with a database whatever its
markers. The first pass repeated top-route-1 exactly (29,574 markers in 68 minutes). The passes
then went as follows:

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Markers after it
   * - 0
     - 68
     - 29,574
   * - 1
     - 79
     - 6,826
   * - 2
     - 46
     - 5,553

The markers after pass 2, by kind and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    115      0    126      0      4      0
    EOL                  0    334      0    133      0    116      0     12      0      1
    Metal Spacing       38    138      0    609      0    181      0     21      0    125
    Recheck              7    143      0    127      0     20      0      3      0      3
    Short                0    541     16    184      2    193      1      5      0     13
    eolKeepOut           0   1290      0    429      0    565      0     54      0      3

Pass 2 removed only a fifth of the markers, where the tile's second pass had removed more than half.
At that pace the seven passes left would have run past the session, so the route was stopped in
pass 3 and wrote no database. Its global route had the trace stages in the hub and long input wires
without repeaters (below), so the next route starts from a new placement instead.

Timing at the end of the global route
=====================================

The record of top-grt-1 gave -92.4 ps of setup slack. That was the repair's own estimate at the end
of its setup phase, before its hold phase and the last incremental global route. The stage's report
after that route, and a timing session on 5_1_grt.odb with the global route's parasitics, read::

    worst slack max -480.5
    tns max -23265.3
    slew violations 180
    setup violators 453

The failing endpoints fall into a few groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - trace_pipe.first[*] (trace stage 1)
     - 209
     - -480.5
   * - port[*].port_in.head[*]
     - 75
     - -359.8
   * - port[*].port_in.skid[*]
     - 54
     - -256.6
   * - port[*].port_in.link_word[*]
     - 83
     - -190.8
   * - clock-gate enables and credit counters in the hub
     - 10
     - -136.9
   * - trace_out, tile lane_data, wm_step and scan_in pins
     - 13
     - -56.2

The worst path runs from trace_in[313] through one BUFx16f at the west edge and 534 ps of wire
(77.5 fF, 1.6 ns of slew at the far end) to trace_pipe.first[313] in the middle of the spine. Two causes add up.
The repair after the global route starts with buffer removal and took out 134 buffers, which left
long input wires with a single driver. And trace stage 1 was not at the west end at all: the
global placer ignores a region whose cells are not in a group, so guides.tcl's regions had no
effect, and the 384 stage-1 flops sat at x = 245 to 407 um in every top placement so far.

Fixes, tried on a copy of the top (top-place-6 onwards)
=======================================================

The flow now moves each trace-stage flop, with the chain of buffers and inverters between it and
its port, to its region after global placement (flow/dmu_top/trace_stages.tcl); the regions as
groups made the global placer diverge (GPL-0305). The repair at global route no longer removes
buffers (SKIP_BUFFER_REMOVAL), and the global route takes the tile's layer adjustments (M2 0.50,
M3 0.40, above 0.25). The top is built against the routed tile's views from the clock tree on.
The run used 2 to 3 threads at low priority beside the detailed route above.

The tile's layer adjustments did not carry over. With M2 at 0.50 and M3 at 0.40, the global route
of the top (top-grt-2a) still had 1,387, 1,051 and 890 overflowing cells after 5, 10 and 15 extra
passes, all in and around the hub (for example at x = 320, y = 182 um, horizontal, request lanes of
source 5), where 0.25 on every layer had ended with none after 30. It was stopped, and the top keeps
the platform's 0.25. With it, the global route of top-grt-2b ended with no overflow after 12 extra
passes (M2 40%, M3 17%, M4 37%, M5 27%, M6 15%, M7 6%; 1.69 m of wire), against 30 passes for
top-grt-1. The repair's detailed placement then failed on nine new repeaters of repair_design (wire32547 to
wire32623, DPL-0036), and the stage wrote no database. The two trace regions, which had done their
work, were still in the database, so they were removed from the clock-tree database by a short
script and the stage was run again (top-grt-2c). It failed on the same nine repeaters, so the
regions are not the cause; where repair_design put those repeaters is not known yet, because the
failing stage writes no database. The flow removes the regions after the move all the same
(commit ef5c7f8). A last run of the stage without the incremental repair (SKIP_INCREMENTAL_REPAIR,
top-grt-2) gives the global route's timing of the new placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps, 15 ps margin)
   * - top-place-6
     - placement and repair
     - -1.8 (one tile scan_in)
     - -0.002
     - \-
   * - top-cts-2
     - clock tree and repair
     - -55.7
     - -0.47 (29 endpoints)
     - -13.6
   * - top-grt-2
     - global route without the incremental repair
     - -228.5
     - -34.1
     - -82.1 (not repaired)

top-place-6 moved 384 flops and 1,008 repeaters of stage 1 to x = 1.08 to 13.08 um and 384 flops
and 1,079 repeaters of stage 2 to x = 578.98 to 590.98 um. Against top-place-5 (+0.1 ps with the
stages in the middle), the port paths of the trace bus are now short and the 570 um between the
stages has a whole cycle. The tree of top-cts-2 balanced the top's registers to 844.7 ps against
854.0 ps in the tiles (routed tile views, 295.0 ps inside the tile), with two delay buffers.

top-grt-2 was read with the global route's parasitics in a timing session on its 5_1_grt.odb::

    worst slack max -228.5
    tns max -34052.3
    slew violations 557
    setup violators 585

No trace-stage path fails any more. The worst groups are the port stages' input registers
(port[*].port_in.link_word at -228.5 ps, skid at -172.6 ps, head at -168.3 ps, 342 endpoints),
whose inputs come from the cluster ports on the south edge and the link ports on the north edge,
across a tile row, and the reply crossbar's route and head registers (-166.6 ps). These figures
are before any repair at global route, so they are not comparable with top-grt-1's, and the slew
misses are the repair's to fix. The repair itself stops with DPL-0036 (top-grt-2b, top-grt-2c),
which is the next item for the top, ahead of its detailed route.
