=======================================
First READ latency after a first step
=======================================

The first-step placement of 4dbb75b held every first request or MARK after a core reset or a
start in its port for two cycles before it could count in W or leave. A first READ paid those two
cycles on top of the unloaded path, so it returned at the 13th core_clk edge with eight tiles and
the 14th with six, against the specification's 12. The change is in the top's watermark unit and
input ports. The tile is unchanged.

Cause
=====

The latency run now measures two inputs from the specification's latency rule. After the core
reset pc1, pc2, pc3, lrx0 and lrx1 send MARK(10), and 80 cycles later pc0's first request is a
READ of step 10 to tile 3. Later, SRC_MASK clears pc3's bit, the others move 10 steps on, the
bit is set again, the bench reads pc3's start value from STATUS and LINK_STEP, and pc3's first
request is a READ at that value. Both READs read 13 cycles with the RTL of 8dae64e, against 11
for a later READ:

.. code-block:: text

   FIGURE first_read_latency_cycles 13
   FAIL cycle 1082: pc0's first read after the core reset took 13 cycles, a later read 11
   FAIL cycle 1082: pc3's first read after its start took 13 cycles, a later read 11

In both inputs the other sources' live steps lie at or near the floor, so the first step cannot
lie far above it, but the unit placed it all the same.

Mend
====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - top_watermark (e546199, f1f1d63, fc20a63)
     - Each cycle registers whether a source that has sent has its live step less than 2,048
       above F, from its position above F plus its live step less its effective step, whether
       such a source took nothing in that cycle, whether no source has sent, and whether F fell.
       A first step is near when a source that has sent was that close in the previous cycle and
       F has not fallen, leaving out, in the cycle in which the port took the first step, a
       source whose live step moved at the same edge. A near step counts in e_j at once and its
       port does not hold it. Other first steps are placed as before. The assertion first_near
       checks, one cycle on, that the placement's exact distance of every near step lies in
       [0, 4095].
   * - top_port_in (e546199)
     - Reports when it takes a request or MARK.
   * - top_port_in, six tiles (c0876ed)
     - A first request that is not yet near or placed moves into the decode stage as its 12 bits
       read, unless it is already far, and the stage's exits wait until it is near or placed and,
       for such a request, until it lies less than 2,048 above F. Eight tiles are unchanged.

In e546199 the unit formed the sets in the same cycle from every source's state. At the top's
placement that put the near logic, fed by every port's decode stage, ahead of the e_j select
and the W compare, and port[3]'s decoded_valid into watermark.least_q[0] read -267.2 ps. The
sets are registered since f1f1d63. The next placement read -170.6 ps from floor_valid through
the near gate into least_q[5], so fc20a63 registers with the sets that F will be valid and not
falling in the cycle they serve, and near is a mux and an OR of flops. The placement of the top
of fc20a63 then read its worst register path, -198.2 ps, from port[0]'s port register through
the 12-bit floor compare into its clock gate's enable, a path that the near logic does not
touch.

The first version computed the live step's distance with the 12-bit difference widened before
the subtraction, so a live step below the effective step in 12 bits (held steps I, e+4094 behind
a head at e) read 2,045 above F in place of 6,141. The core_reset run failed on first_near at
cycle 8,433, and the difference is now taken in 12 bits first, as the placement takes it.

Tests
=====

The latency run gained three inputs and a ready window, all in a run that sign-off executes:

* pc0's first READ after the core reset, and each source's first READ after SRC_MASK has
  started it alone, each of which must take no longer than a later READ of its kind, local or
  from a link (FIGURE first_read_latency_cycles)
* pc1's first READ after its start in the same cycle as a MARK from each of the other five
  sources, which must take at most 12 cycles (FIGURE first_read_busy_latency_cycles)
* after the core reset, pc2 and pc3 send their first MARKs at edge e and lrx0 at e + 2. lrx0's
  ready must be back by e + 11 (FIGURE first_item_ready_edges), and pc2's at e + 2

.. list-table::
   :header-rows: 1

   * - RTL
     - TILES
     - first READ
     - beside five MARKs
     - lrx0 ready back
   * - 8dae64e
     - 8
     - 13, fails
     - not run
     - e + 14, fails, and pc2's at e + 4
   * - e546199
     - 6
     - 12
     - 13, fails
     - e + 11
   * - c0876ed, fc20a63
     - 8
     - 11
     - 12
     - e + 11
   * - c0876ed, fc20a63
     - 6
     - 12
     - 12
     - e + 11

The 8dae64e row comes from the bench of e546199 before its ready limit was written, and the
e546199 row from the bench of c0876ed, each run by scripts/bench_tiles.py with the RTL patched
back by a reversed diff that is not kept. The eight-tile logic of e546199 and c0876ed is the
same. All twelve runs of design.json pass at both TILES on c0876ed, f1f1d63 and fc20a63, as do 180 seeded runs at each
TILES (core_reset, random, order, link, workload, capacity, masked, errors and latency, seeds 13
to 32), in which first_near never fired.

The CI run on f60ece2 failed on mutants, 25 of 30 against a bar of 26. The new survivor 11 held
anchored_still at 0 in pc1's near gate, so a first step of pc1 that no moved source bounds waits
a cycle. At that commit only pc0's and pc3's first READs were timed, and pc1's READ was the one
beside five MARKs, where that set is empty anyway. The run now starts each source in turn
(b06fd26). The same fault built by hand into a copy of the RTL, on pc1 and on lrx0, fails it:

.. code-block:: text

   FAIL cycle 2286: a cluster port's first read after its start took 12 cycles, a later read 11
   FAIL cycle 2286: a link port's first read after its start took 11 cycles, a later one 10

Not tested: a first READ while no source that has sent lies within 2,047 of the floor, which
takes the two cycles of placement as before, and the window after a core reset with a first
item at e + 1.

Layout
======

The tile's RTL did not change. The build cache was empty, so tile-route-12 was built again with
the committed flow and repeats tile-route-11's figures (22,773 cells, setup +13.8 ps, hold
+7.9 ps). signoff-tile-20 (--record, b00c686) passes with 28 checks.

The top of e546199 and of f1f1d63 was placed and stopped, because the near logic lay on the W
compare (see Mend). top-final-14 carries fc20a63. It was built from an empty dmu_top folder with
``make top-final top-abstract ... TOP_ECO=1 TOP_THREADS=14`` up to the detailed route, and then
finished with ``TOP_ECO=0``. The timing ECO and its whole reroute, 1 h 48 min on top-final-11,
have not been run on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-final-12 (357c3ca, no ECO)
     - top-final-14 (fc20a63, no ECO)
   * - placement, worst register path
     - \-
     - -198.2 ps, port[0]'s port register into its clock-gate enable
   * - global route's repair, setup WNS / TNS
     - -156.4 ps / -2.69 ns
     - -203.5 ps / -3.79 ns (floor_step[0] into port[0]'s clock-gate enable)
   * - global route's repair, hold WNS
     - -56.4 ps
     - +3.2 ps
   * - detailed route
     - 0 markers, 9 passes, 1 h 44 min
     - 0 markers, 7 passes (37,343, 6,416, 4,750, 92, 23, 23, 0), 1 h 57 min, 36.0 GB
   * - final report, flow constraints
     - \-
     - -223.9 ps, TNS -7.10 ns
   * - sign-off at SS
     - -117.7 ps, 289 endpoints (signoff-top-15)
     - -223.9 ps, 542 endpoints, TNS 10.59 ns (signoff-top-17)
   * - output setup
     - -66.0 ps
     - -96.3 ps (lrx0_rsp_ready)
   * - slew pins at SS
     - 315
     - 228
   * - port-register skew / clock slew
     - 48.7 ps / 75.0 ps
     - 122.9 ps / 152.2 ps
   * - top's own cells, SLVT share
     - 54,250, 11.0%
     - 61,780, 15.5%

The six worst endpoints are the port registers' clock-gate enables. Each depends on the head's
12-bit floor compare, a ripple subtraction from watermark.floor_step, then on the lane select
and head_leave. That logic is as it was in 4dbb75b for eight tiles, so the miss comes from this
placement and its repair, not from the near gate, which feeds place_hold from flops. The link
receive inputs, top-final-12's worst class, now miss by at most 8.8 ps, and 382 trace inputs
by at most 34.3 ps. The port skew and clock slew are port[3]'s skid register, whose clock
arrives at 0.854 ns against a mean of 0.731 ns. That branch of the tree has not been read.

Not run on top-final-14: the timing ECO, the four-state check of the top's netlist and the
whole-die DRC.
