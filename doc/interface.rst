====================
Urukan-DMU interface
====================

dmu_top serves design-memory requests from four processor-cluster ports and
two board-link receive ports, and returns read data to four slot-write ports or
to two link transmit ports. Every request and reply port works on core_clk.
The registers are reached over AHB-Lite on ahb_hclk, which is asynchronous to
core_clk. Widths are given for TILES = 8. A transfer on a valid/ready port
takes place at a rising edge of its clock at which valid and ready are both
high.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 0.909 ns in func and 10 ns in shift
   * - ahb_hclk
     - in
     - 1
     -
     - AHB-Lite clock, 4.0 ns in func and 10 ns in shift
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - ahb_hresetn
     - in
     - 1
     - async
     - AHB reset, active low
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in func
   * - test_mode
     - in
     - 1
     -
     - 1 in shift, bypasses the reset synchronizers, 0 in func
   * - scan_in
     - in
     - 36
     - see below
     - scan chain inputs (4 x TILES + 4 bits)
   * - scan_out
     - out
     - 36
     - see below
     - scan chain outputs, same bit map

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - scan_in and scan_out bits
     - Chains
   * - [4t+3:4t], t = 0 to TILES-1
     - chains 0 to 3 of tile t, on core_clk
   * - [4 x TILES + 2 : 4 x TILES]
     - the top's three chains on core_clk
   * - [4 x TILES + 3]
     - the top's chain on ahb_hclk

Processor-cluster ports
-----------------------

There are four cluster ports, N = 0 to 3, all on core_clk.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - pcN_valid
     - in
     - 1
     - request valid
   * - pcN_ready
     - out
     - 1
     - the port register can take a request
   * - pcN_data
     - in
     - 112
     - request word
   * - swN_valid
     - out
     - 1
     - slot write, one cycle per reply, with no ready
   * - swN_slot
     - out
     - 12
     - slot index of the READ
   * - swN_data
     - out
     - 64
     - read data, 0 in an error reply
   * - swN_err
     - out
     - 1
     - error reply

Link ports
----------

There are two links, N = 0 and 1, all on core_clk. The receive lanes are
valid/ready. The transmit lanes have no ready, and each cycle with valid high
carries one word against one credit.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - lrxN_req_valid
     - in
     - 1
     - incoming request valid
   * - lrxN_req_data
     - in
     - 112
     - request word
   * - lrxN_req_ready
     - out
     - 1
     - the port register can take a request
   * - lrxN_rsp_valid
     - in
     - 1
     - incoming reply valid
   * - lrxN_rsp_data
     - in
     - 85
     - reply word
   * - lrxN_rsp_ready
     - out
     - 1
     - the reply can be taken
   * - ltxN_req_valid
     - out
     - 1
     - outgoing request or MARK
   * - ltxN_req_data
     - out
     - 112
     - request word
   * - ltxN_req_credit
     - in
     - 1
     - one cycle high returns one request credit
   * - ltxN_rsp_valid
     - out
     - 1
     - outgoing reply
   * - ltxN_rsp_data
     - out
     - 85
     - reply word
   * - ltxN_rsp_credit
     - in
     - 1
     - one cycle high returns one reply credit
   * - ltxN_up
     - out
     - 1
     - the link's transmit side is running (see `Link credits`_)

Trace bus
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - trace_in
     - in
     - 384
     - trace bus from the west neighbour, on core_clk
   * - trace_out
     - out
     - 384
     - trace_in delayed by exactly two core_clk cycles, with no reset

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ahb_hsel
     - in
     - 1
     - slave select
   * - ahb_haddr
     - in
     - 12
     - byte address, register offset
   * - ahb_htrans
     - in
     - 2
     - transfer type
   * - ahb_hwrite
     - in
     - 1
     - write when 1
   * - ahb_hsize
     - in
     - 3
     - ignored, every access is a 32-bit word access
   * - ahb_hwdata
     - in
     - 32
     - write data
   * - ahb_hready
     - in
     - 1
     - previous transfer complete on the bus
   * - ahb_hreadyout
     - out
     - 1
     - this slave's transfer complete, low around an AHB reset (see
       `AHB-Lite behaviour`_)
   * - ahb_hresp
     - out
     - 1
     - 1 for ERROR
   * - ahb_hrdata
     - out
     - 32
     - read data

Words
=====

Request word
------------

Every request channel (pcN_data, lrxN_req_data, ltxN_req_data) carries this
112-bit word. The payload bits below are numbered within the payload, so
payload[i] is bit 48 + i of the word.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Meaning
   * - op
     - [1:0]
     - 0 MARK, 1 READ, 2 WRITE, 3 WRITE_MASKED
   * - step
     - [13:2]
     - design step, modulo 4096
   * - addr
     - [33:14]
     - word address
   * - origin_chip
     - [37:34]
     - requesting chip, filled with CHIP_ID for a cluster request
   * - origin_port
     - [39:38]
     - requesting cluster port, filled with N for a request on pcN
   * - mask
     - [47:40]
     - byte enables of WRITE_MASKED, bit b enables payload[8b+7:8b]
   * - payload
     - [111:48]
     - write data, or for a READ the slot in payload[11:0] and the epoch in
       payload[13:12] with the rest 0

The DMU overwrites origin_chip and origin_port of every cluster request, and
payload[13:12] of every cluster READ with register EPOCH. The values that the
cluster drives there are ignored. A MARK uses only op and step, its other
fields are ignored, and a MARK that a link transmit port sends has every other
field 0.

Reply word
----------

Every reply channel (lrxN_rsp_data, ltxN_rsp_data) carries this 85-bit word.
swN_data, swN_slot and swN_err present its data, slot and err fields.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Meaning
   * - data
     - [63:0]
     - read data, 0 in an error reply
   * - slot
     - [75:64]
     - payload[11:0] of the READ
   * - origin_chip
     - [79:76]
     - origin_chip of the READ
   * - origin_port
     - [81:80]
     - origin_port of the READ
   * - err
     - [82]
     - 1 in an error reply
   * - epoch
     - [84:83]
     - payload[13:12] of the READ

Tile word
---------

A local request reaches its tile as this 102-bit word on the tile's lanes
(see `Tile ports`_).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Meaning
   * - op
     - [1:0]
     - as in the request
   * - step
     - [13:2]
     - as in the request
   * - row
     - [21:14]
     - SRAM row
   * - bank
     - [23:22]
     - SRAM within the tile
   * - origin_chip
     - [27:24]
     - as in the request after filling
   * - origin_port
     - [29:28]
     - as in the request after filling
   * - mask
     - [37:30]
     - as in the request
   * - payload
     - [101:38]
     - as in the request after filling

Operations
==========

A READ returns the 64-bit word at its address as one reply. A WRITE replaces
the word. A WRITE_MASKED replaces the bytes whose mask bits are 1 and leaves
the others. WRITE and WRITE_MASKED get no reply. A MARK with step s states that
its source will send nothing below s. It updates the source's watermark and
goes no further.

Decode
======

Let k = STRIPE[2:0]. The owner chip of an address is addr[k+3:k]. The local
index is the 16-bit value {addr[19:k+4], addr[k-1:0]}, the remaining address
bits in order (with k = 0 the low part is empty).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - TILES
     - Tile, bank and row
     - Decode error
   * - 8
     - tile = index[2:0], bank = index[4:3], row = index[12:5]
     - index[15:13] not 0
   * - 6
     - tile = index mod 6, q = index div 6 (the quotient), bank = q[1:0], row = q[9:2]
     - q at least 1024

For example, with STRIPE = 2 the address 0x12345 is owned by chip 1 and has
index 0x1235. With eight tiles it lies in tile 5, bank 2, row 145. With six
tiles it lies in tile 5, bank 0, row 194.

MARKs are not decoded. Every other request is handled by its owner and source.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Source
     - Owner
     - Handling
   * - cluster port
     - CHIP_ID
     - to the tile, or a decode error
   * - cluster port
     - another chip
     - to ltx[ROUTE[owner]] after filling the origin and the READ epoch
   * - link receive
     - CHIP_ID
     - to the tile, or a decode error
   * - link receive
     - another chip
     - misrouted, counted in MISROUTE_COUNT, a READ gets an error reply and a
       write is dropped

A decode error is counted in DECODE_ERR_COUNT. A READ with a decode error gets
an error reply and a write is dropped. An error reply has data 0, slot
payload[11:0], the origin fields of the request, err 1 and epoch
payload[13:12], and it is routed like any reply. A dropped or failed request
still counts as having left its source's input stage for step ordering.

While a request port is enabled, its ready falls only when the port register
and its skid entry both hold a request, and after it takes its source's first
request or MARK after a core reset or a start: for one cycle, for up to three
while the DMU places that step, and after a core reset for up to 10 cycles
after the block takes its first request or MARK (see `Step ordering
contract`_). A port whose SRC_MASK bit is 0 holds ready low. A port therefore takes one request per cycle, local or remote, while
its requests can leave. A local request needs a credit for its tile's queue, a
remote request a credit of its link transmit port and W_c at its own step, and
a failed READ an entry in the error-reply unit. Any request or MARK also waits
while its step lies 2,048 or more steps above the step floor (see `Step
ordering contract`_). A remote request that directly follows a remote or
failed request of another step on the same port leaves a cycle later than it
otherwise could. A request or MARK that follows a waiting remote or failed
request of another step waits until that request has left.

Replies
=======

Replies come from the tiles, the two link reply lanes and the error-reply
unit, and go to sw0 to sw3 or to the reply lanes of ltx0 and ltx1.

* A reply with origin_chip equal to CHIP_ID goes to sw[origin_port].
* Any other reply from a tile or from the error-reply unit goes to the reply
  lane of ltx[ROUTE[origin_chip]], against a credit.
* A reply on lrxN_rsp whose origin_chip is not CHIP_ID is counted in
  MISROUTE_COUNT and dropped.
* Otherwise a reply on lrxN_rsp whose epoch is not EPOCH is counted in
  STALE_EPOCH_COUNT and dropped.

Each destination serves its sources in round-robin order. The tiles are
sources 0 to TILES - 1, lrx0 and lrx1 are sources TILES and TILES + 1, and
the error-reply unit is source TILES + 2. A source requests a destination
while the reply at the head of its buffer is for it. In each cycle in which
the destination can take a reply (for a link reply lane, while it holds a
credit), it grants the first requesting source after the one it granted last,
in the order 0, 1 and upward, wrapping to 0 after the highest. After a core
reset the search starts at source 0. A source that keeps requesting is
therefore granted within N grants, N being the number of sources that
request.

Replies for one slot-write port can arrive in any order, and the slot
identifies each. A READ that was accepted always gets exactly one reply,
unless a core reset intervenes or the reply comes over a link and is dropped
by the rules above.

Step ordering contract
======================

Every source must keep these rules, and the DMU orders its service by them.

* Each source sends its requests and MARKs in non-decreasing step order,
  compared as signed 12-bit differences.
* The live steps of all sources lie within 2,047 of each other. The live
  step of a source is the step of its last request or MARK. A source that has
  sent nothing since the last core reset has no live step.
* An enabled source keeps its step advancing with requests or MARKs. While an
  enabled source sends nothing, no tile serves a step above its last one.
* A source that SRC_MASK enables while CTRL.enable is 1 starts at a start
  value and must send nothing below it (see `Sources enabled while
  running`_).
* A cluster READ names a slot that the cluster has allocated, and the
  cluster's slot memory accepts the reply in any cycle.

A tile serves a request only when every enabled source has passed its step.
A READ therefore sees every write of a lower step, from every source and every
chip, provided the board network keeps its contract.

A request can wait in a tile for any time, for example a READ whose reply
waits for a link reply credit, and a request or MARK can wait in its input
stage. The block therefore keeps its own bound. The step floor is the oldest
step that the block still holds or compares: the heads of the tile queues,
requests on their way to a tile, the effective step of every source that has
sent, W, W_c, and the last step of each link transmit port. While a source
has not sent, the floor also lies at least 2,047 below the greatest effective
step of the others, because its first step may lie that far below them. A
port holds its next request or MARK while that step lies 2,048 or more steps
above the step floor, and its ready falls once its skid entry is full. W and
W_c never run more than 2,047 steps above the step floor, so the held
requests become due, the floor rises and the port continues.

A source's first request or MARK after a core reset or a start has no earlier
step to bound it, and can lie up to about 8,000 steps above the step floor. It
leaves under the rule above, like any other head, and a first READ has the
latency of any other, when a source that has sent had its live step less than
2,048 steps above the floor in the cycle before and took nothing in the cycle
in which the port took the first step. If every such source took a request or
MARK in that cycle, the first step leaves a cycle later with eight tiles, and
a first READ takes 12 cycles at both tile counts. If none lies that close, the
port holds the first step for two cycles while the DMU places it against the
live step of a source that has sent, and takes nothing behind it for three. A
first step that lies 4,096 or more steps above the floor keeps ready low until
the floor has come within 4,095 steps of it.

After a core reset, once one source has sent, every port holds its next
request or MARK until the step floor is valid, and a port that has taken its
source's first one keeps ready low for up to 10 cycles after the block took
its first request or MARK. For example, if pc2 and pc3 send their first MARKs
at edge e and lrx0 at e + 2, lrx0's ready is low from e + 3 to e + 10 and high
at e + 11. The same holds with six tiles.

Sources enabled while running
-----------------------------

A source that SRC_MASK enables while CTRL.enable is 1 takes a start value as
its watermark.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Source
     - Start value
     - Starts not valid when
   * - lrx0, lrx1
     - W
     - W is not valid
   * - pc0 to pc3
     - the signed greatest of W, if valid, and the last step of each link
       transmit port that has sent since reset
     - none of these is valid

A cluster port needs the link transmit ports' steps even while W is not
valid. W stays not valid while a link receive port has sent nothing since
reset, but the link transmit ports may already have sent requests and markers
that promise other chips nothing lower from this chip.

Software finds the start value by reading STATUS and LINK_STEP after the
SRC_MASK write has completed and before the new source sends. The start value
is then the signed greatest of W, if STATUS[1] is 1, and, for a cluster port,
each step of LINK_STEP whose valid bit is 1. A source that starts not valid
has no lower bound on its first step, and W stays not valid until it sends.

Once any source has sent since the last core reset, SRC_MASK must keep at
least one source enabled, and a source may be enabled only while CTRL.enable
is 1. Otherwise the block starts the source at the greatest step of LINK_STEP
or not valid, below steps that the tiles may already have served, and its
writes can land after reads of a later step.

Board network contract
----------------------

The board network connects the link ports of the 16 DMUs. The DMU requires
the following of it.

* Each lrxN_req port carries one stream in non-decreasing step order.
* MARK(s) on an lrxN_req port means that no request below s will arrive on
  that port from any chip. A marker covers every chip that feeds the port, not
  only the chip that sent it.
* Requests on lrxN_req are owned by this chip, and replies on lrxN_rsp are for
  this chip. A misrouted request is counted and a misrouted READ gets an error
  reply. A misrouted reply is counted and dropped.
* The far end of every ltxN lane returns credits as set out in `Link
  credits`_.

The network can build such streams from the DMUs' ltx streams by the merge
rule that the DMU's own link transmit ports use. Two requests of one remote
source for one word at the same step keep their order only if they arrive on
one link receive port.

Link credits
============

Each link transmit port has a request lane and a reply lane, each with a
credit counter. ltxN_up is 0 while the core is in reset or CTRL.enable is 0.
When ltxN_up rises, both of its counters are 0, whatever pulses arrived while
it was 0. The far end then returns one credit pulse for each free entry of its
buffer. When ltxN_up falls, the far end discards every word that it holds.

A word is sent only while a credit is held, and each word uses one credit. A
credit pulse in the same cycle as a send is counted. W_c is the least step of
the enabled cluster ports, or W while no cluster port is enabled. A link
transmit port sends MARK(W_c) whenever the lane is free, a credit is held and
W_c lies above the last step that the port sent (or the port has sent nothing
since reset), so a marker delayed by a lack of credit leaves when a credit
returns. Its markers therefore go on while only the link receive ports move W.

A lane counts at most 63 credits. Pulses beyond that are dropped, so a far end
with more than 63 entries is used to 63.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two requests of different steps for one word, from any sources
     - the lower step is served first
   * - two requests of the same step for one word from different sources
       (two cluster ports, two link ports, or one of each)
     - the order is free, so a READ may see the word before or after the
       other request's write, and of two writes either may remain
   * - two requests for one word from the same source
     - served in arrival order
   * - equal-step heads of several queues in one tile
     - rotating order
   * - equal-step heads of several cluster ports for one link transmit port
     - round robin as for replies (see `Replies`_), pc0 to pc3 being sources
       0 to 3, so after a core reset pc0 goes first
   * - WRITE_MASKED followed by any operation on the same word, in the next
       cycle or later
     - the later operation sees the merged word
   * - WRITE_MASKED followed in the next cycle by a WRITE to the same word
     - the word holds the WRITE's data, because the WRITE cancels the masked
       write-back
   * - replies from several sources for one slot-write port or one link
       reply lane in one cycle
     - round robin among the sources, the others wait
   * - an error reply and tile replies for one slot-write port
     - the error-reply unit takes its round-robin turn, and while its FIFO is
       full the port stages hold their requests (ready low)
   * - a credit pulse and a send on one link lane in one cycle
     - both are counted
   * - SRC_MASK enables a source while CTRL.enable is 1
     - the source starts at its start value (see `Step ordering contract`_)
   * - EPOCH is changed while remote READs are outstanding
     - their replies arrive with the old epoch and are counted in
       STALE_EPOCH_COUNT and dropped, so their slots are not written

Registers
=========

The registers live in the core domain and are reached from AHB-Lite through a
handshake. Offsets are byte offsets on ahb_haddr. ahb_haddr[1:0] is ignored,
so an access reaches the register of the word that holds its offset.

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 10 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x04
     - CHIP_ID
     - RW
     - 0
     - [3:0] this chip's number
   * - 0x08
     - STRIPE
     - RW
     - 0
     - [2:0] k, the lowest owner bit of the address
   * - 0x0C
     - ROUTE
     - RW
     - 0
     - [15:0] bit c gives the link transmit port (0 or 1) for owner chip c
   * - 0x10
     - SRC_MASK
     - RW
     - 0x3F
     - [5:0] source enables, bit j for source j (pc0 to pc3, lrx0, lrx1)
   * - 0x14
     - EPOCH
     - RW
     - 0
     - [1:0] epoch of cluster READs
   * - 0x18
     - STATUS
     - RO
     -
     - [0] every tile up, [1] W valid, [27:16] W
   * - 0x1C
     - DECODE_ERR_COUNT
     - RO, write clears
     - 0
     - [15:0] decode errors, saturating
   * - 0x20
     - MISROUTE_COUNT
     - RO, write clears
     - 0
     - [15:0] misrouted requests and replies, saturating
   * - 0x24
     - STALE_EPOCH_COUNT
     - RO, write clears
     - 0
     - [15:0] link replies of another epoch, saturating
   * - 0x28
     - LINK_STEP
     - RO
     - 0
     - [11:0] last step sent on ltx0, [15] ltx0 has sent since reset,
       [27:16] last step sent on ltx1, [31] ltx1 has sent since reset

Bits that the table does not name read 0, and writes to them are ignored.
Writes to STATUS and LINK_STEP are ignored. A step field of LINK_STEP reads 0
while its valid bit is 0. The last step of a link transmit port counts
requests and markers alike.

Software changes CHIP_ID, STRIPE and ROUTE only while CTRL.enable is 0.
EPOCH and the counters may be written at any time, and SRC_MASK within the
rules of `Sources enabled while running`_.

Clearing CTRL.enable stops the request ports and the link transmit ports.
Every request already taken is kept and served, at the latest once
CTRL.enable is set again. The watermarks and W are not cleared, and the last
steps of the link transmit ports keep their values. pcN_ready,
lrxN_req_ready and lrxN_rsp_ready fall at the latest at the third core_clk
edge after the clear takes effect in the core domain, and stay low until
CTRL.enable is set again.

A write of any value to a counter clears it, and an event that occurred
before the write is not counted after it. An event reaches its counter within
four core_clk cycles of the edge at which its request leaves the input stage
or its reply is taken at lrxN_rsp.

AHB-Lite behaviour
------------------

Every access to a register is extended with wait states (ahb_hreadyout low)
until the core domain has acknowledged it, so the number of wait states
depends on the phase of the two clocks.

core_clk's period must not exceed ahb_hclk's. With a slower core_clk the core
domain can acknowledge an access that an AHB reset alone has aborted after
the slave has moved on, and the next access then ends with that acknowledge
and its data.

ahb_hreadyout is low from the first ahb_hclk edge at which ahb_hresetn is low
until the AHB side's reset synchronizer releases. No transfer is lost at that
first edge, because AHB-Lite masters drive HTRANS IDLE during reset. This
departs from the usual AHB-Lite practice of driving HREADYOUT high in reset,
because no port may accept a transfer while the logic behind it is in reset.

ahb_hresetn must be deasserted synchronously after a rising edge of ahb_hclk,
as AHB-Lite requires, and the bus must give ahb_hreadyout as HREADY from the
assertion of ahb_hresetn until the first transfer to this slave is accepted.
The slave's state machine is held in reset for the first two ahb_hclk edges
after ahb_hresetn rises, so an address phase taken at either edge on an
HREADY from elsewhere is lost, and its data phase ends OKAY.

The following accesses get an ERROR response, which takes two cycles with
ahb_hresp high, the first with ahb_hreadyout low and the second with it high.

* An access to an offset that is not in the map, which is every offset from
  0x2C up.
* Any access while the core domain is in reset, including an access whose
  wait states are running when core_rst_n is asserted, unless the core domain
  has already performed it, in which case it may end OKAY. Such a read
  returns the value held before the reset, and such a write took effect
  before the reset returned the registers to their defaults.

An ERROR write changes no register.

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in the top. Every port that can accept a transfer keeps it
refused while the logic behind it is in reset.

With test_mode at 1 (and scan_en at 0) both synchronizers are bypassed, so
each reset is released as soon as its pin rises. Assertion is the same with
test_mode at 0 or 1. From the first core_clk edge at which core_rst_n is low,
pcN_ready, lrxN_req_ready, lrxN_rsp_ready, swN_valid, ltxN_req_valid,
ltxN_rsp_valid and ltxN_up are all low. test_mode must change only while
each reset is either asserted or released through its synchronizer (two
cycles of its clock after the pin rose), because a change at any other time
can make a reset edge.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - State or port
     - core_rst_n alone
     - ahb_hresetn alone
   * - queues and requests in flight
     - emptied and dropped
     - unchanged
   * - SRAM contents
     - kept, and a word written by a request in flight at the reset holds its
       old or its new value
     - unchanged
   * - watermarks, valid bits, last_sent of the link transmit ports
     - cleared
     - unchanged
   * - lane, reply and link credits
     - cleared, link counters restart at 0 when ltxN_up rises
     - unchanged
   * - registers
     - defaults, CTRL.enable 0
     - unchanged
   * - counters
     - 0
     - unchanged
   * - request ports and outputs
     - no ready and no valid until every tile is up and CTRL.enable is 1,
       ltxN_up 0 meanwhile
     - unchanged, traffic continues
   * - AHB-Lite
     - every access gets ERROR until the core domain is out of reset, unless
       the core domain performed it before the reset
     - the access in flight is aborted. A write whose request has reached the
       core domain (from one ahb_hclk cycle after its address phase) may
       still take effect, so software repeats the aborted access.
       ahb_hreadyout is low until the synchronizer releases.
   * - trace bus
     - passes unchanged
     - passes unchanged

After a core reset CTRL.enable is 0, so software must configure the registers
and set CTRL.enable before any request port asserts ready. Software must also
change EPOCH before it sets CTRL.enable again, so that replies to remote READs
issued before the reset arrive with the old epoch and are dropped instead of
writing a reused slot.

The first transfers after each reset take the cycles below. The testbench
runs named in the table measure them with test_mode at 0, core_clk at
0.909 ns and ahb_hclk at 4.0 ns. The synchronizer and clock-gate cells are
simulated with the sign-off tool's models of the kit cells.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - From
     - To
     - Cycles
     - Testbench run
   * - core_rst_n rises
     - the end of the first register access answered OKAY, in which
       STATUS[0] reads 1
     - 39 to 49 core_clk (43 in regs, 44 in core_reset)
     - regs, core_reset
   * - the CTRL.enable write takes effect in the core domain
     - pcN_ready, lrxN_req_ready and ltxN_up high
     - 4 core_clk
     - core_reset
   * - ahb_hresetn rises
     - the first AHB transfer accepted
     - 4 ahb_hclk (2 ahb_hclk with test_mode at 1)
     - ahb_reset

The first figure depends on the phase of the two clocks and on when the
master starts the access. The figure holds for a master that reads back to
back from at most one ahb_hclk cycle after the release. The testbench issues
reads back to back, so that each ERROR response is followed at once by the next
read. The write of CTRL.enable takes effect in the core domain before its AHB
transfer completes, so the request ports can assert ready before the bus sees
the write complete. The ports do not show the cycle in which the write takes
effect, so the testbench places it at the third core_clk edge after the AHB
side raises its request, one ahb_hclk cycle after the address phase.

Tile ports
==========

dmu_tile is the hardened tile. dmu_top places TILES of them and drives them
from its lanes, watermark pipeline and reply crossbar. Every port works on
core_clk.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - core clock
   * - core_rst_n
     - in
     - 1
     - core reset, active low, used synchronously, asserted by the top as soon
       as its synchronized core reset is and released one core_clk cycle
       after it
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - test_mode
     - in
     - 1
     - test mode
   * - scan_in
     - in
     - 4
     - chain inputs
   * - scan_out
     - out
     - 4
     - chain outputs
   * - lane_valid
     - in
     - 6
     - bit j is valid for this tile on source j's lane
   * - lane_data
     - in
     - 612
     - six tile words, source j at [102j+101:102j], broadcast to every tile
   * - lane_credit
     - out
     - 6
     - bit j high for one cycle per dequeued entry of source j's queue
   * - wm_step
     - in
     - 12
     - W, delayed to match the lanes
   * - wm_valid
     - in
     - 1
     - W is valid
   * - rsp_valid
     - out
     - 1
     - reply valid
   * - rsp_data
     - out
     - 85
     - reply word
   * - rsp_credit
     - in
     - 1
     - one cycle high returns one credit of the top's reply-crossbar buffer
   * - held_step
     - out
     - 12
     - least step, as a signed 12-bit difference, over the heads of the six
       source queues, MARKs included, registered
   * - held_valid
     - out
     - 1
     - at least one source queue holds an entry
   * - tile_up
     - out
     - 1
     - 1 when the tile is out of reset

The top holds eight credits for each source's queue in each tile, one per
queue entry, and sends on lane j to a tile only while it holds a credit for
that queue. The tile sends a reply only while it holds a reply credit.
