===============
Urukan-DMU plan
===============

Urukan-DMU is the design-memory access unit of the emulator interconnect chip.
Each emulator board carries 16 interconnect chips with one DMU each, and the
small and medium design memories of the emulated design are striped across
them. The memory compiler turns every design cycle's reads and writes into
stepped requests, and each DMU serves the requests for the words that its chip
owns.

Requests arrive on four processor-cluster ports (pc0 to pc3) and two
board-link receive ports (lrx0, lrx1). The top decodes the owner of each
address. It forwards a remote-owned request to one of two credit-based link
transmit ports (ltx0, ltx1) and passes a local one across a crossbar of six
sources to the bank tiles. Each tile holds 8 KB in four 256x64 SRAMs and
serves its requests in design-step order, so that a read sees every write of an
earlier step from every source on every chip. Read data returns with its 12-bit
slot index through a reply crossbar to one of four slot-write ports (sw0 to
sw3) or to a link transmit port. The configuration and status registers sit on
AHB-Lite.

The tile follows the remote-access engine that is split into a request half
and a reply half ("Simultaneous Multithreading Support in Embedded Distributed
Memory MPSoCs", section 3.2). Its request queues and its reply queue let the
owner accept the next request while a reply drains.

The block is closed in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) on the approved
cell list. With eight tiles it has 32 SRAM macros and about 185,000 cells at
synthesis (the tile's 18,999 and the top's own 32,733 at cee13d6, with the
held-step compare and the step floor; 169,000 in runs tile-synth-1 and
top-synth-2), and 236,434 routed (tile-route-11 and top-final-12), against the
211,000 first planned. The ports, words, registers and the outcome of every collision are
specified in the interface specification.

Levels
======

The tile is hardened once and placed TILES times inside the top. TILES is the
sizing parameter of dmu_top and is 6 or 8, because the floorplan needs two
equal rows. It was set to 8 at the first synthesis by the rule in `Sizing`_.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Macros
     - Routing layers
   * - Tile
     - dmu_tile
     - TILES (8)
     - 24,000 planned, 17,427 measured (run tile-synth-1), per tile
     - four fakeram_256x64
     - M1 to M5
   * - Top
     - dmu_top
     - 1
     - 19,000 planned, 29,448 measured (run top-synth-2), own logic
     - TILES hardened tiles
     - M1 to M7

M8 and M9 carry power only. dmu_top instantiates dmu_tile with no parameter
overridden. Each level has its own sign-off configuration (dmu_tile and
dmu_top), and both have the modes func and shift.

Packets
=======

Every request channel carries the same 112-bit request word. It holds an
operation (MARK, READ, WRITE or WRITE_MASKED), a 12-bit design step, a 20-bit
word address, the origin chip and port, an 8-bit byte mask and a 64-bit
payload. A READ carries its slot index and a 2-bit epoch in the payload. The
DMU fills the origin fields of every request that enters on a cluster port, and
the epoch of every cluster READ, from its own registers.

Every reply channel carries the same 85-bit reply word, which holds the read
data, the slot, the origin, an error bit and the epoch copied from the READ.

A local request reaches its tile as a 102-bit tile word, in which the decoded
bank and row replace the address. The bit positions of all three words are
given in the interface specification.

Decode
======

Decode takes place in the port stage and uses registers CHIP_ID and STRIPE.
STRIPE (k, 0 to 7) selects the four address bits addr[k+3:k] that name the
owner chip, so a design memory can be striped across the 16 chips in units of
1 to 128 words. The other 16 address bits, in order, form the local word index.

With eight tiles the three low index bits select the tile, so consecutive
words of a stripe fall in different tiles and a burst spreads over all of them.
The next two bits select the bank and the eight after them the row. With six
tiles the tile is the index modulo 6 and the quotient gives bank and row, so
the map has no holes. The division by 6 is a constant division and is done in
the decode stage. An index beyond the tiles' capacity is a decode error.

A request from a cluster port whose owner is another chip goes to the link
transmit port that register ROUTE gives for that chip. A request from a link
receive port whose owner is another chip is misrouted. Decode errors and
misrouted requests are counted in status registers. A READ among them still
gets a reply with its error bit set, produced by the error-reply unit, so that
its slot is written. A WRITE among them is dropped.

Each source's input stage is the port register (the head), its skid entry and
a decode stage behind the head. The head is decoded in the cycle after it
loads. With eight tiles a local request leaves from the head in that cycle,
and a MARK is consumed there. Every other request moves into the decode stage
with its decode flags, so the head takes the next request at once. From the
decode stage a remote request goes to a link merge and a failed READ to the
error-reply unit, and a failed WRITE is dropped. A port therefore takes one
request per cycle, local or remote, while what lies behind it can take them.
With six tiles every request passes the decode stage, because the division
needs the second cycle.

A request or MARK may leave the head ahead of the request in the decode stage
only when both have the same step. The watermark follows the older of the two,
so it would otherwise fall back below a step that had already left.

Step ordering
=============

Step order is the main job of the block. A read must see every write of a
lower step from every source and every chip, and no tile may issue a request
before every source that could still send a lower step has passed it.

Sources and watermarks
----------------------

Sources are numbered j = 0 to 3 for pc0 to pc3 and j = 4 and 5 for lrx0 and
lrx1. Every source presents its requests in non-decreasing step order, modulo
4096, and the live steps of all sources lie within 2,047 of each other. A MARK
with step s states that the source will send nothing below s. The sources
cannot see how long a request waits in a tile, so the block bounds the steps
that it holds itself (see `Step floor`_).

The watermark unit keeps a watermark wm_j and a valid bit v_j for each source.
wm_j is the step of the last request or MARK that left the source's input
stage, whether into a tile lane, into a link merge, as a consumed MARK or as a
dropped request. Reset clears every v_j.

The effective step e_j of a source is the step of the oldest request that
waits in its input stage if there is one, and wm_j otherwise. e_j is valid
when v_j is set or a request waits. A waiting request must count, or a cluster
port whose request waits for a link merge can hold that merge's watermark
below the request's step forever.

The global watermark W is the least e_j over the sources that SRC_MASK
enables. It is valid only when the e_j of every enabled source is valid. The
least is found from signed 12-bit differences between the sources' effective
steps, each clamped against the step floor, with no earlier W as a
reference, because after a reset no earlier value has a meaning. W reaches the tiles through a pipeline exactly as long as the
request path from the input stage to the tile queue, so no tile sees a
watermark before the requests that it covers.

Step floor
----------

Every step that is compared as a signed 12-bit difference must lie within
2,047 of every step that it is compared with. A request can wait in a tile
without limit (a READ waiting for a link reply credit, or W held by a source
that has not sent), and a request or MARK can wait in its input stage (a
remote request without a link credit, or a head held at the floor), while the
other sources move on. The step floor F is the signed least of the steps that
the block still holds or compares, and the block keeps all of them in
[F, F + 2047].

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term of F
     - Counted while
   * - held_step of each tile, the least head over its six queues, MARKs
       included, registered in the tile and again on arrival at the hub
     - held_valid, some queue of the tile is not empty
   * - the least over the sources, delayed by DW cycles: W, or while W is not
       valid the least e_j over the counted sources that have sent
     - some counted source had a valid e_j
   * - the bound B for a source that has not sent (below)
     - W, now or DW cycles earlier, was not valid, and the delayed least is
       counted
   * - last_sent of each merge
     - last_sent is valid

F is found in two register levels (tiles 0 to 3, tiles 4 to 7, and the
delayed least with B and both last_sent values, each a four-input signed
least, then the least of the three). F + 2047 is registered with it. F is
valid once the delayed least has entered it. The held steps and last_sent
arrive sooner, and a source that has just sent its first step may lie below
them.

F in cycle c is taken from the arrival registers of cycle c - 2 and the least
of cycle c - 2 - DW. A word that leaves an input stage in cycle t is covered by
the least of cycle t + 1 at the latest. It passes the request lane register
and the tile's lane register, is the queue head or behind one from t + 3, is
in the tile's held register at t + 4 and in the arrival register at t + 5, so
it counts in F from t + 7. Up to t + 6 the least must be from cycle t + 1 or
earlier, which needs DW >= 3. A word for a merge is in last_sent from t + 1
and counts from t + 3. DW is 5, two cycles of margin. The assertions
held_in_window, step_in_window and link_in_window in the watermark unit check
every arrived held_step, the least and each last_sent against F while F is
valid. With DW = 1 held_in_window fires in the testbench (random, seed 11).

The head of each port's input stage, request or MARK for any destination, may
leave only while (step - F) mod 4096 < 2048. Before F is first valid after a
reset, a head may leave only while no source has sent, so the first steps
leave once placed and the ports hold everything behind them for the few
cycles that F takes. A held head stays counted in the port's effective step, and the port's
ready falls when its skid entry fills. Each effective step is clamped before
the pick of the least and before the compare registers: a value with
(e_j - F) mod 4096 >= 2048 is taken as F + 2047. Every clamped step then lies
in [F, F + 2047], so the signed order of any two is exact, and W and W_c never
exceed F + 2047. The unclamped steps would not do for the pick, because a
port whose head waits keeps its effective step while the others move on, and
their order could then be cyclic. W keeps moving while a head is held, the
held requests become due, F rises, and the head leaves. W and W_c are given
out only from steps clamped against a valid F.

The compare at the head is exact only while the head lies below F + 4096. By
the contract's first rule a head lies at most 2,047 steps above its source's
previous request or MARK, which left under this rule and so lay below
F + 2048. F does not fall while W is valid, so the head lies below F + 4095.
A source that steps 4,094 past its previous step breaks the first rule,
because that difference reads as -2. A first step has no previous step and is
placed as described under `First steps`_ before the compare is used.

While W is not valid, an enabled source that has not sent has no live step,
and its first step may lie below the steps that the tiles hold. The
contract's second rule places that step within 2,047 of the live step of
every source that has sent, so at or above e_j - 2047 for each of them,
because e_j never lies above its source's live step. B is the greatest such
e_j less 2047. The greatest is taken from the offsets (e_j - F) mod 4096,
which are exact because no e_j lies below F (before F is valid, from the
offsets above the registered least less 2047). F is therefore at or below the
first step, and the tiles' held requests become due as soon as it has sent
and been placed.

First steps
^^^^^^^^^^^

A first step is a source's first request or MARK after a core reset, or after
a start while its port is empty. Behind heads held at the floor the other
sources' live steps can lie in skid entries up to 6,141 above F, and the
contract's second rule lets the first step lie 2,047 above those, so up to
8,188 above F, where a 12-bit difference reads it wrong.

The watermark unit marks a source fresh from a core reset or such a start
until its first step is near or placed. Most first steps are near. Each cycle
the unit registers whether a source that has sent has its live step less than
2,048 above F, from the distance p + ((L - e) mod 4096) below, and whether
such a source took nothing in that cycle. A first step
lies within 2,047 of the live step that every source which has sent had when
it was sent, and of any later one, so if such a source was that close in the
previous cycle and F has not fallen since, the first step lies less than
4,096 above F and its 12-bit difference is exact. It then counts in e_j and
leaves like any other head, in its first cycle. A source whose live step
changed in the cycle in which the port took the first step does not count
for it in that cycle, because the registered distance is older than the
first step.

A first step that is not near is placed. The port holds a fresh source's head
and keeps its ready low behind it, so the source's live step stays that first
step, and the unit leaves the step out of e_j. With six tiles, where requests
leave from the decode stage, a first request that is not yet near or placed
moves into that stage as its 12 bits read, unless it is already known far,
and the stage holds it instead until it is near or placed and lies less than
2,048 above F. Placement takes two cycles:

1. Once F is valid, the unit picks as reference r the lowest numbered counted
   source that has sent and is not fresh. It registers the reference's
   position p = e_r - F (15 bits), its live step L_r (the newest entry in its
   port, else its last step), e_r, and the gap (s - L_r) mod 4096 of every
   fresh source.
2. It forms d = p + ((L_r - e_r) mod 4096) + gap - (F - F'), with the gap
   taken as signed and F' the previous cycle's F. L_r - e_r lies in [0, 4094],
   because a port holds at most three entries in step order, and the contract
   keeps the gap within 2,047, so d is the first step's exact distance above
   the current F.

A step with d < 4096 then counts like any other, and the 12-bit compare is
exact for it. A step with d >= 4096 is far: it stays held, it is clamped to
F + 2047, and B takes 4094 as its offset. Its distance follows F (d less
F - F' every cycle) until it is below 4096. F rises by at most 2,047 a cycle,
because the delayed least counts in it and lies in [F, F + 2047], so a far
flag that is one cycle late still marks a step at least 2,049 above F. With no
reference, when no other source has sent, the step is near as it reads. The
assertion first_above_floor checks that no placed first step lies below F,
and first_near that the placement's distance, one cycle on, keeps every near
step in [F, F + 4095].

Tile issue
----------

A tile issues the head of one of its six queues when that head has the least
step among the heads of the non-empty queues, and its step is at most W, with
W valid. Steps are compared as signed 12-bit differences. Heads of equal step
are taken in rotating order. A READ also needs a free entry in the reply queue.
Requests of one source to one tile therefore keep their arrival order, and
requests of the same step from different sources may meet on one word in
either order.

Link merge
----------

Each link transmit port has a merge that carries the remote-owned requests
that ROUTE sends to it. The merge's watermark W_c is the least e_j over the
enabled cluster ports. The merge sends the request in the decode stage of
cluster port p when that request is routed to this port, its step equals W_c,
the lane is free and a request credit is held. Requests of equal step are
taken in rotating order.

The merge finds the least step in a register that the watermark unit loads
each cycle, so it can send a request only if its step was the port's
effective step in the cycle before. A request that enters the decode stage
behind one of another step therefore waits one cycle, and a port streams one
remote request per cycle as long as the step stays the same.

The merge keeps last_sent, the step that it sent last, and a valid bit that
reset clears. It sends MARK(W_c) when W_c is valid, last_sent is not valid or
lies below W_c, the lane is free and a credit is held. The rule is a
comparison, not an event, so a marker that cannot leave for lack of a credit
leaves as soon as a credit returns. Such a MARK carries op 0 and step W_c, and
every other field is 0. With no cluster port counted, W_c is W, so the link
transmit ports keep sending markers while only the link receive ports move W.
A cluster port enabled later starts at W or above, so such a marker promises
nothing that it could break, and last_sent stays within the window of F.

A MARK from a cluster port updates that port's watermark and is consumed in
the top. A MARK from a link receive port updates that port's watermark only. No
MARK reaches a tile or is forwarded, because every merge makes its own markers.

Sources enabled while running
-----------------------------

A source that SRC_MASK enables while CTRL.enable is set takes a start value as
its watermark, and it must send nothing below that value. A link receive port
starts at W, and starts not valid if W is not valid. A cluster port starts at
the signed greatest of W, if valid, and the valid last_sent of each merge, so
that no request or marker already sent to another chip is broken. It starts
not valid only if none of these is valid. W alone is not enough for a cluster
port, because W stays not valid while a link receive port has sent nothing
since reset, and the merges may have sent steps in that time.

The watermark unit holds the merges for four cycles while it takes the start
value, so that last_sent does not move meanwhile. last_sent counts in F
whenever it is valid, and while no cluster port is enabled the merges move it
with MARK(W), so W and every valid last_sent lie in the window of F and their
signed greatest is exact. Register LINK_STEP shows each merge's last_sent and
its valid bit, and STATUS shows W, so that software can find the start value
and keep the new source at or above it.

Board network
-------------

The board network is outside the block, and the interface specification
states what the DMU requires of it. Each link receive port must carry one
stream in non-decreasing step order, and MARK(s) on it must cover every chip
that feeds the port. The network builds such streams with the same merge rule
at each hop, from the ordered and marked streams that every DMU's link transmit
ports emit.

Channels, credits and deadlock
==============================

Requests and replies never share a channel. Each link receive port is a
request lane and a reply lane, both valid/ready. Each link transmit port is a
request lane and a reply lane, each with its own credit counter and credit
input, and one output ltxN_up. The counters are 0 when ltxN_up rises. The far
end then returns one credit for each free buffer entry, and it discards
whatever it held when ltxN_up fell. ltxN_up is low while the core is in reset
or CTRL.enable is clear. A word is registered for the next edge, so each lane
sends only while the value that ltxN_up takes at that edge is 1. A word that
cannot leave waits in its port stage or reply buffer until the far end has
returned credits.

Inside the block every transfer is backed by a credit or a ready. The top
holds a credit counter of depth 8 for each source's queue in each tile
(TILES x 6 counters), and the tile returns one credit for every entry that it
dequeues. Each tile holds credits for its input buffer in the reply crossbar.

The argument for deadlock freedom runs from the replies back to the requests.

* Slot-write ports have no ready, because the cluster's slot memory always
  accepts a write to a slot that it allocated. Replies to the slot-write ports
  therefore always drain.
* Replies to the link transmit ports drain while the far ends return credits,
  which the board network must do.
* Reply queues therefore drain, and a tile issues every head that W allows.
* W advances while every enabled source keeps sending requests or MARKs. The
  merges carry W_c to the other chips as markers, whatever the request lanes
  hold, and the effective step stops a waiting cluster head from holding W_c
  below its own step.
* A head held by the step floor counts in W at F + 2047, so W still reaches
  every held request, the tiles drain them and F rises past the head's step
  minus 2,047.
* Error replies have their own source in the reply crossbar with a small FIFO.
  When the FIFO is full the port stages wait, so a failed READ neither blocks a
  lane nor loses its reply.

The step-ordering protocol and the tile pipeline are model-checked for order,
data and deadlock (see `Verification`_).

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Function
     - Estimate (cells)
   * - port_in (6)
     - input register, decode and decode stage, origin and epoch fill, MARK
       handling
     - 2,500
   * - req_lanes
     - lane registers for each source, broadcast to every tile, lane credit
       counters (TILES x 6, depth 8)
     - 3,500
   * - link_merge (2)
     - step-ordered merge, markers, request credit counter
     - 2,000
   * - watermark
     - source watermarks and valid bits, W, W_c, matched pipeline, step floor
       and clamp
     - 700
   * - err_rsp
     - error replies for failed READs, small FIFO that holds back port_in
     - 500
   * - rsp_xbar
     - TILES + 3 sources (tiles, two link reply lanes, err_rsp) to six
       destinations, round robin per destination, reply credit counters
     - 6,000
   * - regs
     - AHB-Lite slave on ahb_hclk, handshake crossing, core-domain registers
       and counters
     - 1,500
   * - trace_pipe
     - two stages of 384 flops and their port buffers
     - 1,600
   * - clocks and resets
     - reset synchronizers, tile reset stages, clock-gate and synchronizer
       wrappers
     - 200
   * - Total
     -
     - 18,500

The units add up to 18,500 cells against the 19,000 that the specification
plans for the top's own logic. The top's own logic measured 29,448 cells at
synthesis (run top-synth-2), and `Sizing`_ gives the reasons.

Tile units
==========

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Function
     - Estimate (cells)
   * - lane_in
     - registers for the six incoming lanes
     - 700
   * - src_queue (6)
     - 8 entries of 102 bits each, clock-gated entries, credit return
     - 9,000
   * - step_pick
     - least-step head, watermark check, reply space, masked-write slot
     - 1,500
   * - bank_pipe
     - four SRAM wrappers, merge register, forward, hold buffers on the SRAM
       inputs
     - 3,000
   * - reply_queue
     - 8 entries of 85 bits, credit-based output
     - 1,400
   * - control and status
     - credit and status counters, reset, scan, least held step
     - 800
   * - Total
     -
     - 16,400

The units add up to 16,400 cells. The floorplan was first sized from the
specification's 24,000 cells per tile, which is the larger figure, and then
resized after the tile measured 17,427 cells at synthesis (run tile-synth-1).
About 6,800 of the planned cells are flops, of which the queues hold 4,896.

Queue depth 8 covers the credit loop of about 6 cycles between the top's lane
register and the tile's dequeue, so one source can stream to one tile at full
rate. Only control state (valid bits, pointers, credits, counters and state
machines) has a reset, so data flops need no reset gate.

Tile pipeline
=============

The tile pipeline has four stages.

* In P the pick loads the pick register.
* In A the pick register drives the SRAM, which captures at the end of the
  cycle.
* In D the SRAM read data, valid 218 ps after the clock at TT (240 ps with the
  10% derate of a typical-only view), passes the forward multiplexer and is
  registered. A masked write merges its bytes into the merge register.
* In W the merge register is written back to the SRAM.

A tile serves one READ or WRITE per cycle. A masked write uses the array in its
A cycle and again two cycles later, and the pick issues nothing into that
second slot, so it takes two cycles of the array.

An operation on the same word issued in the cycle after a masked write would
read stale data from the array, so its D stage takes the merge register
instead. That forward takes one cycle, as the specification fixes. A full
write to the same word in that cycle cancels the pending write-back. A READ
reserves its reply-queue entry at pick.

The SRAM is fakeram_256x64, single port, with read data valid in the cycle
after the access. It sits behind a wrapper module. The kit's simulation model
ORs a write into the array, and the wrapper's simulation behaves as a plain
write.

Latency
=======

The latency of a local READ without contention is counted in core_clk edges,
from the edge at which pcN_valid and pcN_ready are both high to the edge at
which the cluster samples swN_valid high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register loaded
   * - 0
     - port register (the request is accepted)
   * - 1
     - decode and lane register
   * - 2
     - tile lane_in register
   * - 3
     - queue entry
   * - 4
     - pick register
   * - 5
     - SRAM access
   * - 6
     - read data register
   * - 7
     - reply queue and tile output register
   * - 8
     - rsp_xbar input register
   * - 9
     - rsp_xbar output register
   * - 10
     - swN port register
   * - 11
     - none, the cluster samples swN_valid

The latency is 11 cycles, within the specification's limit of 12. With six
tiles the decode stage adds a cycle, so the latency is 12. With eight tiles the
spare cycle may buy one retiming stage if placed timing needs it. The testbench
prints it as FIGURE read_latency_cycles.

A source's first READ after a core reset or a start has the same latency when
its step is near (see `First steps`_), which the latency run measures after a
core reset and after a start (FIGURE first_read_latency_cycles). When every
source that lies near the floor took a request or MARK in the cycle in which
the port took the READ, the READ is known near a cycle later. With eight tiles
it then leaves a cycle later, in 12 cycles. With six tiles it has moved into
the decode stage meanwhile, so it still takes 12 (FIGURE
first_read_busy_latency_cycles). When no source that has sent lies near, as
when the other sources' requests wait at the floor, placement adds two
cycles. After a core reset, a READ that comes before the step floor is valid
waits for it.

Throughput
==========

A tile serves one READ or full write per cycle and a masked write in two. The
six sources inject at most six requests per cycle against a peak of eight at
the tiles.

The sustained workload run has all six sources offering a request every cycle,
with addresses drawn uniformly at random from the local words, READs and full
writes only, and steps advancing every 64 requests per source. It prints FIGURE
req_per_kcycle, the requests accepted per 1000 cycles over its steady window.
The goal is at least 5,400, which is 90% of the ports' peak, and applies to
TILES = 8. The same run gives the activity for power. With 6 tiles every tile
would carry a full load, so the goal would then be at risk.

A cluster port sends remote requests at the same rate. In the link run pc0
streams remote writes to ltx0, whose far end returns every credit at once,
with steps advancing every 64 writes and the other cluster ports already past
the stream's last step. The run prints FIGURE remote_req_per_kcycle, the
requests that ltx0 carries per 1000 cycles, and fails under 950. It reads 984,
one cycle being lost at each change of step (`Link merge`_).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk
     - ahb_hclk
     - scan_en
     - test_mode
     - Purpose
   * - func
     - 0.909 ns
     - 4.0 ns, asynchronous
     - 0
     - 0
     - normal operation
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1
     - scan shift

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both
modes. Timing is signed off at SS (0.63 V, 100 C) with OCV, and hold also at
FF.

The two clocks meet only in the register block. The AHB side holds the bus
interface alone and reaches the core-domain registers through a request and
acknowledge handshake with two-flop synchronizers. The held data is a
qualified crossing.

Each reset (core_rst_n, ahb_hresetn) is asserted asynchronously and released
through a two-stage synchronizer of DFFASRHQNx1_ASAP7_75t_R cells behind a
wrapper. In shift mode test_mode bypasses the synchronizers. Control state has
a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Data
flops, queue payloads and the trace stages have no reset. The core reset
reaches each tile through a register stage in the top, one
DFFASRHQNx1_ASAP7_75t_R cell per tile behind a wrapper, which the synchronized
core reset sets at once and which releases one core_clk cycle after it. A tile
is therefore in reset from the first core_clk edge at which core_rst_n is low,
whatever state its flops start in, and it uses the reset synchronously. The
ready, valid and up outputs of the core ports come from flops with a
synchronous reset, so each is ANDed with the synchronized core reset at the
port and is low from that same edge. A copy of the synchronizer (port_reset)
drives only these 18 gates, because the core reset's own tree reached the die
edge up to 191 ps after the output budget at global route. The path from
core_rst_n through the synchronizer's asynchronous set to the outputs is held
to one core_clk period less the output budget by the bound on core_rst_n.

The bus side sees the core reset through a third synchronizer on ahb_hclk
(core_alive), and a fourth, fed by core_alive and never bypassed, holds the
register request low from the moment the core reset asserts until four
ahb_hclk periods after it ends. A request launched just before the bus side
notices a short core reset therefore never reaches the released core, and the
access ends with ERROR and changes no register. The request flop is a
DFFASRHQNx1_ASAP7_75t_R cell and is not scanned.

A core reset alone empties every queue, clears watermarks, credits and the
merges' last_sent, and returns the registers to their defaults. An AHB reset
alone leaves the core running with its registers as they are and aborts the
access in flight. A write whose request has reached the core domain (from one
ahb_hclk cycle after its address phase) may still take effect, so software
repeats the aborted access. The trace bus passes through either reset
unchanged. The interface specification gives the full behaviour.

The design has full scan and clock gating throughout. Chains never mix
clocks, so no lock-up latch is needed. Each tile has four chains on core_clk.
The top has three chains on core_clk and one on ahb_hclk, so scan_in and
scan_out are 4 x TILES + 4 bits wide. Reset synchronizer and tile reset flops
are not scanned.
Clock gates are ICG cells whose SE pin is scan_en. SRAMs, clock gates and
synchronizers sit behind wrappers.

Cell list
=========

The approved list is generated at build time from the installed Liberty of
the RVT, LVT and SLVT flavors, so the kit's decks apply unchanged. The yield
review removed three groups of cells, and the script reads each group from
the Liberty as follows.

* The weakest drive of every function offered in several drives is removed.
  Two cells of one flavor have the same function when the Liberty functions
  of their output pins give the same truth tables, and for a flop, latch or
  clock gate when their storage (clock, next state, clear and preset, or
  enable and data) does as well. The drive is the number in the cell name's
  drive code, which is x followed by the drive (0.67 in HB1xp67, 1.5 in
  NAND2x1p5, 4 in BUFx4f).
* The same rule is applied to each family, which is a cell name without its
  drive code. It removes BUFx2 and CKINVDCx5p33, which share their function
  with weaker cells of another family.
* Compound cells (AO, OA, AOI, OAI, A2O1A1, O2A1O1, MAJ, FA and HA) are judged
  by the stack height of their function. The height is the largest number of
  literals in a product of the minimal sum of products of the Liberty function
  or of its complement. A height of three or more removes the cell. Simple
  NAND, NOR, AND, OR, XOR and XNOR gates are not compound cells.
* Every SLVT flop, latch and clock gate is removed.
* The kit's physical cells (tap, filler and decap), which have no Liberty
  function, stay approved.

In every other function the weakest drive is one family's weakest, so the two
drive rules differ only on the buffer and the inverter.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Function
     - Cells and drives
     - Removed by the drive rules
   * - buffer
     - HB1xp67 to HB4xp67 (0.67), BUFx2 to BUFx24 (2 to 24)
     - HB1xp67, HB2xp67, HB3xp67 and HB4xp67 (weakest of the function),
       BUFx2 (weakest of its family)
   * - inverter
     - INVxp33 to INVx13 (0.33 to 13), CKINVDCx5p33 to CKINVDCx20 (5.33 to
       20)
     - INVxp33 (weakest of the function and its family), CKINVDCx5p33
       (weakest of its family)

.. list-table::
   :header-rows: 1

   * - Flavor
     - Cells
     - Approved
     - Removed
     - Weakest drive
     - Stack height
     - SLVT storage
   * - RVT
     - 212
     - 116
     - 96
     - 50
     - 59
     - 0
   * - LVT
     - 212
     - 116
     - 96
     - 50
     - 59
     - 0
   * - SLVT
     - 212
     - 90
     - 122
     - 50
     - 59
     - 33

A cell can be removed by more than one rule. The counts include the ten
physical cells of each flavor.

The list feeds DONT_USE, the clock-tree buffer list and the hold buffer. Hold
repair therefore uses approved buffers only. The list's hold buffer is the
approved buffer with the most delay per area at the fast corner, and the
delay cells that the top's flow adds where the repair stops are the SLVT
buffers, whose slow delay is the smallest multiple of their fast delay. The
delays below are taken at 15 ps input slew and 1.5 fF load, the smaller of
rise and fall at FF and the larger at SS.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - FF delay
     - SS delay
     - Area
   * - BUFx4_ASAP7_75t_R
     - hold buffer
     - 19.8 ps
     - 40.4 ps
     - 0.102 um2
   * - BUFx4_ASAP7_75t_SL
     - long delay cell
     - 15.3 ps
     - 25.6 ps
     - 0.102 um2
   * - BUFx3_ASAP7_75t_SL
     - short delay cell
     - 10.6 ps
     - 18.1 ps
     - 0.087 um2

A script counts instances against the list at each level, and SLVT cells may
be at most 25% of each level's cells.

Floorplan
=========

The outline is about 2:1. Two rows of TILES/2 tiles lie above and below a
horizontal spine that holds the top logic and the trace flops. Top-row tiles
are placed R0 and bottom-row tiles MX, so every tile's pin edge faces the
spine. Sizes lie on the placement site (0.054 um) across and on the row
(0.27 um) up. TILES = 8 was chosen at synthesis, so the figures below are for
eight tiles.

Tile
----

Utilization is the area of standard cells, taps and macros over the core
area, measured on the routed tile without fill and decap, as OpenROAD reports
it. The specification's target is 53%, and the tile is sized for it after a
growth of 15% from synthesis to routing.

The tile was first sized from the estimate. Its 24,000 cells are about 6,800
flops of 0.38 um2 and 17,200 other cells of 0.09 um2, which is about
4,200 um2. The four SRAMs (16.72 x 42 um) take 2,809 um2. The core must
therefore be

  (4,200 x 1.15 + 2,809) / 0.53 = 14,413 um2.

The planned core was 135.00 x 106.92 um (2,500 sites by 396 rows), which is
14,434 um2 and 52.9% at the estimate, and the planned die 137.16 x 109.08 um.

The first placement on that core read 44% (run tile-place-1), because the
tile synthesized well below the estimate. The core was therefore reduced to
135.00 x 95.04 um (2,500 sites by 352 rows, 12,830 um2). The die added 1.08 um
on every side for the pins and was 137.16 x 97.20 um.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 14 20

   * - Stage
     - Core
     - Design area
     - Utilization
     - Run
   * - first placement
     - 14,434 um2 (planned core)
     -
     - 44%
     - tile-place-1
   * - global route
     - 12,830 um2
     - 6,694 um2
     - 52%
     - tile-route-1
   * - routed tile
     - 12,830 um2
     - 6,710 um2
     - 52%
     - tile-route-5
   * - routed tile, 347 rows
     - 12,648 um2
     - 6,714 um2
     - 53.09%
     - tile-route-6 and tile-route-7 (signoff-tile-6 and signoff-tile-7)

The target applies to the routed tile. At 352 rows it read 52% (tile-route-5),
so the core was sized again from that tile's design area, 6,710 / 0.53 =
12,660 um2, and drawn as 135.00 x 93.69 um (347 rows). The die is then
137.16 x 95.85 um (13,147 um2), and the routed tile reads 0.531 (tile-route-6,
routed-layout check). The tile of tile-route-7 has the same 347 rows and
reads 53.09% in sign-off (signoff-tile-7). With it the top's die is
592.056 x 292.14 um (172,963 um2, 2.03:1) with 11.016 um channels (floorplan
of run top-8).

The SRAMs stand in two stacks of two (84 um high), flush with the west and
east core edges and against the edge away from the spine. The west stack is
mirrored, so every SRAM's pins (left edge, M4) face the logic between the
stacks, which is 101.56 um wide. A strip about 11 um high runs along the pin
edge across the full width. The plan puts the lane registers and queues near
the pin edge, the pick in the middle and the bank pipes beside the SRAMs. Each
SRAM input needs hold buffers, so a band 3 um wide in front of each stack is
held at half density.

All 737 tile pins lie on the spine edge in M5, three tracks apart. The lanes
are in source order, with the reply pins at the middle and the clock pin at the
centre of the edge. The edge has 2,857 M5 tracks, of which the supply straps
take about 300, and the pins need 2,211 of the 2,557 that are left.

The plan also gave a six-tile shape, with the planned core area drawn as
160.92 x 89.64 um (2,980 sites by 332 rows) and the four SRAMs in one row
along the edge away from the spine. That shape is not drawn, because TILES = 8
was chosen at synthesis.

Top
---

The top's width is TILES/2 tile widths, TILES/2 - 1 channels and two edge
margins. Its height is two tile heights, the spine and two edge margins. Tile
corners lie on a grid of 0.432 um (eight sites and nine M5 tracks), so tile
pins land on the top's tracks. A channel of 10.8 um and an edge margin of 5 um,
rounded up to that grid, become 11.016 um and 5.184 um across, and the channel
stays within the specification's 12 um. Up, the edge margin is 5.13 um on the
row grid. The edge margins hold the port buffers of their edges.

On request (DMU_EDGE_STRIPS=1, mk/flow_top.mk; off by default, see below) the rows
of the core reach into the north and south edge margins: a strip of 16
rows (4.32 um) along each of those die edges, from 0.81 um inside the edge to the
tiles' outer edges (flow/dmu_top/geometry.tcl). Until the strips existed, the core
stopped at the tiles' outer edges, and the buffer of a north or south pin could
only stand in a channel or in the spine, up to 56 um beside its pin, driven
across the tile row (signoff-top-9: output setup -105.7 ps at sw0_slot[3] and 209
slew pins, most of them output port nets). Each strip's rails reach the grid
through one M6 strap pair of the grid's own pattern, which lies whole inside the
strip at 0.81 um (flow/dmu_top/pdn.tcl stops the floorplan if it does not), and
the M7 straps over it. The strips are a fence for the port buffers of those
edges: blocked during global placement, then each buffer stands at its pin and
every other cell, later repair buffers too, stays out (flow/dmu_top/
edge_blockages.tcl, edge_buffers.tcl). The nets between a strip and the spine
cross the tile row over the tile. The die does not grow. Built to global route
(strip-grt-7, runs/top_strips.rst), the strips cleared the output port nets but
cost the link inputs from the north edge about 100 ps: the port buffer's delay
comes on top of the wire across the tile row, and the tree stage's hold repair
puts its delay cells right after the port buffer, where legalizing leaves a weak
delay cell to drive that wire. Setup at global route read -113.9 ps against
-33.9 ps without the strips, so the flow builds without them until the input
side is arranged otherwise.

The plan drew the spine at 69 um, rounded up to the row grid as 69.12 um,
which with the planned tile gave an outline of 1.99:1. Global routing of the
top with that spine overflowed by 870 (run top-place-1), all of it on the
horizontal layers in the hub (M2 147, M4 313, M6 405). The spine was raised to
90 um, rounded up to 90.18 um, and global routing then has no overflow (run
top-place-2). With the tile of 347 rows the outline is 592.1 x 292.1 um, or
2.03:1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Eight tiles
   * - Width
     - 2 x 5.184 + 3 x 148.176 + 137.16 = 592.056 um
   * - Height
     - 2 x 5.13 + 2 x 95.85 + 90.18 = 292.14 um
   * - Tile pitch and channel
     - 148.176 um, 11.016 um
   * - Spine
     - 90.18 um (69.12 um planned)

The tile columns start at x = 5.184, 153.360, 301.536 and 449.712 um. The
bottom row starts at y = 5.13 um, the spine runs from y = 100.98 um to
191.16 um, and the top row starts at y = 191.16 um.

The traffic of all sources converges on the owner's ports, as observed for the
node that holds the shared data in "Simultaneous Multithreading Support in
Embedded Distributed Memory MPSoCs" (section 4.3). The spine's middle therefore
holds the hub, which is the six port stages, both link merges, the watermark
unit, err_rsp and the reply crossbar. The lane broadcast runs from the hub to
both ends of the spine. The register block and the crossing sit at the east
end, trace stage 1 at the west end and trace stage 2 at the east end.

The global placer does not honour a region whose cells are not in a group, and
with the trace regions as groups it diverged. The flow therefore moves each
trace-stage flop after global placement into a 12 um wide band at its end of
the spine, level with its port, together with the buffers and inverters
between the flop and the port. Each stage's 384 wires to the port are then a
few micrometres long, and the 570 um between the two stages has a whole clock
cycle.

Placement of the hub
--------------------

The placer puts the top's logic, guided by the soft blockages in the channels
and the trace stages' bands. It gathers the hub at the middle of the spine
(72% of the logic outside the trace bands within x = 240 to 360 um in run
top-place-6), and the routed top left 6,732 of its 7,204 routing-rule markers
at x = 250 to 375 um (top-route-3).

A placement from the data flow was tried and is kept as an option of the flow
(make top-place DMU_PLACE_PLAN=1, flow/dmu_top/place_plan.tcl). It holds the
flops and clock gates of each unit in a box beside the pins or tile pins that
the unit serves during global placement:

.. list-table::
   :header-rows: 1

   * - Units
     - Box in the spine
   * - port[0..3].port_in, reply slot ports 0 to 3
     - south edge, over pc0 to pc3 and sw0 to sw3
   * - port[4..5].port_in, link replies, merges, reply ports 4 and 5
     - north edge, under lrx0, lrx1, ltx0 and ltx1
   * - reply buffer, lane credits and valid bits of tile t
     - at tile t's reply pins, on its row's side
   * - lane registers, watermark, err_rsp
     - middle, between the two sides
   * - ahb_slave, regs
     - north-east, under the bus pins

It spreads the cells but not the routing (run top-place-7). At global route the
hub's usage stays at 83% against 59.5% on the rest of the spine, with 11
overflows, and setup at placement falls from -1.8 ps to -840.7 ps, because the
loops between the credit counters or reply buffers at the tiles and the port
stages or arbiters cross the spine twice in a cycle. The lane broadcast and the
replies cross the hub's sides wherever their ends stand: 1,413 wires cross each
side of the hub (612 lane words, 344 replies, 384 trace bits and 73 others),
which is 51% of the 2,790 usable M4 and M6 tracks of the spine. A register
stage per half of the spine on the lanes or the replies cuts those nets but
does not remove them, so it would not lower that count. Of the crossing wires
only the trace bus has a place outside the spine, on M6 over the tile rows,
where the redrawn grid leaves 91% of the tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - South, middle
     - pc0 to pc3 and sw0 to sw3, over the two middle columns
     - 768
   * - North, middle
     - lrx0, lrx1, ltx0 and ltx1, over the two middle columns
     - 806
   * - North, east end
     - AHB-Lite, clocks, resets, scan and test ports
     - 164
   * - West
     - trace_in, within the spine's span
     - 384
   * - East
     - trace_out, within the spine's span
     - 384

Track budget at the hub
-----------------------

The busiest vertical cut lies beside the hub, where every horizontal wire to
the four tiles of one side passes. The plan counted the wires below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Wires crossing the cut (planned)
     - Count
   * - request lanes (6 x 102 data, 6 x 4 valid)
     - 636
   * - replies of four tiles (4 x 86)
     - 344
   * - trace bus
     - 384
   * - lane and reply credits, W, reset, tile_up, scan
     - about 80
   * - Total
     - about 1,444

The placed top has more nets at the cuts on either side of the hub than the
plan counted.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Nets crossing the cut (run top-place-2)
     - In the spine
     - Over the tiles
     - Total
   * - just west of the hub
     - 1,706
     - 24
     - 1,730
   * - just east of the hub
     - 1,714
     - 53
     - 1,767

The tracks at the cut follow from the spine and tile heights as drawn.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tracks at the cut
     - Raw
     - Grid loss
     - Usable
   * - M4 in the spine (90.18 um at 0.048 um)
     - 1,878
     - 20%
     - 1,502
   * - M6 in the spine (90.18 um at 0.064 um)
     - 1,409
     - 9%
     - 1,288
   * - M6 over both tile rows (191.70 um at 0.064 um)
     - 2,995
     - 9%
     - 2,738
   * - Total
     - 6,282
     -
     - 5,528

The losses are the power grid. M4 loses about one track in five to the vias
from the M2 rails up to the M5 straps, an estimate. M6 loses the band of one
strap pair in every 10.335 um (Grid, below). Until the grid was redrawn in run
top-grid-1, M6 lost about 30% to the stacked vias from M5 to M8 under every M8
strap (1.6 um in every 5.4 um), an estimate that this table carried before.

The plan put the lanes, replies and control (about 1,060 wires) in the spine,
at 56% of the 1,908 usable tracks of a 69.12 um spine, and the trace bus on M6
over the tiles next to the spine. In run top-place-2 the trace bus routed in
the spine instead, because the stacked vias of the old grid interrupted the M6
tracks over the tiles. The 1,706 nets in the spine at the west cut take about
61% of the 2,790 usable spine tracks at 90.18 um (M4 and M6). With the redrawn
grid the M6 tracks between the strap pairs over the tiles are free of vias, and
the 2,738 of them can carry the trace bus (384 wires) at 14%.

The cluster and slot-write buses (768 wires) and the link buses (806 wires)
reach the hub vertically on M7 over the two middle columns and the middle
channel. That span is 285.34 um, or 4,458 M7 tracks, of which the M7 straps
take 19%. The two bus groups together use 44% of the 3,611 that are left.

Timing across the tile boundary
-------------------------------

Every tile port is launched or captured by a register in the hub, and the
other end is a register next to the tile pin (the lane register and lane_in,
the tile output register and the rsp_xbar input register, for example). The
farthest tile pin is about 290 um of wire from the hub, which with the hub
register's clock-to-output and the fanout of the lanes to eight tiles needs
about 300 ps at the slow corner. The top keeps 500 ps of the 909 ps cycle for
it, and the tile has the other 382 ps after the setup uncertainty.

Power and clock distribution
============================

Grid
----

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch of one rail
   * - Tile and spine
     - M1 and M2 rails
     - horizontal
     - 0.018 um
     - 0.54 um
   * - Tile
     - M5 straps
     - vertical
     - 0.12 um
     - 2.7 um
   * - Spine
     - M5 straps
     - vertical
     - 0.12 um
     - 5.4 um
   * - Top
     - M6 straps
     - horizontal
     - 0.288 um
     - 10.335 um
   * - Top
     - M7 straps
     - vertical
     - 0.288 um
     - 5.4 um
   * - Top
     - M8 straps
     - horizontal
     - 1.6 um
     - 5.1675 um
   * - Top
     - M9 straps
     - vertical
     - 2.0 um
     - 6.4 um

VDD and VSS alternate on each layer. The M5 straps are the tile's supply pins.
A rail's M5 pitch is under a third of the SRAM width (16.72 um), so at least
three straps of each rail cross every SRAM and meet its M4 supply stripes. The
spine and channels have their own M5 straps. Every layer of the top joins the
next one up where straps of the same rail cross, with arrays of small cuts, and
no via stack skips a layer. The M9 straps are the top's supply pins.

The M6 and M7 straps are 0.288 um wide, the width of the kit's wide supply
vias, which lies under the 0.64 um that M6 and M7 allow across their direction
and is an odd multiple of the 32 nm minimum. M8 and M9 carry power only and
are limited to 2 um. Wide M8 straps need 1 um between them, so VDD and VSS
alternate every 2.6 um and cover 61% of M8.

The M6 and M8 periods are laid from the middle rows of the two tile rows (y =
53.055 and 239.085 um), 186.03 um apart, which is 18 periods of 10.335 um for M6
and 36 of 5.1675 um for M8. An M6 pair and an M8 pair straddle each middle row,
VDD below and VSS above, so every tile pin has cuts up to its rail's M6 strap
0.19 um from its middle, and an M8 strap of its rail passes 1.3 um from it. The
flow derives the period from the tile placement.

Each tile pin meets the M6 straps of its rail every 10.335 um, through 8 cuts
(two columns of four under a 0.288 um strap). Each M6-to-M7 crossing has 16
cuts, each M7-to-M8 crossing 84 and each M8-to-M9 crossing 252.

The grid takes these routing tracks from the top's signal layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps in a period
     - Blocked band
     - Tracks lost
   * - M6 (0.064 um tracks)
     - one pair in 10.335 um
     - 0.848 um (0.672 um of metal and 0.088 um each side)
     - 14 of 163, or 9%
   * - M7 (0.064 um tracks)
     - one strap of each rail in 5.4 um
     - 2 x 0.464 um
     - 16 of 84, or 19%

A 32 nm wire keeps 0.072 um from a wide strap, so a strap blocks its width and
0.088 um on each side. M7 straps at 10.8 um per rail would halve M7's loss, but
the tile current would then run up to 5.4 um along the M6 strap, and the drop
rose from 1.272% to 1.743% on VDD (run top-ir-3). Between the pairs the M6 tracks over the tiles are free
of vias.

The chip feeds the block through bump pads of 16 um on a 50 um pitch for each
rail. The chip's bump map is not known at this level, so the model uses two
equal arrays of 12 x 6 pads, VSS offset from VDD by half a pitch in x and y,
centred on the block (VDD from 8.528, 9.920 um). A rail's M9 pitch of 6.4 um is
under the pad width, so at least two M9 straps of that rail lie under every
pad wherever the chip's bump grid falls. The feed is modelled as source points
every 4 um along those straps under each pad. The integration notes give the
points.

Static IR drop is at most 3% of the supply per rail. The two levels' drops
add, so the limit is shared as 0.5% inside the tile, from its M5 pins to its
cells, and 2.5% in the top, from the bumps to the tile pins and the spine's
cells. Each SRAM counts 3 mW at full rate, which is 12 mW per tile, or
0.90 W/mm2 over the tile's die. The workload run gives the rest of the power.

The two figures that sign-off reads split the drop in exactly that way. The
tile's check feeds the tile at its M5 pins as ideal sources, so its figure is
the drop from the pins to its cells. The top's check reads the tile as its
abstract, which has pins and no grid, and draws each instance's power (29.03 mW
in signoff-top-1, the tile's own run) at the tile's supply pins. It puts that
current at the middle of each M5 pin (about 1.7 mA on each of the 25 pins of a
rail), so the top's figure runs from the bumps to the tile pins and holds none
of the tile's own drop. It does hold the M5 pin from its middle to the top's
nearest cut, which is why the M6 and M8 pairs straddle the middle rows.

At 0.7 V the top draws 388 mA per rail (271.7 mW, signoff-top-1), 41.5 mA of
it in each tile, so each of the 72 bumps of a rail carries about 5.4 mA. The
2.5% share is 17.5 mV. With this grid rebuilt on the routed database of
top-final-1 the drop is 1.272% on VDD and 1.130% on VSS (run top-ir-2), where
the old grid gave 2.547% and 3.011% (signoff-top-1).

Clock distribution
------------------

core_clk enters at the east end of the north edge and runs as a trunk along
the spine. It branches to each tile's clock pin at the middle of the tile's pin
edge and to the spine's leaf clusters. The top's tree is balanced against the
tiles' own insertion delay, which the tile's timing model carries, so that
registers on either side of a tile boundary see at most 50 ps of skew.
ahb_hclk enters beside core_clk and drives only the register interface at the
east end.

The tiles hang on an H-tree of their own, with a repeater every 90 um along
each branch, fed from the end of the trunk. A delay chain on the earlier of the
two trees then brings the tiles' registers to the mean arrival of the top's
registers (top-cts-3: 834.6 ps against 841.2 ps at SS). The tree builder
balances the registers behind each clock gate among themselves but not
against the rest of the tree, so each gate whose registers come early gets
one BUFx4 on its clock input for each 25 ps (top-cts-4: 27 of 81 gates). Port
registers behind a gate then keep the port budgets, and a gate whose enable
comes from an input sees the same clock as its registers less its own branch.
The link reply port registers' gates take the port's ready as their enable,
so no reply input pin reaches a gate (see `RTL freeze`_).

RTL freeze
==========

The RTL is frozen at commit 56717d0. Its last changes came from the known-weakness list: the bus
request is held through a short core reset so that a write answered with ERROR changes no
register, and a counter clear empties the counter's event pipeline. Any later RTL change needs a
reason from a timing or sign-off report, a review or a failing test, and is listed here with that
reason and its commit. The testbench, coverage and mutants run in CI on every landing.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Reason
     - Commit
   * - The tile reset stage in dmu_top is set at once by the synchronized
       core reset and released on core_clk (dmu_reset_stage), where it was a
       plain register.
     - Sign-off's gatesim of the top (signoff-top-1) read 0 of 24. From a
       random start and from all ones the stage started released while
       core_rst_n was low, so the tiles ran their first edge on random state
       and the assertion array_slot_free fired in cycle 0 (run rtl-changes-1).
     - 65409fc
   * - top_port_in has a decode stage behind the head. Remote and failed
       requests move into it with their flags and leave from there, so the
       head takes the next request at once.
     - A cluster port sent at most one link request every two cycles, because
       its decode flags were valid a cycle after the head loaded and the head
       waited for them (a known weakness in doc/checks.rst). A valid/ready port
       must take one request per cycle while the lane has credit. The link
       run measured 500 remote requests per 1000 cycles (run rtl-changes-1).
     - 7e6d00b
   * - The reply port register of each link receive port (top_rsp_xbar) loads
       whenever the port is ready; its clock gate's enable is the port's
       ready alone, where it was ready and lrxN_rsp_valid.
     - Sign-off of the top (signoff-top-4) read setup -77.7 ps at SS from
       lrx0_rsp_valid into that gate's enable: the gate's clock is 216.9 ps
       ahead of its registers' and its setup is 72 ps, and the timing ECO's
       repair and a straightened path left -74 to -79 ps (top-eco-9,
       top-eco-10). The registered valid alone marks a reply, so the enable
       need not see the pin (run rtl-changes-2).
     - de7877b
   * - top_link_credit holds its ok low while the value that ltxN_up takes
       at the next edge (link_up_next in dmu_top) is 0, so the request
       merges and the link reply lanes send nothing then.
     - With CTRL.enable cleared under traffic, a request or reply word left
       at the edge where ltxN_up fell and at the edge after it, because the
       credit count is cleared only after ltxN_up is seen low. The far end
       has dropped its buffer by then, so the word was lost. The link run
       failed with a request on ltx0 while the link was down.
     - e80a55b
   * - pcN_ready, lrxN_req_ready, lrxN_rsp_ready, swN_valid, ltxN_req_valid,
       ltxN_rsp_valid and ltxN_up are ANDed in dmu_top with the synchronized
       core reset.
     - These flops have a synchronous reset and kept their values at the
       first core_clk edge of a core reset, where the interface
       specification has them low. A request presented at that edge was
       taken and then dropped. The core_reset and regs runs failed with
       every request port ready at that edge. The gates take a copy of the
       synchronizer (port_reset) of their own, because at the top's global
       route the shared core reset's tree left these outputs up to 191 ps
       late.
     - e80a55b, cee13d6
   * - Each tile reports the least step of its queue heads (held_step,
       held_valid). The watermark unit keeps the step floor F, a port's head
       leaves only while it lies less than 2,048 steps above F, and each
       effective step is clamped to F + 2047 before W and W_c are taken (see
       `Step floor`_).
     - A request that waits in a tile while W moves 2,048 steps past it read
       as above W, and the tile stopped for good. The capacity run's held
       steps cases failed with 6 and 3 reads never answered before the change.
     - 814bc27, 2d5e02d
   * - The watermark unit picks the least source from the clamped steps,
       keeps F while W is not valid (the delayed least over the sources that
       have sent and the bound B), counts last_sent in F whenever it is valid,
       and makes W_c equal to W while no cluster port is counted. F is valid
       only with the sources' least in it, W and W_c are given out only from
       clamped steps, and the ports hold every head behind the first steps
       until F is valid (see `Step floor`_).
     - Three inputs that keep the step-ordering contract still put held or
       compared steps 2,048 or more apart. A remote WRITE that waited in pc1
       for a link credit made the sources' order cyclic, so W read 0 and ltx1
       sent a MARK above that WRITE. With lrx1 silent after a reset, MARKs
       carried the other sources 2,100 past a queued READ, which was never
       answered. With no cluster port enabled, W ran 2,100 past the links'
       last steps, and the start value read a stale last_sent as 1,996 above
       W. Held steps D (capacity run), E (core_reset) and F (link) and the
       random runs' wide-spread phase failed before the change.
     - 62f9a26
   * - A source's first request or MARK after a core reset or a start waits
       two cycles in its port, with ready low, while the watermark unit places
       it against the live step of a source that has sent. A first step
       4,096 or more above F stays held and clamped until F is within reach
       (see `First steps`_). The ports report their live steps.
     - While W was not valid, the other sources' skid entries could lie
       4,000 above a READ queued in a tile, and lrx1's first step 200 above
       them read modulo 4096 as 103 above F. It passed the gate, lrx1's READ
       was answered before a lower WRITE of pc0, and the block stopped. Held
       steps G and H (core_reset run) failed before the change at both TILES.
     - 4dbb75b
   * - A first step that a source near the floor bounds is near: it counts
       and leaves in its first cycle, and only the others are placed. The
       ports report when their live step moves. With six tiles a first
       request waits in the decode stage rather than at the head.
     - The placement's two cycles added to every first READ: 13 cycles with
       eight tiles and 14 with six, against the limit of 12. The latency run's
       first READs after the core reset and after a start failed before the
       change, and with six tiles a first READ beside five MARKs took 13.
     - e546199, c0876ed, f1f1d63, fc20a63

The outline that joins the specification's limits at freeze follows from the tile sized for 53%
utilization and the floorplan of the top:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - dmu_tile
     - 137.16
     - 97.20
     - 13,332
   * - dmu_top (die)
     - 592.056
     - 294.84
     - 174,562

After the freeze the tile lost five rows to meet 53% (see `Tile`_), so the
tile is 137.16 x 95.85 um (13,147 um2, 347 rows, 53.09% in signoff-tile-7)
and the die 592.056 x 292.14 um (172,963 um2), both inside the outline of the
freeze.

Verification
============

The specification and a Python reference model (model/dmu_model.py) come
before the RTL. The testbench is written from the specification by someone
other than the RTL's author, is self-checking and checks every reply against
the model.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Check
     - Tool
     - Where
   * - testbench runs latency, workload, masked, order, link, errors,
       core_reset, ahb_reset, regs, capacity and random, on RTL
     - Verilator through the sign-off command
     - CI and make signoff
   * - the same runs on the synthesized and final netlists, mutants and
       coverage
     - sign-off command
     - mutants in CI from the first passing testbench, coverage from RTL
       freeze, all in make signoff
   * - the same runs with TILES = 6, and on two bad inputs
     - project script, Verilator
     - CI
   * - step-ordering message model and tile pipeline model
     - rumur (Murphi)
     - make model, outside CI
   * - flow of the tile through global placement
     - OpenROAD
     - CI
   * - early checks of constraints and taps at each level
     - sign-off command (early)
     - CI
   * - floorplan and scan targets of the placed design (utilization,
       keep-outs, pin sides, macro orientation, chains, routing layers)
     - project script
     - CI
   * - scan shift through every chain
     - project script, netlist simulation
     - make signoff
   * - no control output unknown after reset
     - project script, Icarus four-state simulation
     - make signoff
   * - flat timing across the hierarchy
     - project script, OpenSTA
     - make signoff
   * - cell-list count and SLVT share at each level
     - project script
     - first synthesis and make signoff
   * - sign-off of each level
     - sign-off command
     - make signoff

The testbench runs cover the latency, of later READs and of first ones after
a core reset and after a start, the sustained workload, masked-write
hazards, cross-source step order, link traffic with credits, markers and
ltxN_up, a burst of link replies against busy slot-write ports, a remote
stream from one cluster port at full rate, decode errors,
each reset alone in mid-traffic with an access in the first cycle after it
ends, a core reset with a tile's reply queue full, register access across the crossing, a walk over the whole local
capacity, and random mixed traffic. Every
counterexample found by the models becomes a test. Figures that rest on the
SRAM's typical-only view or on an abstract are marked as estimates.

Sizing
======

TILES is set after the first synthesis, before either floorplan is drawn, to
the value (6 or 8) whose total cell count lies nearest 211,000. The total is
TILES times the cells of one tile plus the top's own cells, counted on the
synthesized netlists without macros. With the top near 19,000 cells, eight
tiles are chosen while one tile (t cells) stays below about 27,400 cells, the
point at which 8t + 19,000 and 6t + 19,000 lie equally far from 211,000.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - Measured at first synthesis
   * - cells of one dmu_tile
     - 24,000
     - 17,427 and four SRAMs (run tile-synth-1)
   * - cells of dmu_top's own logic
     - 19,000
     - 29,448 (run top-synth-2)
   * - total with TILES = 8
     - 211,000
     - 168,864
   * - total with TILES = 6
     - 163,000
     - 134,010, computed
   * - TILES
     - 8
     - 8, the value nearest 211,000

The counts are taken by scripts/cell_count.py on the Yosys netlists of the
OpenROAD flow, against the approved list.

.. list-table::
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - SLVT
     - SLVT share
     - Not approved
     - Run
   * - dmu_tile
     - 7,548
     - 7,109
     - 2,770
     - 15.9%
     - 0
     - tile-synth-1
   * - dmu_top, own logic
     - 13,866
     - 8,691
     - 6,891
     - 23.4%
     - 0
     - top-synth-2

The tile came out about 27% below its estimate of 24,000 cells, because the
source queues and the bank pipe mapped to fewer cells than estimated. The top's
own logic came out about 55% above its 19,000, with 8,416 flops (run
top-synth-2). The eight
4-entry reply buffers of the reply crossbar alone hold about 2,900 flops, and
the lane broadcast and the link merges are larger than estimated. The planned
total is therefore corrected from 211,000 to about 169,000 cells at synthesis.
