============================================
Hand-off views, netlist X checks and CI time
============================================

views-1 wrote the hand-off views from copies of the current final databases, the tile of
tile-route-5 and the top of top-final-1, placed under the worktree's build folder, so that no
flow stage ran. The databases are not the final ones, and the target will run again on those::

    make views-write VIEWS_TILE_RUN=tile-route-5 VIEWS_TILE_COMMIT=217fc49 \
      VIEWS_TOP_RUN=top-final-1 VIEWS_TOP_COMMIT=1d4d2a1
    make views-check
    make views-check-bad

The manifest was written at commit 5c0818d. views-write took 11 min 33 s on 2 threads (12 min 17 s
in a first pass with the same scripts before they were committed), most of it in the eight OpenSTA sessions that write
each mode's SDC and read it back (about 1.5 min a session for the tile and 2 min for the top). Every
written SDC timed exactly as the committed one at all three corners. The slacks are those of the
flow's SPEF with the tile's views of tile-route-5 inside the top, not sign-off's:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup SS / FF / TT (ps)
     - Hold SS / FF / TT (ps)
   * - dmu_tile func
     - +49.4 / +176.1 / +135.3
     - +18.2 / +1.1 / +14.4
   * - dmu_tile shift
     - +9,134.6 / +9,261.9 / +9,219.6
     - +31.3 / +9.4 / +16.1
   * - dmu_top func
     - -357.1 / +31.8 / -89.9
     - +22.6 / -29.1 / -2.7
   * - dmu_top shift
     - +82.9 / +413.0 / +304.5
     - +28.2 / -29.1 / +4.1

views-check passed the manifest (26 files), both GDS top cells, the 8 dmu_tile instances, every
LEF item (737 tile and 2,506 top signal pins, supply pins on M5 and M9, obstructions, sizes) and
the tile's count. It failed on three items, as the databases stand::

    FAIL dmu_top GDS dmu_tile (619994 shapes and instances) equals build/views/dmu_tile/dmu_tile.gds: differs: digest 19be3f3783d4 in the top, 51f2a4383dea in the tile's GDS
    FAIL cell count dmu_top/dmu_top_cells.txt: FAIL: 1 unapproved masters
    FAIL cell count dmu_top/dmu_top_block_cells.txt: FAIL: 1 unapproved masters

The top of top-final-1 was built against the tile of signoff-tile-3. With that tile's GDS given
instead, the same comparison passed, so the check tells the two tiles apart. The unapproved
masters are the five SDFHx2_ASAP7_75t_SL flops already on the pending list. Both GDS hold
fakeram_256x64 as an empty cell, because the kit has no layout for it. views-check-bad failed on
each of its six bad inputs (a wrong checksum, a missing and an unlisted file, a missing pin, a
supply pin on M4 and an open M5), as required.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT share
     - Unapproved
     - Taps / fill / decap left out of the logical netlist
   * - dmu_tile (tile-route-5)
     - 20,021
     - 10.9%
     - 0
     - 1,271 / 19,194 / 25,503
   * - dmu_top (top-final-1)
     - 44,994
     - 12.2%
     - 5
     - 11,676 / 31,603 / 167,422
   * - dmu_top with 8 tiles
     - 205,162
     - 11.2%
     - 5
     - \-

`make views` itself, with the flow's stamps in front, was not run, because its flow stages are
not to run here.

X check of the netlists
=======================

.. list-table::
   :header-rows: 1

   * - Target
     - Netlists
     - Result
     - Time
   * - xcheck-tile-netlist
     - tile-route-5
     - PASS, tile_up 1 after 100 cycles
     - 14 s
   * - xcheck-top-netlist
     - top-final-1 with tile-route-5 in every tile
     - PASS, 220 and 281 core_clk cycles checked
     - 2 min 39 s
   * - xcheck-top-netlist
     - top-final-1 with the tile of signoff-tile-3
     - PASS
     - about 2.5 min
   * - xcheck-netlist-bad
     - tile-route-5, core_rst_n cut
     - FAIL as required, 201 unknown samples
     - 13 s

The top's run printed::

    111 LVT and SLVT masters mapped to the kit's RVT models
    XCHECK ltxN_up 11, pcN_ready 1111, lrxN_req_ready 11 at the end
    XCHECK 220 core and 50 bus cycles checked after reset, 281 and 64 after it through configuration
    XCHECK PASS

CI time
=======

The last CI took 26 min 49 s, at a thread count that its record does not give. Both measurements
below ran .ci/run on a clean clone with an empty HOME, THREADS=4 and SIGNOFF_CORES=4, while other
work kept the machine's load average between 11 and 21.

Before (commit fa66dba) every step ran after the previous one: 0.5 min of short checks, 8.8 min of
the top's function checks and 3.3 min of the tile's (sign-off -j 4), 9.4 min of the tile's flow to
global placement and 0.6 min of its checks, 4.0 min of placement, 2 min of scan shift, 1.5 min of
the tile's early sign-off, and 3.5 min for the top's synthesis and early sign-off. The top's
synthesis ran on TOP_THREADS' default of 8, which CI did not pin.

After (commit 43ddedf) two lanes run side by side. The function lane runs the same sign-off runs
with -j 2 (top 15.3 min, tile 5.3 min). The flow lane has 2 threads: its short checks run beside the
tile's synthesis (1.6 min), then floorplan (1.8 min) and global placement (6.2 min) and their
checks (0.7 min). Placement (4.4 min) and the tile's early sign-off then run side by side on one
thread each, and so do the scan-shift checks and the top's synthesis and early sign-off (6.1 min).
The lanes ended 10 s apart. Every check ran and passed as before, and no step was dropped or changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Threads
     - Function checks
     - Flow and its checks
     - Total
   * - before
     - fa66dba
     - THREADS=4, SIGNOFF_CORES=4, the top's synthesis on 8
     - 12.1 min
     - 21.0 min, after the function checks
     - 33 min 27 s
   * - after
     - 43ddedf
     - THREADS=4, SIGNOFF_CORES=4, 2 for each lane and 1 for each side step
     - 20.7 min
     - 20.9 min, beside the function checks
     - 20 min 52 s

The specification's aim of 20 minutes is still missed by 52 s at 4 threads. The function lane
now sets the pace, mostly the top's mutants (913 s at -j 2), so more cores for CI shorten it
directly. Two things were fixed on the way: ORFS's stage targets now run one job at a time under
make -j, since the first try of the lanes started do-yosys before do-yosys-canonicalize had
written its file, and scan-shift takes its thread count from SCAN_THREADS. After the measurement
the short checks gained views-check-bad, which takes under a second.
