=========================
Mutation runs (mutants-2)
=========================

Two one-line faults passed every test of make test on 679c8ac. Neither was in the sign-off
command's draw of mutants. No RTL changed for them. Each got the test it lacked, and each test
was run on the fault, applied as a patch to a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Why no test saw it
     - New test
     - Run that now fails on it
   * - tile_reply_queue loses the reset of its reservation count
       (tests/cases/reply_queue_reserved_unreset.patch)
     - The core_reset run reset the core with few reads picked in any tile. A stale count
       under the queue's depth only makes the queue smaller, which no output shows.
     - Held steps J in the core_reset run. Tile 0's reply queue fills with replies that wait
       for ltx0's reply credit (far end with one entry, held). The core is reset and 20 reads
       of tile 0 follow.
     - core_reset: "full reply queue J, after the core reset: no progress, 20 reads
       outstanding". The tile keeps 8 reservations and never picks a read again.
   * - top_port_in drops bank bit 0 at TILES = 6
       (tests/cases/bank_bit_lost.patch)
     - No run built the six-tile configuration. Sign-off's bench runs the design once, as it
       stands, with TILES = 8.
     - make test-bench-tiles builds the bench and the RTL with TILES = 6 from copies
       (scripts/bench_tiles.py) and runs all twelve runs. CI runs it.
     - capacity, which writes and reads back every word ("ltx0 ...: word 1 step 9 source 4
       read 0007fff84df48105, expected one of 0001fffead2338da"). workload and masked fail
       too.

Before J fills the queue it checks from the ports that the queue is full. ltx0 has sent
exactly one reply, pc0's later READ of the tile waits, and at least 16 of lrx0's 24 reads were
taken. The crossbar buffer (4) and the queue (8) hold 12 replies after the one that left.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - make test-bench-tiles on 85385fa (BENCH_TILES_JOBS=2)
     - 12 of 12 runs pass at TILES = 6. capacity fails with the bank patch, core_reset fails
       with the reservation patch, both as the targets expect. 4 min 17 s.
   * - core_reset, seeds 13 to 32, from the builds of that commit
     - passes 20 of 20 at TILES = 8 and 20 of 20 at TILES = 6. With the reservation patch
       (TILES = 8) it fails 20 of 20.
   * - fn-top-7, ``signoff run signoff/dmu_top.toml --only design,bench,coverage,mutants -j 10``
       on 85385fa
     - PASS. Lines 99.33%, branches 98.61%, mutants 26 of 30 and control 19 of 20, with the
       survivors of fn-top-6 (6, 17, 24, 29, 107).
   * - fn-tile-1, ``signoff run signoff/dmu_tile.toml --only design,bench,coverage,mutants -j 12``
       on 85385fa
     - PASS. Lines 100%, branches 100%, mutants 30 of 30 and control 19 of 20 (survivor 96).

The six-tile build sets TILES in the top's parameter and the bench's localparam of the copies,
and fails unless each is set in exactly one place. The RTL's own copy is not edited. The kit
cells of the RTL (the clock gate and the reset flops) are simulated with tests/xcheck/cells.v,
as the four-state check does, and not with the models that sign-off derives.

Not run: gatesim with the new case on the synthesized and final netlists, because no netlist of
this commit has been built. The sign-off command's mutant draw is unchanged, so neither fault is
among its mutants, and the two patches are the only check that the new tests catch them.
