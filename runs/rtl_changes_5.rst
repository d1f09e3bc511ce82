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

Function checks
===============

fn-top-5 (``signoff run signoff/dmu_top.toml --only design,bench,coverage,mutants -j 3`` on
93a6275) fails on mutants: lines 99.33%, branches 98.61%, mutants 25 of 30 against a bar of 26,
and control 19 of 20. The survivors of fn-top-4 (6, 17, 24, 29 and 107) survive again. The new
survivor 11 holds far[3] at 0 where B takes a far step's offset as 4094, so pc3's far step counts
in B at its 12-bit reading, which is lower. B then holds F lower while W is not valid, and the
far step is released later. By reasoning nothing else changes: a lower B never makes F fall, and
every step in the block keeps the bound that the plan derives against the lower F. It can only
be seen in time, so the core_reset run gained held steps I: pc0's remote WRITE at e waits for
W_c while pc3 has sent nothing, with MARK(e+2047) held at the floor and MARK(e+4094) in its skid
entry, and pc3's first MARK at e+4200 lies 6,247 above F. With B taking that step at 4094, F
reaches e before the WRITE leaves, and pc0 takes its next MARK 5 cycles after the WRITE reaches
ltx0's far end. The run fails above 5. With the mutant built by hand into a copy of the RTL the
run reads 7 cycles and fails. The bound is the latency that the correct RTL shows, not a figure
of the specification.

The case sent ltx1's first marker at e while the cluster ports' last steps stood 4,100 higher,
and the bench, which counted a lane's first marker from the sources' top step, read it as 6,596
and failed it ("ltx1: step 2500 sent before pc0 passed it"). The bench now counts a lane's first
marker from the least of the cluster requests still in the block and the other lane's last step.
The twelve runs pass at both TILES with both changes, and so do 160 seeded runs at each TILES
(core_reset, random, capacity, link, order, workload, errors and masked, seeds 13 to 32).

Layout
======

The tile's RTL did not change, so tile-route-11 stands. signoff-tile-17 (--record, 93a6275)
passes with 28 checks and is the report that the top's levels check reads.

On top-final-12 the failing setup paths at SS are the link receive inputs into the port
registers. The worst, lrx0_req_data[98] into port[4]'s head, passes four hold buffers, three of
them on the input net ahead of its split to the head and the skid entry. A probe on the final
database and SPEF (hold-probe-1) reads the worst hold path from that input at +110.9 ps at FF,
through 121.4 ps of those three buffers. The repairs after the tree and at global route placed
them against estimated wires (4,677 hold buffers after the tree, 583 at global route), and the
routed wires left them unneeded. The timing ECO (b7a261e) therefore first takes out each hold
buffer on a failing setup path whose worst hold path through it, less the buffer's fast delay,
keeps 30 ps. On top-final-12's database the probe removed 32 of 383 such buffers and TNS went
from -7,355.9 to -5,874.1 ps under the flow's constraints. The stock hold repair then fixed 7
endpoints with 4 buffers (-6,036.9 ps). The worst path there, in the reply crossbar, did not
change.

top-final-13 carries the change. It was built from an empty dmu_top folder with the timing ECO
(``make top-final ... TOP_ECO=1 TOP_THREADS=12``). Synthesis to the detailed route ran with the
flow of 4dbb75b and the ECO with that of b7a261e, whose eco.tcl changed before the stage started.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-final-12 (357c3ca, no ECO)
     - top-final-13 (4dbb75b)
   * - global route's repair, setup WNS / TNS
     - -156.4 ps / -2.69 ns
     - -189.3 ps / -1.84 ns (lrx0_rsp_ready)
   * - global route's repair, hold WNS
     - -56.4 ps
     - -18.0 ps
   * - detailed route
     - 0 markers, 9 passes, 1 h 44 min
     - 0 markers, 8 passes, 2 h 20 min
   * - extracted wires, flow constraints
     - \-
     - -164.6 ps, TNS -19.2 ns, hold +7.9 ps
   * - after the ECO's repair
     - \-
     - -84.3 ps on 11 endpoints (lrx0_req_ready), hold -41.8 ps on 13 trace inputs
   * - sign-off at SS
     - -117.7 ps, 289 endpoints (signoff-top-15)
     - not run

In the ECO the trim took out 63 of the 2,332 hold buffers on failing setup paths. The stock hold
repair then added 83 buffers, and the delay cells left 13 trace inputs (trace_pipe.first[128] to
[198]) at up to -41.8 ps, because the cells would take more than their setup slack of 16.5 to
23.0 ps. The ECO's rerouted database, the final GDS and a picture of top-final-13 are not yet
recorded, and no sign-off run has read it. Its sign-off with --record, which
the top's levels check needs beside signoff-tile-18, is the next step. The worst setup endpoint
after the repair, the output lrx0_req_ready, was read from the log only.

