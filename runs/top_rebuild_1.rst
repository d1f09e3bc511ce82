=======================================
Top rebuilt against the signed-off tile
=======================================

The routed top of top-final-1 holds the tile of signoff-tile-3 and predates the RTL changes of
rtl-changes-1, the redrawn grid and the placement and clock-tree changes since. The top was built
again from synthesis in an empty build folder against the views of tile-route-7, with
`make top-place TOP_THREADS=7` (on the tile's clock-tree views, which give the same LEF), then
`make top-grt TOP_THREADS=8` with the routed tile's Liberty, clock and database
(TOP_TILE_LIB, TOP_TILE_FAST_LIB, TOP_TILE_ODB as `make signoff` passes them).

Placement
=========

top-place-7's reading stands: the top's logic gathers at the middle of the spine around the
port pins. The place report of the first placement found 17 registers of merge[1]'s link merge
in the channel between tiles 2 and 3 (x = 440.9 um), where the channel blockage is soft and the
legalizer put them beside the north pins they drive. These are the registers whose clocks broke
the slew limit in signoff-top-1. The placement hook now moves any register in a channel into the
spine beside it and legalizes again, starting four rows deeper each round, because the legalizer
first stacked five of them back in one column at the channel's mouth:

    dmu_top: round 1, 17 registers moved from the channels into the spine
    dmu_top: round 2, 2 registers moved from the channels into the spine
    dmu_top: round 3, 2 registers moved from the channels into the spine
    dmu_top: round 4, 0 registers moved from the channels into the spine

top-place-8 then reads 0 cells over a tile, 0 registers in a channel (910 cells in the channels,
the port buffers of the pins above the tiles), worst setup slack -10.0 ps at placement and a
design area of 111,980 um2 (67%). The placement picture (doc/figures/dmu_top_place.png) is of
this run.

Clock tree
==========

top-cts-3 built the tile H-tree with its repeaters every 90 um and balanced it against the top's
registers with four delay buffers:

    tile clock: top registers 727.5 ps, tile registers 838.9 ps (267.7 inside the tile)
    tile clock: 4 delay buffers, top registers 841.2 ps, tile registers 834.6 ps

The registers of both levels therefore meet at 835 to 841 ps at SS, 92% of the period. The
hook's repair left setup at -64.7 ps on three clock-gate enables and hold at -34.9 ps on
trace_pipe.first[2] for the global-route stage. No cell off the approved list was left.

Global route
============

top-grt-5 routed with no overflow (M2 38.2%, M4 34.1%, the rest under 28%), in 57 minutes, most
of them in the stage's first repair_design (2,018 s, 3,869 buffers). Slack after its repairs:

.. list-table::
   :header-rows: 1

   * - Item
     - top-grt-5
   * - setup at SS
     - -99.3 ps, 59 endpoints, TNS -1.75 ns
   * - hold
     - -25.5 ps
   * - slew and capacitance misses after the closing repair
     - 24 (tile lane inputs up to 188.7 ps against their 150 ps limit, repeaters up to 365 ps)
   * - cells swapped back to an approved flavour
     - 0
   * - design area
     - 113,248 um2 (68%)

Two causes were read from it.

Repeaters moved far off the tiles. The stage moves every cell that a repair put over a tile to
the tile edge that adds the least wire. It moved 334 of its 377 such cells 20 um or more
(47.3 um on average), 74 of them sideways into a channel (wire37226 from (540.16, 191.29) to
(448.84, 191.29), 0.13 um inside tile 3), which left the slew misses above. The wire estimate took each other pin of a net at its
instance's centre, and a tile's centre lies 50 um from its pins; and along a repeater's own wire
every point ties on wire length, so the first edge in the list won. The estimate now uses the
pins themselves and adds the move's own length (commit 4f4bfba). On top-grt-5's database the same
cells then stay beside their wire (wire37226 to (540.16, 190.43), wire32522 from 5.3 um inside
tile 7 to the spine edge above it).

Clock gates clocked early. The worst setup paths end on the enable of a clock gate whose enable
comes from a link input (lrx0_rsp_valid to rsp_xbar.link[0].in_gate):

    input external delay                  450.0   (after rsp_xbar.link[0].buffer.head_word[8]/CLK at 819.7)
    lrx0_rsp_valid -> input327 -> _27587_ -> place22073 -> rebuffer29513 -> _27588_
    rsp_xbar.link[0].in_gate.gate/ENA    1480.8   arrival
    rsp_xbar.link[0].in_gate.gate/CLK    1491.5   (582.5 ps into the cycle), setup 68.8, uncertainty 27.0
    slack                                 -85.1   (placement parasitics; -99.3 in the stage)

The gate is clocked at 582.5 ps and its 85 registers at 688 ps, against 820 ps at the register
that the input's budget refers to. The tree builder balances the registers behind each gate
among themselves but not against the rest of the tree. flow/dmu_top/gate_balance.tcl now gives
each gate whose registers come early a chain of delay buffers on its clock input, one for each
25 ps, after the tile clock is balanced. A trial on top-cts-3's database, at 22 ps a buffer,
delayed 40 of the 81 gates and left each within 25 ps of the mean; a buffer there took 20 to
27 ps, hence the 25 ps.

A detailed route of top-grt-5 (13 threads) was started to read the router's first pass: 28,655
markers after pass 0, in 31 minutes at up to 20 GB. It was stopped there, since its database
carried the far-moved repeaters.

Both fixes in the flow
======================

top-grt-6 is top-grt-5 with the new move score, from the same clock tree. top-cts-4 and top-grt-7
add the gate balance.

    gate balance: rsp_xbar.link\[0\].in_gate.gate, 85 registers 26.8 ps early, 1 buffers, now -6.8 ps
    gate balance: merge\[0\].link_merge.out_gate.gate, 112 registers 43.0 ps early, 2 buffers, now -9.5 ps
    gate balance: 27 of 81 gates delayed, top registers 848.1 ps

.. list-table::
   :header-rows: 1

   * - Item
     - top-grt-5
     - top-grt-6
     - top-grt-7
   * - cells moved off a tile, of them 20 um or more
     - 377, 334 (74 sideways)
     - 356, 257 (47 sideways)
     - 381, 250 (45 sideways)
   * - mean move
     - 47.3 um
     - 32.7 um
     - 30.2 um
   * - slew and capacitance misses
     - 24
     - 0
     - 0
   * - setup after the stage (SS)
     - -99.3 ps, TNS -1.75 ns
     - -150.9 ps, TNS -2.70 ns
     - -94.5 ps, TNS -2.19 ns
   * - hold after the stage
     - -25.5 ps
     - -25.5 ps
     - -31.5 ps
   * - overflow
     - 0
     - 0
     - 0

The move score cleared the slew misses, but top-grt-6 lost setup: its worst path runs from
lrx0_req_data[17] through two hold buffers to port[4].port_in.skid[17], a port register behind
port[4]'s skid gate clocked at 697.4 ps against 819.7 ps at the budget's reference, so the input
had 122 ps less than its budget. That is the gate imbalance again, which top-grt-7 reduces. Against
top-grt-6, which moves cells the same way, the gate balance gained 56 ps of setup (-150.9 to
-94.5 ps) and cut the endpoints left failing by the stage's setup repair from 67 to 20. What is left on rsp_xbar.link[0].in_gate is the path from the lrx0_rsp_valid pin,
across the tile row, to a gate that must see its enable before its registers' clock: 909 ps less
the 450 ps input budget, the gate's own branch (about 100 ps), its setup (68.8 ps) and the
uncertainty (27 ps) leave about 260 ps for the pin, the wire and two gates. Hold on the trace
inputs (trace_pipe.first) is left at -25 to -32 ps by the stage's repair, whose hold pass stays
at the same endpoint for hundreds of iterations. Read on top-grt-7's database with placement
parasitics, the trace stages' first registers at the spine's ends are clocked late against the
reference of the trace inputs' budget, 941.1 ps against 738.5 ps at SS and 652.0 ps against
486.3 ps at FF, so an input with no external delay needs about 100 ps of hold delay at FF
(trace_in[31], -98.1 ps before the stage's hold buffers count, with one HB4 already in it). The
trunk reaches the spine's ends last, and the gate balance cannot make a branch earlier.

Detailed route
==============

top-route-4 routed top-grt-7 on 12 threads, with the pass count bounded at six on the command line
(TOP_ROUTE_PASSES=5) so that the run would end inside the session:

.. list-table::
   :header-rows: 1

   * - Pass
     - top-route-4 (top-grt-7)
     - top-route-4a (top-grt-5)
     - top-route-3 (top-grt-3b, earlier placement)
   * - 0
     - 28,510
     - 28,655
     - 30,794
   * - 1
     - 5,560
     - stopped
     - 7,710 (stopped)
   * - 2
     - 4,461
     -
     -
   * - 3
     - 293
     -
     -
   * - 4
     - 38
     -
     -
   * - 5
     - 5
     -
     -

The run took 1 h 56 min at a peak of 31.4 GB. The five markers left lie in the hub (x = 249.8 to
354.7 um): two metal spacing (M3, M5), one end-of-line keep-out (M3), one short (M4) and one cut
spacing (V4). The hub that left 7,710 markers after two passes in top-route-3 now routes down to
five in six, with no change to the floorplan. The remaining markers need more passes or the ECO
stage's reroute; the committed flow runs the router to its own end.

Final stage and sign-off
========================

top-final-2 (`make top-final`) filled, extracted and wrote the GDS with the tile of tile-route-7.
The flow's final report on the extracted parasitics reads setup -83.5 ps (TNS -8.6 ns) and 226
pins over the slew limit, the worst on the lrx0 reply inputs (input750/A, 434.5 ps): their routed
wires cross a tile row, and no repair runs on the routed database unless the ECO stage is asked
for.

signoff-top-2 ran the sign-off command on it with every check but drc (`--only`, -j 10), and drc in
a run of its own. At the stop these checks had ended:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-top-2 (top-final-2)
     - signoff-top-1 (top-final-1)
   * - lock, size, placement, structure, crossings, design, equiv, bench, grid, coverage, parasitics, corners, macros, power, rtl, mutants
     - pass
     - pass (structure after its allow list, signoff-top-1b)
   * - gatesim
     - every run passes; the check fails only on the pending row that nothing fails under (removed)
     - 0 of 24 (the tile assertion in cycle 0)
   * - slack
     - setup -77.7 ps at SS (331 endpoints, lrx0_rsp_valid to rsp_xbar.link[0].in_gate), hold -11.4 ps at SS, -10.4 ps at FF (49 endpoints, trace and link reply inputs)
     - setup -297.8 ps (837 endpoints), hold -27.7 ps
   * - electrical
     - 226 slew pins at SS, worst 0.435 ns
     - 176, worst 0.449 ns
   * - lvs
     - 1 short (VSS to _07011_, at a router marker)
     - 577 shorts
   * - ir
     - VDD 0.86% (6.0 mV); VSS not judged, a feed point of the committed bump list lay off every VSS wire
     - 2.547% VDD, 3.011% VSS
   * - clocks
     - port-register skew 54.5 ps at SS (207 of 2,978 over), clock slew 115.1 ps at TT on 28 pins of merge[1]'s registers
     - 68.5 ps (540 over), 204.1 ps on 70 registers in a channel

The bump list in signoff/dmu_top.power.toml had been written for the die of top-final-1 (294.84 um
tall) and was not made again when the die became 292.14 um tall, so the pads of the top row lay
off the M9 straps. `make top-power-sources` wrote it again from the current floorplan (the pads'
first rows move from y = 9.920 and 34.920 um to 8.570 and 33.570 um).

