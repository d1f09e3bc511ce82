=============================================
RTL changes after the freeze (rtl-changes-1)
=============================================

Two RTL changes were made under the freeze, each listed with its reason in doc/plan.rst and as F1
and F2 in doc/design_review.rst. The function checks ran on both levels before (commit fa66dba)
and after (commit 7e6d00b), with
``signoff run signoff/dmu_top.toml --only lock,design,bench,coverage,mutants -j 3`` and the same
for signoff/dmu_tile.toml.

Tile reset at power-up (commit 65409fc)
=======================================

Sign-off's gatesim of the top read 0 of 24 in signoff-top-1. A short Verilator run of dmu_top
with core_rst_n low from time 0, built as the bench is, showed the cause. From a random start
(``+verilator+rand+reset+2 +verilator+seed+2``) and from all ones the synchronized core reset is
low at time 0, but the register that carried it to the tiles holds its start value, so the tiles
are out of reset at the first edge::

    0.4550 ns posedge  core_rst_n=0 core_reset_n=0 tile_reset_n=11111111 tile0: access_valid=1 word_writeback=1
    %Error: tile_bank_pipe.sv:194: Assertion failed in probe_tb.dut.tile[0].tile.pipe.array_slot_free

From seeds 2 and 3 the same edge fires no_overflow in a tile's reply queue, and from seed 4
array_slot_free again. With assertions off, tile_reset_n falls to 0 after that
first edge, so the tiles were held in reset from the second edge onwards.

The stage is now one DFFASRHQNx1_ASAP7_75t_R cell per tile (rtl/dmu_reset_stage.sv), the cell of
the reset synchronizer. core_reset_n sets it at once, and it releases one core_clk cycle after
core_reset_n, as the register did. The probe then shows tile_reset_n at 0 from time 0 and no
assertion. Scan leaves DFFASRHQN cells out of the chains (flow/common/scan.tcl), so the top's
chains lose the eight flops of the old register. In the function mode the cells' SETN is driven
by the synchronizer's last stage on core_clk, so the reset crossing of signoff/dmu_top.toml is
unchanged. The shift mode is not searched for crossings.

Link request rate (commit 7e6d00b)
==================================

A remote request waited in the port register for its decode flags, so a cluster port sent a link
request at most every other cycle. Each port now has a decode stage behind the port register.
Remote and failed requests move into it with their flags, so the head takes the next request at
once. The pin still loads the port register through the skid multiplexer alone, and local
requests still leave from the head in their first cycle. Two rules keep step order.

* The merges take the least step from a register that the watermark loads from the port's older
  request, so a request that moves in behind one of another step waits one cycle (decoded_early).
* A request or MARK leaves the head ahead of the decode stage only at the same step. Otherwise
  the watermark, which follows the older request, would end below a step that has left.

The link run now ends with a remote stream. pc0 sends 1,400 writes to ltx0, whose far end frees
each entry and returns its credit at once, with the step rising every 64 writes and pc1 to pc3
already past the last step. The run prints FIGURE remote_req_per_kcycle over 1,000 cycles and
fails under 950. Before the stream, two writes at step s + 1 that follow one at s must wait while
pc1 to pc3 stay at s. On the old RTL the link run fails::

    FIGURE remote_req_per_kcycle 500
    FAIL cycle 4910: link stream: 500 remote requests per 1000 cycles from one cluster port, goal 950

On the new RTL it passes with 984, one cycle being lost at each of the 15 or so changes of step
in the window. Each of decoded_early, the same-step rule and the watermark's use of the older
request was removed in turn in a copy of the RTL, and the link run failed on each, with requests
sent below the last step or ahead of another port's step, or lanes that never marked the drain
step.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (fa66dba)
     - After (7e6d00b)
   * - bench, top and tile
     - 16 of 16 and 15 of 15 items
     - 16 of 16 and 15 of 15 items
   * - coverage, top (lines, branches)
     - 98.845% (599 of 606), 97.959% (240 of 245)
     - 98.849% (601 of 608), 97.976% (242 of 247)
   * - coverage, tile
     - 100%, 100%
     - 100%, 100%
   * - mutants, top (all, control)
     - 29 of 30 (1 proved equivalent), 20 of 20 (1 proved equivalent)
     - 27 of 30, 19 of 20
   * - mutants, tile
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - read_latency_cycles, link_read_latency_cycles
     - 11, 10
     - 11, 10
   * - req_per_kcycle (workload)
     - 6000
     - 6000
   * - remote_req_per_kcycle (link)
     - 500 (the new check fails)
     - 984
   * - RTL bench from random starts (seeds 2 to 4) and all ones
     - 0 of 12 runs from each start
     - 12 of 12 from each start
   * - gatesim on the synthesized top, synth items
     - 0 of 12 (each fails from seed 2 and ones)
     - 12 of 12 (each passes from seeds 1 to 3 and ones)

The gatesim runs used ``signoff run signoff/dmu_top.toml --only gatesim -j 3`` on a top
synthesized in the build folder (``make top-synth`` against the placed tile of tile-route-5),
once for each commit. The run printed ``OPEN gatesim 12 of 13 items passed`` after the change and
``0 of 13`` before, the thirteenth item being
``error final/build: files.odb: there is no file build/dmu_top/results/asap7/dmu_top/base/6_final.odb``,
because no routed top of either RTL was built. The routed top of signoff-top-1 predates the fix,
so the pending row stays until the top is next routed.

The top's mutant survivors besides tiles_up are tile_up of tile 1 stuck at 1, the lost reset of
rsp_xbar's tile_credit and the clock of tile 2's reset stage inverted. None can change a port,
and doc/checks.rst gives the reason for each. The first two were proved equivalent before. The
proof cuts out cell instances, so it takes the new reset stages as free inputs.

The X check passes and xcheck-bad fails as it must. The model's self-test passes (57 checks),
and its replay of the link, order and random runs printed with +txn finds 0 failures, so the
model needs no change. The early checks of the synthesized top pass (lock, sdc, constrained,
exceptions, 30,418 endpoints). The synthesized top has 30,320 cells against 29,166 before, 519
flops more, nearly all in the decode stages.

A copy of the bench with TILES = 6, where every request passes the decode stage, passes all 12
runs with the new RTL. Its local read takes 12 cycles, as before, and its workload reads 5,579
requests per 1,000 cycles against 3,000 on the old RTL.

Not checked: crossings, structure, equivalence and timing of the new paths, which need a placed
and routed top. The new timing paths are the decode stage's clock-gate enable behind the merges'
take and one more multiplexer in front of the watermark's compare.
