==================================================================
Held steps, link words, reset edge, cell list and VT margin
==================================================================

Three design faults and two flow faults were mended together, and both levels were laid out
again from synthesis on a new machine with an empty build folder. The design review lists the
cases as F4 to F8, and the plan's change list gives each RTL change with its reason.

The changes
===========

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Review
     - Change
     - Commits
   * - F6
     - Each tile reports the least step of its queue heads (held_step, held_valid). The
       watermark unit keeps the step floor F over those, W five cycles late and the merges'
       last_sent; a port's head leaves only while it lies less than 2,048 steps above F, and
       the effective steps are clamped to F + 2047 before W and W_c are taken.
     - 814bc27, 2d5e02d, f94fcfc
   * - F4
     - top_link_credit holds its ok low while the next value of ltxN_up is 0, so neither a
       merge nor a link reply lane sends at the edge where ltxN_up falls or the one after.
     - e80a55b, c96638a
   * - F5
     - The seventeen ready, valid and up outputs of the core ports are ANDed with the
       synchronized core reset.
     - e80a55b, c96638a
   * - F7
     - scripts/cell_list.py also removes the weakest drive of every Liberty function (by truth
       table), which removes HB1xp67 to HB4xp67 in all three flavours (334 to 322 approved
       cells). The hold buffer is BUFx4_ASAP7_75t_R, the delay cells BUFx4 and BUFx3 in SLVT,
       the tile's port buffers BUFx3_ASAP7_75t_L.
     - a78e5c7, a76a06d
   * - F8
     - flow/common/vt_swap.tcl searches its setup paths with the margin in ps.
     - f1d9651

The specification's text on resets and the gaps that it left were written in the same round
(7b470bc, 30ccc11, 5b580a5). The range of the first register access after a core reset (39 to
49 core_clk) comes from a simulation of the register path over random phases of the two clocks
in a scratch bench that is not part of the repository; the testbench's own figures (43 in regs,
44 in core_reset) stand beside it in the table.

Tests
=====

Each new test failed on the RTL before its change and passes after it:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run (case)
     - Before the change
     - After
   * - capacity (held steps A)
     - ``held steps A: pc0 kept ready high while the tile still held step s+1``, then ``no
       progress, 6 reads outstanding``
     - BENCH PASS, pc0's ready low for 54 of 120 watched cycles
   * - capacity (held steps B, run alone on a copy of the bench)
     - ``held steps B: no progress, 3 reads outstanding``
     - BENCH PASS
   * - link (disable_under_traffic)
     - ``FAIL cycle 5158: ltx0: request ... while the link is down``
     - BENCH PASS
   * - core_reset (idle ports, reset 300 ps after an edge)
     - ``FAIL cycle 439: first core_clk edge of a core reset: source 3 ready``
     - BENCH PASS
   * - check-cells-bad
     - HB1xp67_ASAP7_75t_R accepted by the old list
     - reported as removed by the function rule
   * - vt-margin-case
     - 0 swaps, setup +5.0 ps on a 10 ps margin
     - one swap, setup +10.2 ps

The old test_mode check of core_reset sampled the outputs 50 ps after the edge, when the flops
had cleared, so it could not see F5; every core reset of every run is now checked at its first
edge. DW = 1 makes the assertion held_in_window fire in random (seed 11).

Function checks on 15ee73b (``signoff run ... --only lock,design,bench,coverage,mutants -j 3``,
beside the top's placement):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - dmu_top (15ee73b)
     - 99.3%
     - 98.4%
     - 28 of 30
     - 19 of 20
   * - dmu_top (2c40315)
     - 99.3%
     - 98.5%
     - 26 of 30
     - 19 of 20
   * - dmu_tile
     - 100%
     - 100%
     - 30 of 30
     - 19 of 20

The top's survivors there were 24 (a tile clock gate's clock at a reset stage), 29 (a difference
bit of tile 2's held-step compare, which the equivalence proof did not settle; it appears to
change only which of two equal steps is taken) and 108 (a reset of the reply crossbar's tile
credit).

The port gates' own synchronizer (cee13d6) moved the draw. CI on 34fbf04 then failed its
mutants check with 25 of 30, the new survivors being 6 (port_reset's test_mode bypass stuck at
0), 14 (the step floor counting the link transmit ports' last steps whatever SRC_MASK holds) and
17 (tiles_up's reset value). Survivor 14 is a real gap: no test ran link receive traffic far past
a last step with every cluster port disabled. The capacity run now ends with that case (stale
link steps: SRC_MASK 0x30, lrx0 and lrx1 move 2,500 steps on with MARKs, then a write and a read
in tile 3), which fails on a copy of the RTL with the mutant applied by hand (``FAIL cycle 6499:
stale link steps: no progress``). On 2c40315 the top's function checks (fn-top-2, -j 3) pass
with mutants 26 of 30 and control 19 of 20; the survivors are 6, 17, 24, 29 and 107. Survivor 6
changes the port gates only after a core reset in test mode, where the registers have just been
reset and no output can be high, and 17 only the first cycles after a reset, when CTRL.enable is
0; neither has a test.
The tile's survivor is 96 (a queue's keep_read condition).

The tile (tile-route-11, signoff-tile-11, signoff-tile-12)
==========================================================

``make tile-final tile-abstract THREADS=8`` at 814bc27 with the cell list of a78e5c7 took
47 min 36 s. The clock tree stage's hold repair inserted 1,950 BUFx4_ASAP7_75t_R at 1,328
endpoints. The detailed route converged in seven passes (11,663, 1,450, 946, 7, 1, 1, 0
markers). The threshold-voltage stage, now searching within its 10 ps, read setup -5.3 ps
before and +16.6 ps after two swaps::

    vt_swap setup: place3002 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
    vt_swap setup: _17750_ NOR5xp2_ASAP7_75t_R -> NOR5xp2_ASAP7_75t_L
    vt_swap after: setup 16.6 ps, hold 5.4 ps

signoff-tile-11 (``-j 6``, 8 min) read SIGNOFF FAIL with 28 passed and only record failed,
on figures that the change moves:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-10 (recorded)
     - tile-route-11
   * - setup at SS
     - +31.5 ps
     - +13.8 ps
   * - hold at FF
     - +8.3 ps
     - +7.9 ps
   * - cells after synthesis
     - 17,427
     - 18,999
   * - cell area
     - 3,869.1 um2
     - 4,186.9 um2
   * - utilization (routed)
     - 53.09%
     - 55.60%
   * - wire length
     - 2.2774e5 um
     - 2.5002e5 um
   * - power
     - 28.968 mW
     - 29.753 mW

count-cells on its final netlist reads 22,773 cells (RVT 10,800, LVT 9,743, SLVT 2,230 = 9.8%),
0 unapproved against the corrected list (tile-route-10: 20,130).

signoff-tile-12 (``signoff run signoff/dmu_tile.toml -j 4 --record``, started at 15ee73b; the
top's watermark unit, which the tile's bench reads, was rewritten during the run into the
equivalent form of 6c65e0f) reads::

    SIGNOFF PASS dmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the figures above to runs/signoff.csv (mutants 30 of 30, control 19 of 20; port
register skew 22.9 ps; IR drop 0.302%).

The top's first global route (top-grt-14, stopped)
==================================================

The top was synthesized at 15ee73b and placed against the tile's clock-tree views (9 min 36 s on
6 threads), then taken through the clock tree and global route against tile-route-11's views on
14 threads. The global route had no overflow, but its report read::

    worst slack max -180.4
    tns max -2318.1
    worst slack min -8.8

against -33.9 ps and -0.06 ns at top-grt-13. A probe of its database (83 endpoints below 0 ps
on placement estimates) found the cause in the new port gates: every one of the 18 gated ready,
valid and up outputs failed, from core_reset.second (-79.5 to -191.1 ps) and from core_rst_n
through the synchronizer's asynchronous set (-9.8 to -107.1 ps). The core reset reaches the
die edge through the tree that also carries it to every register with a synchronous reset and
to the tile reset stages (fanouts of 15 and 16 at its last buffers). The other failing
endpoints were the known link receive inputs (-43.2 ps worst) and six reply crossbar paths.

The detailed route was stopped in its first pass. The gates now take a copy of the synchronizer
of their own, port_reset, which drives only them (cee13d6), and the top was built again from
synthesis with ``make top-final TOP_ECO=0 TOP_THREADS=14`` and the tile's final views. The
timing ECO is left out of this build, because its whole reroute would not end within the
session.

The four-state check (``make xcheck``, Icarus Verilog) could not read the first form of the
step floor, which indexed two-dimensional packed arrays with loop variables. 6c65e0f writes the
same logic with one variable index per select; a Yosys equivalence run of the unit before and
after (equiv_make, equiv_simple and equiv_induct over 5 cycles) proved all 1,339 compare cells,
and the same run refused a copy that clamps to F + 2046 (12 unproven).

Own checks on tile-route-11: scan-shift-tile passes (4 chains of 1,740 flops, 57 s). The
four-state check of the final netlist (xcheck-tile-netlist) fails with 293 unknown control
outputs after reset::

    XCHECK FAIL 20.020 ns, after reset: lane_credit = 0x0000
    XCHECK FAIL 20.020 ns, after reset: held_valid = x
    XCHECK FAIL 293 unknown control outputs

A VCD of the netlist at 18 ns, traced backward from the unknown nets, leads to
source[4].queue.filled[0] and from there to pick.candidate[4], a register with a reset whose
next state after the release reads the unreset step registers of queue 4
(source[4].queue.second_step[8]) through a MAJIxp5 and AOI21 structure. In the RTL the queue's
empty flag masks those steps; in this synthesized structure it no longer masks an unknown value.
Sign-off's gatesim, which starts from random values and all ones, passes on the same netlist.
tile-route-10 passed the check. It is listed as open; no mend was made.

The top's rebuild (top-grt-15)
==============================

``make top-final TOP_ECO=0 TOP_THREADS=14`` at cee13d6 with tile-route-11's views: synthesis and
placement (WNS -320.6 ps, TNS -4.81 ns at placement, against -382.6 ps and -5.38 ns at
top-grt-14's), the clock tree (35 setup endpoints before its repair, 4,674 hold buffers) and the
global route in 31 min 36 s. The global route had no overflow; its repair found 148 setup
endpoints, inserted 1,083 hold buffers and left::

    worst slack max -134.0
    tns max -1053.1
    worst slack min -6.5

The worst path of the flow's report is the recovery check from core_reset.second into
tile_reset[1].stage (-134.0 ps). A probe of the database on placement estimates (57 endpoints
below 0 ps) shows the port outputs no longer failing from core_reset.second, but 15 still
failing from core_rst_n through port_reset's asynchronous set (lrx0_rsp_ready -95.5 ps,
lrx0_req_ready -76.8 ps, sw0_valid -69.2 ps, ltx1_up -42.7 ps): the path from the reset pin
across the die to the output pins is longer than one period less the output budget. The others
are the reply crossbar's head-gate enables from tile 6's head_route (-49.4 ps and 14 more) and
the link receive inputs (-52.3 ps on lrx1_rsp_data[4], 17 on the request data). The detailed
route was let run, because a further rebuild would not reach sign-off within the session.

The detailed route's first pass took 44 min on 14 threads and left 31,822 markers (top-route-8's
first pass, before the changes: 25,975 in its ECO reroute); its second pass stood at 18,141
markers at 60% after 27 min and 30.2 GB when the session's results were landed. No routed
database of the current RTL, no timing ECO and no sign-off run of the top exist yet, and the
top's own checks (cell count against the corrected list, scan shift, four-state check, flat
timing) were not run on it.

The tile's growth was read after the landing of the figures above: a generic synthesis of the
tile's RTL at 2266380 and at 814bc27 (Yosys ``synth -flatten``, then ``abc -g`` to two-input
gates, with the SRAM and clock-gate cells as black boxes) gives 24,562 and 25,760 cells, 6,947
and 6,960 of them flops. The held-step compare, 15 pairwise 12-bit subtractions and their
select, accounts for most of the 1,572 cells that the tile's own synthesis gained.

The top's route and sign-off (top-route-9, top-final-10, signoff-top-12)
========================================================================

The detailed route ended after this record's first landing: 8 passes with 31,822, 6,767,
5,242, 215, 22, 2, 2 and 0 markers, 1 h 54 min on 14 threads and 31.7 GB, and the final stage
made top-final-10 (no timing ECO; ``make top-final`` took 2 h 53 min from synthesis). Its final
report (flow SDC) reads setup -125.4 ps (the recovery check from core_reset.second into
tile_reset[1].stage), TNS -6.20 ns and 259 slew pins.

signoff-top-12 (``signoff run signoff/dmu_top.toml -j 14``) passes lock, size, placement,
structure, bench, design, crossings (with port_reset), equiv, coverage, grid, macros, gatesim,
parasitics, power, corners, rtl, mutants, ir, routing, exceptions, constrained and sdc, and reads:

.. list-table::
   :header-rows: 1

   * - Class
     - top-final-10 (current RTL, no ECO)
     - top-final-9 (before the changes, both ECOs)
   * - setup at SS
     - -55.3 ps, 336 endpoints, 3.13 ns (reply crossbar, tile 4's head route into destination 2's arbiter)
     - -55.0 ps, 25 endpoints, 0.32 ns
   * - output setup
     - -53.4 ps, 4 endpoints (lrx0_rsp_ready)
     - -32.2 ps, 4 endpoints
   * - hold
     - passes: +7.2 ps at FF, +7.9 ps at TT, +6.3 ps at SS
     - -8.2 ps at SS, -7.3 ps at FF
   * - slew pins over 0.32 ns (SS / TT / FF)
     - 259 / 192 / 219, worst 0.439 ns
     - 47 / 30 / 28
   * - clock slew
     - 171.5 ps at TT, 14 pins (merge[1].link_merge.out_data)
     - passes
   * - capacitance
     - passes
     - 1 pin
   * - LVS
     - 2 shorts (net25971 to net25980, net26605 to net26623)
     - clean

The run ended with::

    SIGNOFF FAIL dmu_top (not signed off): 23 passed; failed: drc, lvs, clocks, electrical, levels, record; open: slack

drc found 2 markers of M5.S.2 (M5 vertical spacing) at (258.44, 100.89) um beyond the stock
rules on its 360 windows. levels failed because signoff-tile-12's report predates cee13d6, which
changed rtl/dmu_top.sv, a file of the tile's bench; the tile was run through sign-off again
afterwards (signoff-tile-13 at 5667961: SIGNOFF PASS, 29 passed, 5 min 12 s), but the top's run was not repeated. record failed on figures that
the changes move (cell area 8,833.1 um2, synthesis cells 32,733, power 286.8 mW, hold +6.3 ps,
excepted endpoints 2,434), and nothing was recorded, because the top is not better than
top-final-9 on every class.

Hold passes at every corner for the first time. The setup, slew and clock-slew classes are
those that the timing ECO repairs, and it has not run on this route. The two shorts came from a
route that the router finished with 0 markers; where they lie has not been read.

Own checks on top-final-10: count-cells reads 52,562 cells (RVT 24,740, LVT 22,184, SLVT 5,638
= 10.7%), 0 unapproved against the corrected list; with the eight tiles of tile-route-11 the
block holds 234,746 cells. Scan shift, the four-state check of the netlist, the routed checks and
flat timing were not run on it.
