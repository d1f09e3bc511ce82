========================
Urukan-DMU design review
========================

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and recomputed its budgets. Findings R1
to R13 come from that review, S1 to S4 from a second review of the plan, and
M1 to M3 from model checking of the step-ordering protocol. F1 to F12 were
found after the RTL freeze: F1, F3 and F9 by sign-off, F2 as a known weakness,
F4 to F6 and F10 to F12 by cases worked against the interface specification's
link credit, reset and step-ordering rules, and F7 and F8 against the
requirements and the flow's own settings. O3 was found by reasoning on the
mend of F11. F1 to F6, F10 to F12 and O3 were fixed by RTL changes that the
plan lists under the freeze, F7 to F9 in the scripts. Every fix is now part of
the plan or the interface specification.
Testbench runs are named as the bench's +test argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Chip 2's MARK(6) reaches lrx0 while chip 3's step-5 write for the same
       word is still in the board network. W rises to 6 and a step-6 READ
       returns the old data.
     - high
     - The board network must deliver one non-decreasing stream per receive
       port, and MARK(s) covers every chip that feeds the port.
     - order
   * - R2
     - ltx0 sends its last step-5 request with its last credit, and W_c rises
       to 6 while no credit is held. MARK(6) is never sent and the remote chip
       waits at step 5.
     - high
     - The merge keeps last_sent and sends MARK(W_c) whenever W_c lies above
       it, the lane is free and a credit is held.
     - link
   * - R3
     - A READ with a decode error on pc1 has no way into the reply crossbar,
       and sw1 has no ready, so its slot is never written.
     - medium
     - err_rsp, a source of the reply crossbar with a small FIFO that holds
       back the port stages.
     - errors
   * - R4
     - With six tiles and the tile taken from index bits 2:0, words 6, 7, 14
       and 15 of every 16 are decode errors.
     - medium
     - With six tiles the tile is the index modulo 6 and the quotient gives
       bank and row.
     - capacity, at both tile counts (make test-bench-tiles builds the
       bench with TILES = 6)
   * - R5
     - ahb_hresetn pulses alone on a running chip 5. The core takes the
       register defaults, and replies for chip 5 are dropped as misrouted.
     - high
     - The registers live in the core domain, so an AHB reset alone leaves
       them as they are. It aborts the access in flight, but a write whose
       request has reached the core domain (from one ahb_hclk cycle after its
       address phase) may still take effect, so software repeats the aborted
       access.
     - ahb_reset
   * - R6
     - core_rst_n pulses while ltx0's far buffer holds 3 requests. A counter
       reset to 0 stays 3 short, and one reset to the depth overruns the far
       buffer.
     - high
     - Output ltxN_up. Counters are 0 when it rises, and the far end discards
       what it held and returns one credit per free entry.
     - core_reset, link
   * - R7
     - The board is at step 3000 when the core resets. Watermarks cleared to 0
       let a step-3000 READ from lrx0 pass a step-2999 write. A source enabled
       with a watermark of 0 is never the least.
     - high
     - A valid bit per watermark, W invalid until every enabled source is
       valid, and a source enabled while running starts at W.
     - core_reset, order
   * - R8
     - A 20-cycle core reset clears both trace stages and destroys about 25
       cycles of the chip's trace.
     - medium
     - The trace stages and other data flops have no reset.
     - core_reset
   * - R9
     - The tile sized as 4,200 / 0.53 + 2,809 um2 reads 65% on OpenROAD's
       measure before any growth to routing.
     - high
     - Utilization is defined on the routed tile, and the core is sized with
       15% growth, first to 14,413 um2 from the estimate and then to
       12,830 um2 after the first placement.
     - utilization at global route, 52% (run tile-route-1), the routed
       figure not measured yet
   * - R10
     - A 2% share of the IR drop at the top fails with one feed point per bump
       on a 50 um grid.
     - high
     - The limit is shared as 0.5% in the tile and 2.5% at the top, and each
       pad feeds points along the M9 straps under it.
     - sign-off IR check at both levels
   * - R11
     - A vertical cut beside the reply crossbar carries 2,208 wires against
       about 2,000 spine tracks.
     - high
     - The hub sits at the middle of the spine, with the port pins over the
       two middle columns. The spine was raised from 69.12 um to 90.18 um
       after global routing.
     - global-route congestion of the top, an overflow of 870 with a
       69.12 um spine (run top-place-1) and none at 90.18 um, with 1,730
       and 1,767 nets at the cuts beside the hub (run top-place-2)
   * - R12
     - A synchronous reset on every tile flop, hold buffers on the SRAM inputs
       and trace port buffers bring the tile to about 32,000 cells.
     - medium
     - Only control state has a reset, and hold and port buffers are in the
       estimates.
     - cell count at synthesis, 17,427 cells per tile (run tile-synth-1)
   * - R13
     - Six tiles of the eight-tile shape give a 2:1 outline only with 64 um
       edge margins.
     - medium
     - TILES is set before either floorplan is drawn, and the six-tile shape
       puts the four SRAMs in one row.
     - TILES = 8 chosen at synthesis (runs tile-synth-1 and top-synth-2),
       so the six-tile shape is not drawn
   * - S1
     - pc0's head waits for ltx0 at step 6 while pc0's watermark stays at 5.
       W_c stays at 5, the head never matches it, and both chips wait.
     - high
     - W and W_c use the effective step, which counts a request waiting in the
       input stage.
     - order, core_reset, step-ordering model
   * - S2
     - After a reset W and last_sent are compared against an old start value
       that has no meaning, so a request or marker can pass the barrier.
     - high
     - W is found from signed differences between the sources, and last_sent
       has a valid bit that reset clears.
     - core_reset, regs, order (steps across the wrap), step-ordering model
   * - S3
     - pc1 is enabled at W = 5 after ltx0 has sent MARK(7), and its step-6
       write reaches a chip that has passed step 6.
     - high
     - A cluster port enabled while running starts at the greatest of W and
       each merge's valid last_sent, and is valid when any of them is.
       LINK_STEP shows last_sent to software.
     - link, step-ordering model
   * - S4
     - A remote READ issued before a core reset returns after it and writes a
       slot that has since been reused.
     - high
     - READs and replies carry EPOCH, link replies of another epoch are
       counted and dropped, and software changes EPOCH before enabling again.
     - core_reset, and link replies of another epoch in errors, regs and
       random
   * - M1
     - After a reset W is not valid while lrx0 has sent nothing, but ltx0 has
       already sent MARK(s+1) or a request at s+1. pc1 is enabled and starts
       not valid, so its remote request at step s can follow on ltx0.
     - high
     - A cluster port enabled while W is not valid starts at the greatest
       valid last_sent of the link transmit ports.
     - core_reset, step-ordering model
   * - M2
     - Software cannot read the start value of a cluster port enabled while
       running, because STATUS shows W and not last_sent.
     - medium
     - Register LINK_STEP shows each link transmit port's last_sent and its
       valid bit.
     - regs, and the start-value checks in order, link and core_reset
   * - M3
     - With the last step sent on a link transmit port outside the live
       window, W_c can run 2,048 steps past it while the lane waits for a
       credit. The signed comparison then no longer finds W_c above
       last_sent, and no marker leaves.
     - medium
     - The step floor (F6) counts each merge's last_sent and clamps W_c to
       F + 2047, so W_c stays within 2,047 of last_sent. The contract does not
       name the link transmit ports.
     - no run of its own. The assertion step_in_window checks W against F
       in every run, and held steps B in capacity has both lanes send
       markers while a READ waits.
   * - F1
     - The top powers up with core_rst_n low and its flops at random or all
       ones. The register that carries the core reset to each tile starts
       released and takes the reset only at the first edge, so at that edge
       the tile runs on random state, and array_slot_free or no_overflow fires
       in cycle 0 (sign-off gatesim of the top, 0 of 24).
     - high
     - The tile reset stage is a DFFASRHQNx1_ASAP7_75t_R per tile, set at
       once by the synchronized core reset and released one core_clk cycle
       after it.
     - every run from random and all-ones starts (sign-off gatesim, and the
       RTL bench from the same starts in run rtl-changes-1)
   * - F2
     - pc0 streams remote writes to ltx0, which always holds a credit. Each
       request waits a cycle in the head for its decode flags, so the port
       sends 500 requests per 1000 cycles instead of one per cycle.
     - medium
     - A decode stage behind the head takes remote and failed requests with
       their flags. A request in it may go to a merge only if its step was
       the port's effective step in the cycle before, and a request or MARK
       leaves the head ahead of it only at the same step.
     - link (FIGURE remote_req_per_kcycle, at least 950, and a request behind
       one of a lower step held until the other cluster ports pass its step)
   * - F3
     - lrx0_rsp_valid arrives at its input budget and drives, through an AND
       with the port's ready, the enable of the clock gate of the reply port
       register (rsp_xbar.link[0].in_gate). The gate's clock pin is 216.9 ps
       ahead of the registers' and its setup is 72 ps at SS, so the enable
       misses by 77.7 ps (signoff-top-4); the timing ECO's repair and a
       straightened path (top-eco-9, top-eco-10) leave it at -74 to -79 ps.
     - high
     - The reply port register loads whenever the port is ready, and the
       registered valid (in_valid) alone says whether it holds a reply, so
       the gate's enable comes from flops. What the port accepts and when is
       unchanged.
     - every run that sends replies on lrx0 or lrx1, with noise on the
       reply data while valid is low, and the link run's reply burst
       (run rtl-changes-2); the top's timing after its rebuild
   * - F4
     - pc0 to pc3 stream remote READs and WRITEs to both links and lrx0 and
       lrx1 send READs whose replies leave on the link reply lanes. Software
       clears CTRL.enable. At the first edge at which ltxN_up is 0 and at
       the edge after it, ltxN_req_valid or ltxN_rsp_valid is still 1, and
       the far end, which has discarded its buffer, loses the word.
     - high
     - Each lane sends only while the value that ltxN_up takes at the next
       edge is 1. The word waits in the block until CTRL.enable is set
       again and the far end returns credits.
     - link (CTRL.enable cleared four times under traffic on both lanes of
       both links, with no valid while ltxN_up is 0 and every remote request
       and READ reply delivered afterwards)
   * - F5
     - With every request port idle and ready, core_rst_n falls 300 ps after
       a core_clk edge. At the next edge the six request ports still show
       ready, so a request presented there is taken and then dropped, and
       the valid outputs and ltxN_up keep their values.
     - high
     - pcN_ready, lrxN_req_ready, lrxN_rsp_ready, swN_valid, ltxN_req_valid,
       ltxN_rsp_valid and ltxN_up are ANDed with the synchronized core reset
       (a copy of the synchronizer that drives only these gates), which is
       asserted at once.
     - every run's core resets, checked at the first core_clk edge of each,
       and core_reset (a reset with every port ready, and one with slot
       writes, link words and a presented request in flight)
   * - F6
     - Five sources queue 40 requests at step s+1 in one tile while lrx1
       holds W at s. W reaches s+2 and the tile drains one request per cycle,
       while pc0 sends a WRITE at s+2049 and every source MARK(s+2049). W
       reaches s+2049 with about 30 requests still queued, the pick reads
       them as above W, and the tile stops. In a second case 16 lrx0 READs
       at s+1 wait in a tile for a link reply credit while W moves to s+2101,
       and the four still in the source queue are never answered.
     - high
     - Each tile reports the least step of its queue heads (held_step). The
       watermark unit keeps the step floor F over those, W delayed by 5
       cycles and the merges' last_sent. A port's head leaves only while it
       lies less than 2,048 above F, and every effective step is clamped to
       F + 2047 before W and W_c are taken.
     - capacity (held steps A and B, in the upper half of the step range,
       with pc0's ready seen low in A, and link receive traffic 2,500 steps
       past the link transmit ports' last steps with no cluster port
       enabled), and the assertions held_in_window and step_in_window in
       every run
   * - F7
     - The buffer function is offered at drive 0.67 (HB1xp67 to HB4xp67) and
       at 2 to 24 (BUFx2 to BUFx24). The list compared drives within a name
       family only, so it kept the twelve HBnxp67 cells, its hold buffer was
       HB1xp67_ASAP7_75t_R, and the hold repair of both levels, the tile's
       port buffers and the top's delay cells used HB cells.
     - high
     - The list also removes the weakest drive of every Liberty function,
       compared by truth table. The hold buffer is BUFx4_ASAP7_75t_R, the
       delay cells are BUFx4 and BUFx3 in SLVT, and the tile's port buffers
       are BUFx3_ASAP7_75t_L.
     - check-cells-bad (an HB1xp67 cell must be reported as removed by the
       function rule), and the cell count of both levels
   * - F8
     - The threshold-voltage stage searched its setup paths with
       -slack_max 1e-11, its 10 ps margin in seconds, where the option takes
       ps. A path at +5 ps was not found, so the stage kept 0 ps of setup
       slack instead of 10 ps.
     - medium
     - The search takes the margin in ps. Path slacks, which read in
       seconds, are compared with the margin in seconds.
     - vt-margin-case (a routed ring at +5 ps must end at 10 ps or more)
   * - F9
     - The tile's abstract left each M5 supply strap's column open over the
       tile's whole height, but the straps start 1.057 um above the pin edge
       and the tile routes its own M5 wires through the empty column end and
       through the gaps beside its pins. The top's router placed wires there,
       which shorted to the tile's (two LVS shorts and two M5 spacing markers
       of signoff-top-12, at the pins of tiles 1 and 2).
     - high
     - The abstract opens M5 only over each pin's and strap's own height, and
       blocks every tile M5 wire of another net that reaches into an open
       column. The top's timing ECO routes against it, and the final stage
       reads the routed top back with it.
     - abstract-cover (the tile's metal must lie under the abstract's
       obstructions or pins), abstract-cover-bad
   * - F10
     - ROUTE 0, ltx0's request far end with one entry and no credit. pc1's
       remote WRITE at s+2 waits in its input stage while every source moves
       to s+2000 and lrx1 to s+4000, held at the floor (s = 3441). The
       effective steps then read 1345, 3443, 1345, 1345, 1345 and 3345
       modulo 4096, their signed order is cyclic, and W reads 0 with its
       valid bit set. Once pc0, pc2 and pc3 reach s+4000 they read as below
       pc1, W_c runs to the clamp s+2048 and ltx1 sends MARK(s+2048) while
       pc1's WRITE of s+2 is still in its port.
     - high
     - The least source is picked from the clamped steps, which all lie in
       [F, F + 2047], so their signed order is exact.
     - capacity (held steps D: STATUS shows W at s+2 after both moves, no
       link word above a step that a cluster port still holds, every request
       served in order once credits return), random (a phase with sources up
       to 2,047 apart and jumps of up to 300), and step_in_window in every
       run
   * - F11
     - After a core reset lrx1 sends nothing, so W is not valid. pc0's READ
       and pc1's WRITE at b+1 wait in a tile while the other sources move by
       MARKs to b+2101. lrx1's first MARK at b+2101 makes W valid 2,100
       above the two requests, the pick reads them as above W, and the READ
       is never answered.
     - high
     - While W is not valid, F takes the delayed least over the sources that
       have sent and the bound B, the greatest effective step less 2047,
       which the contract's 2,047 rule keeps at or below the silent source's
       first step. The ports hold every head behind the first steps until F
       is valid.
     - core_reset (held steps E: both requests served and the READ
       answered; and the first steps on either side of the wrap after the
       reset), and held_in_window in every run
   * - F12
     - SRC_MASK disables pc0 to pc3 while lrx0 and lrx1 move 2,100 steps by
       MARKs and no link sends. Software then enables pc0 and reads W = L+2100
       from STATUS and L on both links from LINK_STEP. The signed greatest
       reads L as 1,996 above W, so pc0 must stay silent or jump 1,996 ahead,
       and last_sent enters F outside its window.
     - medium
     - last_sent counts in F whenever it is valid, and with no cluster port
       counted W_c is W, so the merges keep sending MARK(W) and last_sent
       stays within 2,047 of W.
     - link (stale link steps F: the start value found from STATUS and
       LINK_STEP is W, pc0's WRITE and READ from it are served, the link
       streams stay in step order), capacity (stale link steps), and
       link_in_window in every run
   * - O3
     - While W is not valid, every source that has sent holds a head held
       at the floor and a skid entry above it, for example 2,100 and 4,000
       steps above a READ that waits in a tile. The silent source may then
       send its first step more than 4,095 above F, which the contract's
       2,047 rule allows. The gate and the clamp read that step modulo 4096
       as inside the window, so lrx1's READ at b+4200 was answered before
       pc0's WRITE at b+4100, and W then followed lrx1 alone and the block
       stopped.
     - high
     - A first step after a core reset or a start counts only once it is
       near or placed. It is near when a source that has sent had its live
       step less than 2,048 above F in the cycle before. Otherwise it is held
       in its port, with ready low, until the watermark unit has placed it.
       Its distance above F is found in 15 bits from the live step of a
       source that has sent, which the contract keeps within 2,047 of it. A
       step 4,096 or more above F stays held and clamped, and its distance
       follows F until it is less.
     - core_reset (held steps G after a reset, and H with lrx1 enabled
       while running and starting not valid: lrx1's READ of b+4200 waits
       until pc0 has passed it, and every request is served in order; I,
       pc3's far first step while B binds F, with the MARK behind pc0's
       remote WRITE taken within 5 cycles of it), latency (near first
       READs), and first_above_floor and first_near in every run
