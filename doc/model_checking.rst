==============
Model checking
==============

The step-ordering protocol and the tile pipeline are each checked as a small
Murphi model with rumur, an explicit-state model checker. The models are
model/murphi/step_order.m and model/murphi/tile_pipe.m. ``make model``
generates each verifier into build/model, compiles it with ``cc -O2 -mcx16``,
runs it on four threads and fails on any error. A missing rumur, a crash or a
run longer than 300 s is a failure. The target runs outside CI.

Each model has boolean switches that are all true as kept. In the
step-ordering model a false switch restores an earlier rule of the plan, and in
the pipeline model it removes one bypass or stall. ``make
model-earlier-rules`` sets one switch at a time to false in a copy under
build/model/earlier and requires the error that the switch is known to give,
so every counterexample below can be reproduced and every check is seen to
fail.

Step-ordering model
===================

Contents
--------

The model holds the step-ordering messages between three sources, the
watermark unit, one tile and one link transmit port with its far end. Every
part follows the rules of the plan's sections Step ordering and Channels,
credits and deadlock. Sizes are scaled as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Item
     - Design
     - Model
   * - steps
     - modulo 4096, live window 2,047
     - modulo 8, live window 3
   * - sources
     - pc0 to pc3, lrx0, lrx1
     - pc0, pc1, lrx0
   * - tiles and words
     - TILES tiles of 1,024 words
     - one tile, one word
   * - tile queues
     - six per tile, 8 entries
     - one per source, 2 entries
   * - link transmit ports
     - ltx0, ltx1
     - ltx0, one request credit
   * - reply path
     - reply queue, rsp_xbar, err_rsp
     - not modelled

The window of 3 in steps modulo 8 is the same limit as 2,047 in steps modulo
4096, the largest distance that a signed difference still orders.

Each source has its own role. pc0 sends local WRITEs, remote WRITEs for ltx0
and MARKs. pc1 sends remote WRITEs at its current step and MARKs, and starts disabled. SRC_MASK
may enable it in any state, including the first one after reset. lrx0 stands
for the board network and sends local READs and MARKs. The tile treats every
queue alike, so the writer on one side and the reader on the other cover both
orders of a read and a write. Every local request is for the one word, so all
of them collide.

A source sends in non-decreasing step order and raises its step by at most one
with each message. It can always send again at its current step. The board
keeps each new step within 3 of the least live step. Live steps are the step
of every enabled source, every request in an input stage or a tile queue,
every valid watermark and the last step that the far end of ltx0 has
received. The far end frees its entry and returns the credit at any time.

The model therefore checks a narrower board than the interface
specification's step-ordering contract, which counts only the step of each
source's last request or MARK as live. The steps that wait in the block are
kept within the window by the block's step floor (plan, Step floor), which
the model does not contain.

A request moves from its input stage into the tile queue in one rule. That
rule stands for the request path and the W pipeline, which are of equal
length in the design, so the tile never sees a W that the request in flight
should hold back. Heads of equal step are issued in any order, which covers
the rotating order.

Every comparison in the model is a modular difference, so a state and the
same state with every step moved by a constant behave alike. After each rule
all steps are moved together until the least live step is 0. One state then
stands for all its rotations, including those that wrap past step 0, and the
reset values of the earlier rules move along with the rest.

Traffic may stop in any state. Every enabled source then sends one final MARK
at the greatest step that any source has reached, and the block drains in one
fixed order inside the same rule (input stages, lane marker, tile issue,
far-end free, final markers). The drain must end with every input stage and
queue empty, W and W_c at the final step, and the far end holding that step.

Checks
------

A message that a state does not expect is an error. An input stage that is
full, a source that goes back in step, a MARK at a tile and a request that
reaches the tile below W are all reported.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Check
     - Rule
     - Error text
   * - order
     - A READ finds no older WRITE in an input stage or a tile queue, and a
       WRITE finds no older READ there. W never lies above the step of an
       enabled source, so no write that a source may still send falls below
       an issued read.
     - read passed an older write, write overtook an older read, W never
       passes a source
   * - data
     - The word holds the step of the write that wrote it. A READ finds no
       write of a later step there, and writes land in step order.
     - read saw a write of a later step, writes to one word out of step order
   * - lane order
     - Every request and MARK on ltx0 is at or above the one before, and no
       enabled cluster port can still send below a step that the lane has
       sent.
     - link lane stream went back in step, link lane announced a step
   * - ownership
     - Credits held and far-end entries add up to the depth. No request
       overruns an input stage or a tile queue.
     - link credits conserved, input stage overrun, tile queue overrun
   * - deadlock
     - Traffic that stops drains. rumur's deadlock detection (``stuck``)
       flags any state with no enabled rule.
     - legal traffic drains, deadlock

rumur's own liveness property was not used in this model. With a liveness
property added, the proof pass after the full exploration settled about 7,000
of the 3.6 million states per second, which would take the run far past five
minutes, so the drain invariant above takes its place.

Left out
--------

* The reply path, decode errors and misrouted requests, including the
  watermark update of a dropped request.
* lrx1, ltx1 and the choice of port through ROUTE.
* Disabling a source through SRC_MASK while running, and enabling a link
  receive port while running.
* A core reset in mid-traffic. The start states are the state just after a
  reset, with the board at any step.
* ltxN_up, link credit restart and EPOCH.
* More than one tile or word, and the lane credit loop as a delay.

Tile pipeline model
===================

Contents
--------

The tile pipeline model runs one bank cycle by cycle. One rule firing is one
core_clk cycle, in which every register takes its next value together. The
pick either issues the next operation of the sequence or issues nothing. The
kind, word, data and mask of each operation are free, as are the idle cycles,
so the model covers every sequence of 8 operations on 2 words of two one-bit
bytes. The reply queue has 2 entries and its output drains in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Contents
   * - pick register
     - the operation in A (kind, word, write data or the value that a READ
       must return, mask, forward select)
   * - D stage
     - the same fields for a READ or WRITE_MASKED
   * - rd_out
     - the array output, valid in the cycle after a read access
   * - merge register
     - merged data and word of a WRITE_MASKED, with its write-back pending
   * - reply queue
     - entries reserved at pick and entries that hold data

Only the stalls and bypasses of the plan's tile pipeline are in the model. A
WRITE_MASKED reads the array in A, merges in D and writes the merge register
back in W. The pick issues nothing in the cycle in which a WRITE_MASKED is in
D, because the operation would reach A in that write-back cycle. An operation
on the same word picked in the cycle after a WRITE_MASKED takes the merge
register in D. A full WRITE to that word picked in that cycle cancels the
write-back. A READ needs a free reply entry at pick.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Check
     - Rule
     - Error text
   * - data
     - Every READ returns in D the value of a sequential reference memory
       that is updated in pick order, and the array equals the reference
       once the sequence is done.
     - read returned a value other than the reference, array holds the
       reference once idle
   * - ownership
     - The array port is used at most once per cycle. Read data always finds
       a reserved reply entry.
     - array port used twice in one cycle, read data without a reserved
       reply entry
   * - deadlock
     - From every state the sequence can complete with the pipeline idle
       (rumur liveness property).
     - sequence completes

Left out
--------

The other three banks are independent of this one. The queues and the step
pick are in the step-ordering model, and the pick order here stands for any
order that it gives. The reply crossbar's credits are reduced to a free drain,
and the SRAM's read time is not modelled.

Decisions
=========

These choices were made in writing the models.

* Steps run modulo 8 with a window of 3. A first version modulo 16 with a
  window of 7 explored over 130 million states in 30 minutes without an end.
* States are normalized by rotation of every step, as described above.
* Each source has one role, and the tile has one word.
* ltx0 holds one credit. The far end's view of the lane is then exactly the
  last step sent.
* The last step that the far end of ltx0 received counts as a live step.
  Without it the model fails (see `Findings`_).
* A cluster port that is enabled without a start value may start at any step
  within the window.
* The earlier W rule, W plus the least of (e_j - W) modulo the step range, is
  applied to W_c as well, with both starting from the reset value 0.
* The earlier marker rule sends MARK(W_c) only in the cycle that W_c rises,
  and loses it when no credit is held.
* After traffic stops the drain runs in one fixed order, and before the stop
  every interleaving is explored.
* The pick keeps the write-back slot free even when the write-back is
  cancelled, as the plan states no exception.
* The forward select of a new operation is set when the pick register holds a
  WRITE_MASKED to the same word.

Results
=======

Both runs were made with ``make model`` on four threads, on a machine that
other jobs were loading at the same time.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 15 35

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - step_order
     - 3,567,470
     - 21,629,676
     - 157 to 163 s
     - no error
   * - tile_pipe
     - 381,944
     - 2,181,832
     - 26 to 31 s
     - no error

The whole target took 3 min 14 s with generation and compilation. ``make
model-earlier-rules`` took 63 s, and each of its runs found its error within
a few thousand states.

Counterexamples
---------------

Every switch set to false gives an error. The step-ordering switches restore
the plan's earlier rules and the last one the rule of `Findings`_, and the
pipeline switches remove a bypass or stall. Steps below are given as s, s+1
and so on, because the model shows them relative to the least live step.

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 32

   * - Switch set to false
     - Case
     - Error
     - Fixed by
   * - USE_EFFECTIVE_STEP
     - S1
     - legal traffic drains
     - effective step
   * - USE_SIGNED_W
     - S2
     - W never passes a source
     - W from signed differences
   * - USE_LAST_SENT_VALID
     - S2
     - legal traffic drains
     - valid bit of last_sent
   * - USE_MARK_RETRY
     - R2
     - legal traffic drains
     - MARK(W_c) whenever W_c lies above last_sent
   * - USE_ENABLE_START
     - S3
     - link lane stream went back in step
     - start at the greatest of W and last_sent
   * - USE_START_FROM_LANE
     - M1
     - link lane stream went back in step
     - start at last_sent when W is not valid
   * - USE_FORWARD
     - pipeline
     - read returned a value other than the reference
     - one-cycle forward
   * - USE_CANCEL
     - pipeline
     - read returned a value other than the reference
     - write-back cancel
   * - USE_WRITE_BACK_SLOT
     - pipeline
     - array port used twice in one cycle
     - no pick into the write-back slot

Case IDs are those of the design review. Each step-ordering counterexample
below is also a directed case of the testbench. S1 is in the runs order and
core_reset, S2 in core_reset and regs, R2 and S3 in link, and M1 in core_reset.

**S1.** After a reset pc0's first request is a remote WRITE at step s+1. It
waits in pc0's input stage, and pc0 has no watermark yet, so W_c stays
invalid and the merge never takes it. pc0's final MARK cannot enter behind
it. A run that allows remote requests only after pc0 is valid gives the case
of the design review. A local WRITE at s sets pc0's watermark, the remote
WRITE at s+1 waits, and W_c stays at s, which the head never equals.

**S2, W.** After a reset the board is at step 4095 and W holds its reset
value 0. pc0 sends MARK(0), past the wrap, and lrx0 sends a READ at 4095.
Both wait, so both are valid, and the earlier rule gives W = 0 + least(0,
4095) = 0. W then lies above lrx0, and a pc0 READ at step 0 could be issued
before a later lrx0 WRITE at 4095.

**S2, lane.** After a reset with the board at step 0, last_sent holds its
reset value 0 and counts as valid. Traffic stops and every source sends
MARK(0). W_c = 0 is not above last_sent, so MARK(0) never leaves. With 12-bit
steps the first marker is lost in the same way whenever W_c is 0 or lies
2,048 or more steps above 0.

**R2.** ltx0 holds one credit. pc0's local WRITE at s makes W_c valid, and
MARK(s) leaves with that credit. pc0's MARK(s+1) then raises W_c while no
credit is held, and MARK(s+1) is lost. Traffic stops, the credit returns, W_c
never rises again and the far end stays at s.

**S3.** pc0's local WRITE at s+1 and lrx0's READ at s wait in their input
stages, so W = s and W_c = s+1, and ltx0 sends MARK(s+1). pc1 is enabled at W
= s and sends a remote WRITE at s. W_c falls to s, and ltx0 sends the WRITE
after MARK(s+1).

**Pipeline.** Without the forward, a WRITE_MASKED of word 0 (data 11, mask
10) is followed by a READ of word 0 in the next cycle. The READ's A reads the
array before the write-back and returns 00 instead of 10. Without the cancel,
a WRITE_MASKED of word 1 (data 00, mask 01) is followed by a full WRITE of 01.
The write-back of 00 lands after the full write, and a later READ returns 00.
Without the free slot, any operation picked two cycles after a WRITE_MASKED
meets its write-back at the array.

Findings
--------

**Cluster port enabled while W is not valid (M1 and M2).** The plan starts a cluster port
not valid when W is not valid, with no lower bound on its steps. W is not
valid while lrx0 has sent nothing since reset, but the merge may already have
sent requests. In the trace pc0's remote WRITE at s+1 leaves on ltx0, pc1 is
enabled, and its remote WRITE at s follows on the same lane. The model starts
such a port at the greatest valid last_sent of the merges, and starts it not
valid only when no last_sent is valid either. With that rule it finds no
error. Note that software must know the start value to send nothing below
it, while STATUS shows only W. The plan and the interface specification now
take this rule, and register LINK_STEP shows each merge's last_sent.

**Window and the lane (M3).** With the far end's last step left out of the live
steps, pc0 raises W_c by markers while ltx0 sends nothing, as it would while
waiting for a credit. Once W_c lies more than the window above last_sent, the
signed comparison no longer finds W_c above it, no marker leaves and the
drain fails. In the design this happens if W_c runs 2,048 steps past the last
step sent on a link transmit port. The window rule must therefore count that
step as live, or the cluster ports must be held back before W_c gets that far.
The design does the second: the step floor counts each merge's last_sent and
holds the ports, and W_c is clamped to F + 2047.
