======================================================
The rebuilt top through its first timing ECO, signed off
======================================================

The top of top-route-7 (runs/rebuild_4.rst) went through the first timing ECO stage of the
committed flow, ``make top-final TOP_THREADS=12`` with the routed tile's views, at commit 7c5b4e6
(eco.tcl of dc63e69, with the merged read of the changed nets' wires). The chain was started with
``TOP_ECO_POST=1``, and stopped once the first ECO's stamp was written, because the second ECO's
route had not run before and would not have left time for a sign-off run in the session. The top
was then finished without it (``make top-final TOP_ECO_POST=0``, the default), and the second ECO
ran whole on a copy of the first ECO's route in a probe folder beside the sign-off run.

Functional-mode scan inputs
===========================

Before the run, the functional mode's constraints gained one exception (commit 029ca7a): the
paths from the core_clk scan inputs take two cycles for setup, with the hold check where it was.
scan_en is 0 there, so no scan flop selects its SI pin, but the kit's Liberty times SI against
CLK whatever SE is. make scan-in-proof shows on both final netlists that each scan_in port
reaches only SI pins of scan flops whose SE is scan_en through buffers, inside the tiles too
(doc/checks.rst, Scan-input proof). A false path was tried first in a probe on top-route-7
(OpenROAD with sign-off's functional SDC on the flow's extraction): it left the 32 tile scan_in
pins and 4 SI pins as unconstrained endpoints in check_setup, so the multicycle form was taken.
On the same probe, tile 4's scan_in[0] went from -35.9 ps to +873.1 ps, the hold report did not
change, and check_setup listed no unconstrained endpoint. The earlier worst sign-off path
(signoff-top-7: -58.2 ps at tile 0's scan input) was of this class.

top-eco-14 and top-final-6
==========================

.. list-table::
   :header-rows: 1

   * - Step (build/dmu_top/logs/asap7/dmu_top/base)
     - figure
   * - extracted route of top-route-7, flow SDC (5_4_eco.log)
     - setup -50.4 ps, hold -8.5 ps, TNS -905.8 ps
   * - clock step
     - 8 leaf buffers moved, 1 delay buffer before the top's registers (tiles 819.6 ps, top 829.3 ps at SS)
   * - after the repair and straightening, on the merged read
     - setup -20.7 ps (tile 4's scan_in[0] path straightened, five repeaters moved)
   * - whole reroute, markers by pass
     - 27,530, 4,788, 3,873, 151, 3, 1, 1, 0 (2 h 51 min on 12 threads, peak 33.7 GB)
   * - stage from extraction to routed database
     - 13:34 to 17:14, 3 h 40 min
   * - final report of top-final-6 (6_report.json, flow SDC)
     - setup -83.1 ps (84 endpoints), hold -14.5 ps (95), 123 slew pins

The first ECO routes every net again after its repair, so its repair is timed on wires that the
new route replaces: -20.7 ps on its read became -83.1 ps on the final report's, as -8.3 ps
became -58.2 ps in top-final-5 (runs/top_eco_post_1.rst). The final report's worst path is tile
4's scan input, which the flow's SDC still times in one cycle since it holds no mode.

signoff-top-8
=============

``signoff run signoff/dmu_top.toml -j 10`` on top-final-6 (signoff 1.6d, 81 min 17 s) reads::

    SIGNOFF FAIL dmu_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-top-8 (top-final-6)
     - signoff-top-7 (top-final-5)
   * - setup at SS
     - -39.0 ps, lrx1_rsp_valid into rsp_xbar.link[1].in_valid; 64 endpoints, 0.76 ns in all
     - -58.2 ps, scan_in[0] into tile 0; 58 endpoints, 0.71 ns
   * - output setup at SS
     - -47.0 ps, ltx1_req_data[27] from merge[1].link_merge.out_data[27]; 2 endpoints
     - -7.1 ps, sw0_data[6]
   * - hold
     - -16.9 ps at FF (trace_in[10]; 108 endpoints, 0.59 ns), -8.4 ps at SS (lrx0_rsp_data[58], 1), -4.2 ps at TT (7)
     - -21.4 ps at FF (136), -8.5 ps at TT
   * - slew over 0.32 ns
     - 123 pins at SS, 74 at TT, 65 at FF; worst rsp_xbar.link[0].in_word[44] at 0.468 ns
     - 96 at SS; worst 0.500 ns
   * - clock slew at TT
     - 256.3 ps at tile_reset[4].stage, 5 pins over 60 ps
     - 252.7 ps, 4 pins
   * - passed
     - lock, size, design, structure, placement, bench, crossings, coverage, equiv, grid, macros,
       parasitics, corners, gatesim, power, rtl, mutants, lvs, ir, exceptions, constrained, sdc,
       routing, drc (360 of 1,800 windows), levels, goals
     - 26, the same classes
   * - record
     - fails: the multicycle figure is new, and exceptions 15 against 13 recorded, excepted
       endpoints 2,354 against 2,284; both from the scan-input exception; record-top-8 (``signoff run signoff/dmu_top.toml --only sdc,exceptions,constrained,slack --record``, 32 min 36 s) wrote 8 figures to runs/signoff.csv, among them exceptions 15, excepted endpoints 2,354, multicycles 3, setup -47.0 ps (the output path) and hold -16.9 ps
     - passed

The exceptions check lists the two multicycle lines as needing the project's proof, which make
scan-in-proof gives. The functional scan-input exception removed the scan-input class from the
setup list; what is left are the link receive inputs and the cluster port heads (input budget
paths into the spine) and two link transmit outputs.

Own checks on top-final-6
=========================

``make top-abstract TOP_THREADS=2`` wrote the top's LEF and its three timing views. On
top-final-6, with the tile of tile-route-9:

* scan-shift-top-full: PASS, 36 chains, 2,953 stages at most (373 s);
* xcheck-top-netlist: PASS;
* count-cells: 47,522 cells (RVT 17,899, LVT 23,351, SLVT 6,272 = 13.2%), 0 unapproved, 8 tiles;
* routed-checks: PASS (tile utilization 53.09%, channels 11.016 um, outline 592.056 x 292.140 um,
  2.027:1);
* scan-in-proof: PASS on both levels (4 tile ports, 36 top ports);
* flat-timing (FLAT_THREADS=2): FAIL in all four sessions. Setup -54.4 ps at slow/func, hold -16.5
  ps at slow and -22.6 ps at fast. Tiles 4 and 7 fail skew from their reset stages
  (tile_reset[4].stage, -131.1 ps; tile_reset[7].stage, -70.0 ps), and tiles 2 and 3 by 55.3 ps
  and 58.3 ps on reply words into the crossbar.

Second ECO, whole, on a copy (eco-post-test-5)
==============================================

``flow/common/eco_post*.tcl`` ran on a copy of top-eco-14's routed database in
/var/cache (probe/post_full.sh, the stage's own commands at 4 threads). On the first ECO's
extracted route the flow SDC read setup -82.4 ps, hold -16.6 ps and TNS -951.5 ps. After the
clock step (21 changed nets) and the repair (1,260 changed nets) it read setup -22.1 ps, hold
-9.2 ps and TNS -85.2 ps on the merged read. 100 hold cells were moved off tiles before detailed
placement, and 5,585 nets were listed for the route (4,325 of them beside a changed cell). Its
detailed route reached 30% of its first pass after 41 min 28 s at 4 threads, with 8,540 markers
and 26.5 GB, and was stopped before the landing to leave memory for the record run and CI. So the
incremental route has still not run to an end. At that pace its first pass alone would take over
two hours at 4 threads; why 5,585 nets take that long was not traced.
