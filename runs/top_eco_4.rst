==========================================
Tile abstract and the rebuilt top's ECO
==========================================

signoff-top-12 on top-final-10 left two LVS shorts (net25971 to net25980, net26605 to
net26623) and two M5.S.2 markers at (258.44, 100.89) um, from a route that had ended with 0
markers. This record gives their cause, the corrected tile abstract, and the timing ECO of the
top with it.

Cause of the shorts
===================

All four sit at tile pins. net25971 is lane_data[465] of tile 1 and net25980 its neighbour
lane_data[466]; net26605 and net26623 are lane_data[106] and [108] of tile 2. The pins lie on
M5 at the tile's south edge, 0 to 0.6 um high. The tile's abstract left the column of each M5
supply strap open over the tile's whole height, but the straps start 1.057 um above the edge.
The tile's router used the empty end of the column: lane_data[465]'s wire runs on M5 at
x = 105.084 um (tile coordinates) from 0.108 to 0.684 um, inside the strap column at 104.97 to
105.09 um. The top's router saw that column as free and ran lane_data[466]'s wire on M5 at the
same x up to 0.216 um into the tile. The M5.S.2 pair at x = 258.44 um is the same column at a
tile of the south row.

The abstract check written for it (scripts/abstract_cover.py, doc/checks.rst) reads the tile's
GDS and fails the old abstract:

::

  FAIL M5: 33 pieces of dmu_tile metal lie outside the abstract's obstructions and pins,
  0.2854 um2; first at (4.272, 0.037) to (4.288, 0.563), (23.040, 0.037) to (23.056, 0.563), ...

The strap column ends account for 22 pieces. The other 11 are tile wires of other nets in the
40 nm gaps left beside the pins (lane_data[2]'s wire at x = 4.272 to 4.296 um beside
lane_data[1]'s pin).

The corrected abstract
======================

flow/common/tile_lef.tcl now cuts the tile at the bottom and top edge of every pin and strap
and opens M5 in each slice only in the columns of the shapes that cover it, and it blocks each
M5 shape of a signal net that reaches into an open column, apart from its overlap with the
net's own pin. The same check passes on the new abstract (5,241 merged M5 shapes under
obstructions or pins). The tile's timing views, which tile-abstract writes beside the LEF, came
out byte-identical, so the tile's sign-off (signoff-tile-14, SIGNOFF PASS, 29 checks) and the
top's clock tree stand.

Taking it into the routed top
=============================

The top reads the tile abstract at synthesis, so a new abstract would lay the top out again
from synthesis (about 5 hours with the ECO). The timing ECO routes every net again anyway, so
the abstract enters there:

* flow/dmu_top/tile_obs.tcl adds the new abstract's obstructions to the tile master of the
  routed database before the ECO (932 held, 1,068 added). It stops the run if any obstruction of
  the database is not covered by the new abstract, and it did so when it was given the old
  abstract after the new one (217 not covered).
* odb does not remove a master's obstructions (dbBox_destroy left all 932 in place), and
  sign-off compares the master with the LEF. A probe on top-final-10 with the added obstructions
  failed macros with "lef/dmu_tile: 1 differences from the LEF that the layout was made with: the
  obstructions on M5" (probe-macros-new), as did top-final-10 itself against the new LEF
  (probe-macros-old).
* The new stage top-master (flow/dmu_top/tile_master.tcl) writes the routed top as DEF and reads
  it back with the kit's LEFs and the new abstract, and checks the instance, net and pin counts.
  A probe of that on top-final-10 (probe-rt) passed sign-off's placement, macros and grid checks.
  Its routing check found the old route's conflicts with the new abstract, 1,193 M5 shorts, 35
  M5 spacing and 1 end-of-line markers at the tiles, which the ECO's whole reroute must avoid.

This build's synthesis, placement, tree and route therefore ran against the old abstract, and
only the ECO's route and the final stage against the new one. The top's own copy of the
abstract (build/dmu_top/tile_views/dmu_tile.lef, which synthesis read) was kept as it was: its
files' dates were set after the changed tile_lef.tcl, so that make did not write it again, and
the stamps of synthesis to route stayed valid
(``make top-final ... TOP_TILE_ROUTE_LEF=build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile.lef``,
with the tile views of tile-route-11). A clean build reads the new abstract from synthesis on.

The first ECO run
=================

The first start of the ECO (top-eco-16) was killed by the kernel's out-of-memory handler at
10% of its first routing pass (20.7 GB resident), while sign-off probes and the tile's sign-off
ran beside it. The stage's recipe chains its flow steps with ``&&``, and the stamp line after
it ran although the chain had failed, so make stamped the ECO and finished the route stage's
database. top_stage now exits on the chain's status (798b5ef), and the ECO was started
again with nothing else on the machine.

The ECO and its sign-off
========================

top-eco-17 repaired on the extracted wires of top-route-9 and routed the whole top again with
the new obstructions; top-master then read it back with the new abstract (counts equal) and the
final stage made top-final-11.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off at SS unless named)
     - top-final-10, no ECO (signoff-top-12)
     - top-final-11, ECO (signoff-top-13)
   * - LVS shorts
     - 2
     - 0
   * - M5.S.2 markers (360 windows)
     - 2
     - 0
   * - setup
     - -55.3 ps, 336 endpoints, 3.13 ns
     - -62.7 ps, 140 endpoints, 4.05 ns
   * - output setup
     - -53.4 ps, 4 endpoints
     - -21.2 ps, 3 endpoints
   * - hold
     - +6.3 ps (SS), +7.2 ps (FF)
     - -1.9 ps (SS, 1), -18.2 ps (FF, 9)
   * - slew pins over 0.32 ns
     - 259
     - 342
   * - port-register skew
     - 39.8 ps
     - 134.8 ps (4 registers)
   * - clock slew at TT
     - 171.5 ps, 14 pins
     - 176.4 ps, 10 pins
   * - levels
     - fail (tile report older than cee13d6)
     - pass (signoff-tile-14)

The shorts and spacing markers are gone, and so is the tile abstract's fault. The timing is
mixed, as on the earlier tops: the repair read -88.6 ps on the flow's constraints before the
reroute and the final report -107.2 ps after it, because the whole reroute replaces the wires
that the repair timed. The worst setup class is now the path from the configuration registers
and the port heads into each port's head clock gate, whose enable is checked against the gate's
early clock (regs.stripe_above[1] into port[2].port_in.head_gate, 11 cells, -62.7 ps).

The new misses at link merge 1 come from the ECO's clock step. Its leaf buffer clkbuf_3_0_0
drives seven output registers spread over 65 by 40 um. The step moved it 50 um toward the four
nearest ones (clock eco: "moved from (324.8, 144.7) to (280.0, 106.6)"), so the others came late
(out_data[0] 134.8 ps after the mean), their scan paths to the early ones failed hold at FF, and
the far pins kept their slew (176.4 ps). A buffer of their own at the far registers, not a
move, would serve them; that is the next change to flow/dmu_top/clock_eco.tcl.

The own checks on top-final-11: scan-shift-top-full passes on all 36 chains (154 s),
count-cells reads 52,797 cells, 11.2% SLVT and 0 unapproved, routed-checks passes the channels
(11.016 um) and the outline (2.027:1) and fails the tile's utilization (55.60%, unchanged), and
xcheck-top-netlist fails with 491 unknown samples of swN_valid, which trace to pick.candidate[4]
in the tiles, the register whose unknown value the tile's proof settles at its own level
(doc/checks.rst). abstract-cover passes on tile-route-11.

With the stale LVS and M5.S.2 rows removed from the pending list and a row added for the port
skew, signoff-top-14 reads SIGNOFF OPEN with 27 checks passed (drc, lvs and record among them)
and slack, clocks and electrical open. flat-timing-10 on top-final-11 fails: setup -71.9 ps at
slow/func, hold -18.2 ps at fast/func (link merge 1 again), and register pairs up to 71.7 ps
apart between the request lanes and six tiles.

Not run on top-final-11: the second ECO stage, the whole-die DRC and the hand-off views. This
build's top was placed against the old abstract; a clean build has not been run with the new one.
