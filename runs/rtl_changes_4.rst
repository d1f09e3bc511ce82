==========================================
Step floor kept before W is valid
==========================================

Three inputs that keep the step-ordering contract still put steps that the block holds or
compares 2,048 or more apart, after the step floor of the previous round. The design review lists
them as F10 to F12, and the plan's change list gives the RTL change with its reason. The tile is
unchanged. The top was laid out again from synthesis.

Causes and mend
===============

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Review
     - Cause
     - Change (62f9a26, 357c3ca)
   * - F10
     - The least picks of W and W_c took the pairwise order from the unclamped effective
       steps. A port whose head waits (a remote request without a link credit, a head held at
       the floor) keeps its effective step while the others move on, so the six steps could lie
       2,048 or more apart and their signed order was cyclic.
     - The order is taken from the clamped steps, which all lie in [F, F + 2047].
   * - F11
     - F was kept only while W was valid, so nothing bounded the other sources against the
       steps held in the tiles while one enabled source had not sent since reset.
     - While W is not valid, F takes the least over the sources that have sent, delayed like W,
       and the bound B, the greatest effective step less 2047, which the contract's 2,047 rule
       keeps at or below the silent source's first step. F is valid only once the sources'
       least is in it, and W and W_c are given out only from steps clamped against a valid F.
       Once a source has sent, the ports hold every head until F is first valid.
   * - F12
     - last_sent counted in F only while a cluster port was enabled, and with none enabled no
       marker moved it, so W could run 2,048 or more past it. The start value then compared W
       with a stale last_sent.
     - last_sent counts in F whenever it is valid, and with no cluster port counted W_c is W,
       so the merges keep sending MARK(W).

The first version of B took the greatest of six offsets as a chain of compares with the add
behind it in one cycle. The top's placement repair left that path at -295.4 ps and its global
route repair at -319.7 ps (endpoint watermark.bound_step), so that layout was stopped at global
route and B now takes three register levels (357c3ca). A bound from older steps is still a
bound.

The second layout (top-grt-17, at 357c3ca) stopped in the global route's hold repair. After 460
iterations and 358 hold buffers the repair legalized its buffers itself, at the placer's default
reach of 27 um and not through the top's detailed_placement, and three hold buffers at the
link receive reply inputs on the north edge (lrx1_rsp_data[74], lrx0_rsp_data[66] and [27])
found no free site. flow/dmu_top/grt_repair.tcl (4838f89) catches that stop, legalizes with the
top's rules and runs the repair again. In top-grt-18 the same stop came after the same 358
buffers; the top's legalization then placed every cell, at most 36.2 um from where it stood,
and the repair went on.

Tests
=====

Each new case failed on the RTL before the change (c8c991c) and passes after it, at TILES 8 and
at TILES 6 (the bench and the top built with TILES 6 from an edited copy, outside the
repository):

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run (case)
     - Before the change
     - After
   * - capacity (held steps D)
     - ``held steps D, pc1's write of s+2 waiting and lrx1 at s+4000: STATUS gives W 0 with
       valid 1, expected 3443``, then ``ltx1: MARK 1393 sent while pc1's request of step 3443
       for ltx0 waits in the block`` and ``held steps D: no progress``
     - BENCH PASS
   * - core_reset (held steps E)
     - ``held steps E: pc0's READ of step 2501 not answered 3,000 cycles after every source
       marked 505``, then ``no progress, 1 reads outstanding``
     - BENCH PASS
   * - link (stale link steps F)
     - ``stale link steps F: W 2234 and LINK_STEP 134, 134 give pc0 the start 134, 1996 above
       2234, the greatest step of W and the links`` (W 2233 and 133 at TILES 6)
     - BENCH PASS
   * - random, seeds 11 and 12 (phase with sources up to 2,047 apart, jumps up to 300)
     - assertion step_in_window, near cycle 3,340 and 4,150 (TILES 8), 3,890 and 9,770
       (TILES 6); seeds 11 to 24 all failed in both configurations
     - BENCH PASS

The existing lane check, that every enabled cluster port has passed a lane's step, compared
12-bit steps. It read pc0 at s+4000 as below pc1's write at s+2, so it now compares the bench's
own unwrapped count. A new check fails any link word above a cluster request still in the block.

Beyond the twelve listed runs, seeds 13 to 37 of random, capacity, core_reset and link passed at
both TILES on 357c3ca (200 runs).

Function checks on 1034dba (fn-top-4, ``signoff run signoff/dmu_top.toml --only
lock,design,bench,coverage,mutants -j 3``, beside the top's placement): PASS, lines 99.29%,
branches 98.54%, mutants 26 of 30 and control 19 of 20, with the survivors of fn-top-2 (6, 17,
24, 29 and 107). Bench figures: 6,000 requests per 1,000 cycles, local read latency 11 cycles,
984 remote requests per 1,000 cycles. On 62f9a26 with the old bench (fn-top-3) mutants read 25
of 30. Its new survivor 14, the bound's valid bit stuck at 1, is not drawn after 357c3ca and has
no test of its own. By reasoning it changes F only while the bound's register levels are still
filling after the first step, and those levels fill before the delayed least, without which the
bound does not count, so no test can reach it.

What is open
============

Review row O3: while W is not valid, the contract allows a silent source's first step more than
4,095 above F when every other source holds a head at the floor and a skid entry above it. The
gate and the clamp read such a step modulo 4096. The probe far_first (854cab9, run alone with
+test=far_first, not among the twelve runs) fails at both TILES::

    FAIL cycle 1660: far first: lrx1's READ of b+4200 (step 2604) answered at cycle 1360,
      before pc0 passed it (pc0's WRITE of b+4100 taken at cycle 1360)
    FAIL cycle 3177: far first: no progress, 0 reads outstanding, sources empty 0, ...
    BENCH FAIL   (7 checks failed)

With F at 2501 (b+1, held in tile 4), lrx1's head 2604 lies 103 above F in 12 bits, so it
passes the gate unclamped, W becomes valid at 2604 and tile 5 serves the READ. pc0's head at
b+4000 (2404) then reads as below F and is clamped, so W follows lrx1 alone and the drain stops.

The top (top-final-12, signoff-top-15)
======================================

``make top-final TOP_TILE_LIB=... TOP_TILE_FAST_LIB=... TOP_TILE_ODB=<tile-route-11's database>
TOP_ECO=0 TOP_THREADS=12`` from an empty dmu_top folder. The tile views came from tile-route-11's
database, and the abstract that synthesis read is byte-identical to the tile's own
(``cmp`` of the two LEF files), so the route needed no obstruction step and the top-master stage
read it back unchanged. Synthesis to clock tree ran at 357c3ca (22 min), global route onward at
4838f89: global route 30 min 16 s (583 hold buffers after the caught stop), detailed route 1 h 44
min in 9 passes (32,537, 5,958, 4,492, 247, 33, 14, 9, 9 and 0 markers, 31.7 GB), then the final
stage. The timing ECO was left out so that the layout and its sign-off could end within the
session.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-final-12 (no ECO)
     - top-final-11 (ECO, RTL of cee13d6)
   * - setup at SS (sign-off)
     - -117.7 ps, 289 endpoints, 6.32 ns
     - -62.7 ps, 140 endpoints, 4.05 ns
   * - output setup
     - -66.0 ps, 3 endpoints
     - -21.2 ps, 3 endpoints
   * - hold
     - passes at every corner
     - -18.2 ps at FF
   * - slew pins at SS
     - 315
     - 342
   * - port-register skew
     - 48.7 ps, 74 registers
     - 134.8 ps, 4 registers
   * - clock slew at TT
     - 75.0 ps, 22 pins
     - 176.4 ps, 10 pins
   * - the top's own cells, SLVT
     - 54,250, 11.0%
     - 52,797, 11.2%

signoff-top-15 (-j 10, 35 min 8 s) reads SIGNOFF FAIL with 25 checks passed, LVS, DRC on 360
windows, IR drop (0.905%), routing, gatesim and the function checks among them. levels fails
because the tile's sign-off report names the top's RTL files among its inputs and predates their
change, and record fails because the recorded figures are those of top-final-11. slack, clocks
and electrical are open on their pending rows.

The flow's own final report (flow SDC) read setup -184.1 ps from core_rst_n to pc0_ready, TNS
-7.36 ns on 278 endpoints, no hold miss and 315 slew pins. Sign-off times that path by its own
constraints and finds the worst setup at the link receive inputs instead::

    fail setup/func/SS: -0.11765 ns (at least 0), lrx0_req_data[98] to port[4].port_in.filled[98]$_DFF_P_/D;
      289 of 23777 endpoints miss, by 6.323 ns in all
    fail output_setup/func/SS: -0.066042 ns (at least 0), rsp_xbar.slot_port[0].index[7]$_DFF_P_/QN to
      sw0_slot[7]; 3 of 1171 endpoints miss, by 0.1012 ns in all
    fail port_skew/func/SS/core_clk: 0.04866 ns (at most 0.04545), rsp_xbar.slot_port[2].index[5]$_DFF_P_/CLK
      at 0.8703, mean 0.8216; 74 of 2977 port registers over

The worse setup against top-final-10 (-55.3 ps without the ECO, signoff-top-12) was read from the
reports only; its paths were not analysed in this session. Own checks on top-final-12:
scan-shift-top-full passes on all 36 chains, count-cells 54,250 cells with 0 unapproved,
routed-checks passes the channels (11.016 um) and the outline (2.027:1) and fails the tile's
utilization (55.60% against 53%, tile-route-11 unchanged). Flat timing and the four-state check
of the top's netlist were not run on it.
