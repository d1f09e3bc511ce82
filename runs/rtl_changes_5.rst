==========================================
First steps placed above the step floor
==========================================

The mend of F11 bounds a silent source's first step from below, but not from above. A first step
has no earlier step of its own source, and while W is not valid the other sources can stand in
skid entries far above a request that waits in a tile. The design review lists the case as O3.
The change is in the top's watermark unit and input ports. The tile is unchanged.

Cause
=====

In the held steps G case (after a core reset, lrx1 silent) pc0's READ and pc1's WRITE of b+1 wait
in tile 4, so F stays at b+1. The other five sources move by MARKs to b+2101, where their heads
wait at the floor, and then send MARK(b+4000) into their skid entries. Their live steps are then
b+4000, and lrx1's first READ at b+4200 keeps the contract's 2,047 rule. It lies 4,199 above F,
which the port's gate (floor_margin) and the watermark's clamp read in 12 bits as 103. The READ
passed the gate unclamped, W became valid at it, below the other sources' held heads, and the
READ was answered before pc0's WRITE of the same word at b+4100. The drain then stopped, because
the block's steps were out of order.

The bound of the plan's argument on heads uses the source's previous request or MARK, and a first
step has none. Behind a held head the other sources' live steps can lie up to 6,141 above F, so a
first step can lie up to 8,188 above it.

Mend (4dbb75b)
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - top_port_in
     - Reports its live step, the step of its newest entry (skid, head, then decode stage).
       Holds its head while the watermark unit asserts place_hold, and keeps ready low behind a
       first step until it is placed, so the source's live step stays that first step.
   * - top_watermark
     - A source is fresh from a core reset, or from a start with an empty port, until its first
       step is placed, and the step does not count in e_j until then. Placement takes two
       cycles. The reference is the lowest numbered counted source that has sent, and the
       first step's distance above F is its position above F (15 bits), plus its live step less
       its effective step, plus the signed 12-bit gap from its live step, less F's change since.
       A step 4,096 or more above F is far: it stays held, it is clamped to F + 2047, B takes
       4094 as its offset, and its distance follows F until it is less. The assertion
       first_above_floor fires if a placed step lies below F.

The first requests or MARKs after a core reset now leave two cycles later than before, and a
source takes its second item three cycles later than before. The read latency of later requests
does not change.

Tests
=====

The case (held steps G) moves from the probe run far_first into the core_reset run, which
sign-off and CI run, and the probe run is removed. A second case (held steps H) builds the same
distance for a source that SRC_MASK enables while running: lrx1 is enabled while lrx0 has sent
nothing, so it starts not valid, and its first READ at b+4200 lies 4,199 above a READ of b+1
that waits in a tile. lrx0's first MARK at b+4000 then makes W valid.

.. list-table::
   :header-rows: 1

   * - RTL
     - TILES
     - core_reset run (seed 7)
   * - before (c4873c1)
     - 8
     - G fails at cycle 6344: "sw2: step 6700 read of source 5 returned before source 0 passed
       it". H alone (G taken out of a copy of the bench) fails at cycle 6387 with the same message
   * - before (c4873c1)
     - 6
     - G fails at cycle 6425, H alone at cycle 6468, with the same message
   * - after
     - 8
     - passes
   * - after
     - 6
     - passes

All twelve sign-off runs pass at both TILES after the change. A further 120 seeded runs at each
TILES (core_reset, random, capacity, link, order and workload, seeds 13 to 32, with G) and the
core_reset run with G and H at seeds 13 to 32 pass. TILES 6 was built from a copy of the bench
and top with the count edited, outside the repository.

Not tested: a start of a source whose port still holds entries (fresh is then not set, and its
next step is bounded by the entries before it), and a far first step while F falls, which the
plan's argument excludes while W is valid.
