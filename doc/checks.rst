======
Checks
======

The project's own checks stand beside sign-off. The scan-shift check
simulates the scan chains of a laid-out netlist, since sign-off does not trace
chains. The X check simulates the RTL and the final netlists from an unknown
state and requires every control output to be known once reset has been
applied. On the tile's netlist a proof settles the unknown values that the
cell models leave. Flat timing times dmu_top with the tile's netlist in every tile,
which sign-off leaves out, and the routed-layout check measures the tile's
utilization, the channels and the outline. The scan-input proof backs the one
multicycle path of the functional mode. The views check reads the hand-off
views, and the whole-die DRC runs the kit's deck on the whole layout where
sign-off samples windows. The abstract check compares the tile's LEF with the
metal of its GDS. The six-tile bench runs the testbench on the RTL with
TILES = 6, which sign-off's bench does not build.

Scan shift
==========

The check reads the newest database of a level among global placement,
placement, clock tree, routing and the final stage, and writes its netlist
with OpenROAD. A rerun of the flow rewrites the early stages first, so the
newest database is the current one. The chain records are those that the flow
writes when it stitches the chains after global placement.

Each chain is first traced from its scan_in bit to its scan_out bit. The trace
passes through buffers and inverters, from SI to QN of each scan flop, and at
the top through the recorded chain of a tile. The order of the flops, the
length and the parity of the inversions must equal the record. At the top,
chain c of tile t must lie on bit 4t + c, and the top's own chains must lie on
the bits that their records name.

The netlist is then simulated in Verilator with zero delay. Cell models are
generated from the functions and storage groups of the kit's Liberty. A clock
gate is modelled as a latch open while CLK is low and an AND gate, and the
SRAM by the project's own model. The simulation holds test_mode and scan_en at
1 and both resets inactive, pulses every shift clock at once, and runs for
2L + 64 cycles, L being the longest chain. Each chain receives its own
sequence.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Bits
   * - fill
     - 1100 repeated, as many bits as the chain has flops
   * - marker
     - 11100010, then the chain's number in 8 bits
   * - tail
     - a pseudo-random sequence seeded by the chain's number

A chain of L flops passes when the output sampled before each rising edge k,
from k = L on, equals input bit k - L, inverted when the chain inverts an odd
number of times. Every SDFH stage inverts, because the cell has only QN. For a
failing chain the report gives the first wrong cycle and the delay and
polarity at which the output follows some chain input, or states that it is
stuck.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Netlist
     - Result
   * - scan-shift-tile
     - dmu_tile
     - passes, about one minute
   * - scan-shift-top
     - dmu_top, each tile replaced by shift registers of its recorded chains
     - passes, about 75 s
   * - scan-shift-top-full
     - dmu_top with the tile's netlist in every tile
     - passes, about four minutes
   * - scan-shift-bad
     - dmu_tile with SI of the middle flop of chain 1 tied to 0
     - must fail on chain 1 alone, in the trace and in the simulation

On top-final-2, scan-shift-top-full passes on all 36 chains with the tile's
netlist of tile-route-7 in every tile, and the longest chain holds 2,954
flops (commit 17b1f3e).

The check leaves out timing, so hold on the shift paths is judged by static
timing alone. It applies no capture cycle and no test pattern, and it gives no
fault coverage. A lockup latch or any gate other than a buffer or inverter on
a chain fails the trace, and the check must be extended before such cells are
used.

Reset X check
=============

The RTL of dmu_top with eight tiles is simulated in Icarus with four-state
values. Every flop starts unknown, and so does the SRAM array, whose model
writes plainly. The synchronizer and tile reset cells and the clock gate have
models of their own. Both clocks run at their function periods. Concurrent assertions are left
out, since Icarus does not support them.

Both resets are asserted 1 ns into the run and held for 20 core_clk cycles and
then 4 ahb_hclk cycles. Every input stays at its idle value throughout, apart
from the bus transfers below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Inputs
     - Idle value
   * - scan_en, test_mode, scan_in
     - 0
   * - pcN_valid, lrxN_req_valid, lrxN_rsp_valid, credits
     - 0
   * - request, reply and trace data
     - 0
   * - ahb_hsel, ahb_htrans
     - 0 (IDLE)
   * - ahb_hready
     - ahb_hreadyout, and 1 while that is unknown

After reset is released, the control outputs are sampled at every falling edge
of their clock. The core-side outputs are pcN_ready, swN_valid,
lrxN_req_ready, lrxN_rsp_ready, ltxN_req_valid, ltxN_rsp_valid and ltxN_up,
and the bus-side outputs are ahb_hreadyout and ahb_hresp. Sampling runs for 50
ahb_hclk cycles (about 220 core_clk cycles), through a write of 1 to CTRL and
a read of CTRL, and for 50 ahb_hclk cycles after them. The check fails on any
unknown or floating value, on an ERROR response, or when CTRL does not read
back 1.

The target xcheck runs it on the RTL. The target xcheck-bad removes the reset
of CTRL.enable in a copy of the RTL under build and must fail with unknown
outputs after reset.

The same bench runs on the final netlists. The target xcheck-top-netlist reads
the top's final netlist with the tile's final netlist in every tile, and
xcheck-tile-netlist reads the tile's alone under a bench of its own
(tests/xcheck/dmu_tile_xcheck_tb.sv). The tile bench holds core_rst_n low for
20 core_clk cycles with every input at 0, then samples lane_credit, rsp_valid,
held_valid and tile_up at each falling edge for 100 cycles and requires tile_up
to read 1 at the end. Cells are simulated by the kit's Verilog models, read where the
platform installs them (asap7sc7p5t_*_RVT_*.v, with their flop and latch
primitives). The kit models the RVT cells only, so each LVT or SLVT master
becomes a module of its own name around the RVT model, written under build.
The SRAM is sign-off's model (tb/fakeram_256x64_model.sv). Timing checks and
path delays of the models are not used. The target xcheck-netlist-bad connects
every load of core_rst_n inside a copy of the tile's netlist to a net that
nothing drives, and must fail with tile_up unknown after reset.

The kit's models evaluate each cell on its own, so a net that reaches a cell
both directly and through an inverter gives an unknown output where two-state
logic gives a constant. The target xcheck-tile-proof decides such cases on the
tile's netlist with SymbiYosys and the ABC bmc3 engine
(scripts/xcheck_proof.py). Two copies of the netlist start from independent
free states and receive the inputs of the tile bench
(tests/xcheck/dmu_tile_xcheck_proof.sv). Each step of the proof is half a
core_clk cycle, so clock gates, their latches and the gated flops work as they
are built. The proof requires the following at the 100 falling edges that the
bench samples:

* lane_credit, rsp_valid, held_valid and tile_up are equal in both copies,
* tile_up is 1 in both copies at the last sample.

An output that is equal for every pair of starting states is fixed by reset
alone, which is what the simulation asks of a known value. The cells keep the
function part of the kit's RVT models as written. Their flop and latch
primitives become plain flops and latches, and the delayed pin copies of the
timing checks become the pins. The SRAM's read data is a free value at every
step in each copy, which covers any array content and the unknown read of
sign-off's model. Undriven nets and constant unknowns are free in the same
way. A proof that is not decided in 240 steps or within 900 s fails.

The target xcheck-tile-netlist runs the simulation and then the proof, and
prints the verdict of each. It passes when the proof passes and the simulation
either passes or fails only on unknown samples (tile_up unknown at the end
included). Any other failure of the simulation fails the target, and so does a
failed proof, whatever the simulation found. The target xcheck-tile-proof-bad
runs xcheck-netlist-bad and then the proof on the same copy without
core_rst_n, which must fail at the first sample and fail the whole check.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Target
     - Netlists
     - Result
   * - xcheck-tile-netlist
     - dmu_tile of tile-route-5
     - PASS, 100 cycles
   * - xcheck-top-netlist
     - dmu_top of top-final-1, tiles of tile-route-5
     - PASS, 220 and 281 core_clk cycles
   * - xcheck-top-netlist
     - dmu_top of top-final-1, tiles of signoff-tile-3
     - PASS
   * - xcheck-top-netlist
     - dmu_top of top-final-2, tiles of tile-route-7
     - PASS
   * - xcheck-netlist-bad
     - dmu_tile of tile-route-5, core_rst_n cut
     - FAIL as required, 201 unknown samples
   * - xcheck-tile-netlist
     - dmu_tile of tile-route-11
     - simulation FAIL, 293 unknown samples; proof PASS, 240 steps; PASS
   * - xcheck-tile-proof-bad
     - dmu_tile of tile-route-11, core_rst_n cut
     - simulation FAIL, 401 unknown samples; proof FAIL at sample 1 (held_valid); FAIL as required
   * - xcheck-top-netlist
     - dmu_top of top-final-10, tiles of tile-route-11
     - FAIL, 491 unknown samples (swN_valid)

On tile-route-11 every unknown sample of the tile comes from
pick.candidate[4], which the simulation leaves unknown through reset although
its next state is 0 in two-state logic. The next state reads the unreset step
registers of queue 4 (source[4].queue.second_step and the lane word
lane_in.lane[4].value) through a MAJIxp5 chain that compares the watermark
with pop_step. The output c of the chain's MAJIxp5 _26283_ enters AOI21xp5
_26297_ at A1 directly and at B through INVx1 _26284_ and OA21x2 _26296_.
While queue 4 is empty and no word arrives, the other inputs of those cells are
1, and the AOI21 gives !(c | !c), which is 0 in two-state logic and unknown in
the models. With that flop forced to its two-state value from the end of
reset, the tile bench and the top bench both pass. The top's unknown samples
are not settled, since the proof covers the tile under the tile bench alone.

In RTL an unknown condition of an if statement takes the else branch, so an
unknown that a gate-level simulation would carry can be lost there. The
netlist runs carry it, pessimistically where a cell's model does. Data
outputs, requests, other register settings and a reset of one domain alone
are not exercised at either level.

Flat timing
===========

The final databases of both levels are written as netlists under build/flat
without their physical-only cells (taps, fill and decap). OpenSTA reads the
kit's Liberty of one corner, as the flow lists it for dmu_tile (LVT, RVT and
SLVT, with the SRAM's view), the sequential libraries as copies in which the
clock gates keep only their unconditional CLK to GCLK arc
(scripts/flat_liberty.py writes them to build/flat/lib), links dmu_top with the tile's netlist in all
eight tiles and reads the top's SDC of one mode. The top's SPEF is read whole
and the tile's SPEF once for each tile, under the tile's instance path. Clocks
are propagated. The target flat-timing runs one session for each corner (slow,
fast) and mode (func, shift) on FLAT_THREADS threads (2 unless given).

The SDC places its port budgets at the register whose clock arrives nearest
the mean of the design's registers. In a flat netlist the tiles' 55,576
registers would move that reference into a tile, 104 ps later than the
top's own mean, and every port path would lose that much against the top's
flow and sign-off, which see the tiles through their views. The tiles' clock
roots are therefore disabled while the SDC is read, and the log names the
register that each clock's budgets are taken at. A reference inside a tile
fails the session.

Skew is read without OCV. The latency of a register is the mean of its early
and late clock arrival. For every endpoint reached through a tile's pins, the
worst setup and the worst hold path are read, and a path between two
registers gives the capture latency less the launch latency. Paths from or to
ports and the enable checks of clock gates are left out, because a gate sits
ahead of its own subtree by design. Each tile's line also gives the balance,
which is the mean latency of the tile's registers less that of the top's,
the figure the top's tree is built to, and the number of crossing hold paths
that hold buffers pad on both sides of the boundary (instances that
repair_timing named hold<N>, in the top and in the tile).

A session fails on any of the following:

* a missing netlist, SPEF, SDC or Liberty file,
* a cell that does not link, or a tile without a clock load,
* a core_clk register that gets no rising clock edge,
* SPEF on fewer than 95% of the drivers,
* a port budget taken at a register inside a tile,
* negative setup or hold slack anywhere in the design,
* a tile boundary that no constrained path or no hold path crosses, or
  across which no register pair is read,
* a skew over 50 ps between the two registers of a path that crosses a tile
  boundary.

With FLAT_ESTIMATE=1 no SPEF is read and wires have no load. Such a run
applies the same rules but ends in ESTIMATE, never in PASS. The target
flat-timing-bad must see two failures in the slow shift session: a missing
tile netlist, and setup with core_clk at 200 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Use
   * - FLAT_TILE_DB, FLAT_TOP_DB
     - databases to write the netlists from (6_final.odb)
   * - FLAT_TILE_SPEF, FLAT_TOP_SPEF
     - parasitics (6_final.spef)
   * - FLAT_ESTIMATE
     - 1 for a run without parasitics
   * - FLAT_CORE_PERIOD
     - core_clk period in ps in place of the SDC's
   * - FLAT_THREADS
     - OpenSTA threads of each session

The check leaves out crosstalk, the SRAM's fast view (the kit has a typical
one only, derated by the SDC) and every corner other than SS and FF. The fast
session reads the same single SPEF as the slow one, because the flow extracts
one corner.

Flat and hierarchical figures
-----------------------------

The hierarchical reference (hier-ref-1) is the same top netlist and SPEF with
the tile's Liberty view in place of its netlist, read with the same SDC. On
top-final-1 (flat-timing-2) the two agree on port paths and on the clock arrival at every
tile pin. They differ at the tile boundary for two measured reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Flat against hierarchical
     - Cause
   * - port paths, slow func
     - setup -355.2 against -357.1 ps, hold +23.4 against +22.6 ps
     - budgets taken at another top register near the same mean
   * - setup into a tile
     - lower by 28 ps (pin slew under 100 ps) up to 209 ps (over 600 ps)
     - the view's checks are scalar, taken at no input slew
   * - hold into a tile
     - higher by 28 ps at the median at SS, lower by 12.1 ps into tile 1's
       lane_data[459] at FF (-39.8 against -27.7 ps)
     - the same at the data pin, and at core_clk the view takes no slew
       (8.5 ps) and its own pin capacitance (2.7 ps)
   * - clock inside a tile
     - registers 216 to 336 ps after the pin, mean 306 ps
     - the view gives 201 to 332 ps and no mean

The views of top-final-1 did not follow the slew at the tile pin and set no
slew limit on their inputs, so neither the top's repair nor sign-off saw a
slow edge into a tile. In top-final-1 lane_data[362] reaches tile 3 with
913 ps of slew (a BUFx3 drives the pin of three tiles over 60 fF), and the
tile's input hold buffer then takes 372 ps. The views are now taken at 150 ps
on each data input and give that as the input's max_transition (commit
b4f17c2), and top-final-2 was built with them. On top-final-2 (flat-timing-3)
the worst setup into each tile lies between -3.1 ps (tile[4]) and +202.1 ps.
The hierarchical reference has not been run on top-final-2, so the views'
remaining error at the tile pins is not measured.

Routed layout
=============

The target routed-checks reads the routed tile and top databases in OpenROAD.
Tile utilization is the area of standard cells, taps and macros over the core
area, without fill and decap, which is the figure report_design_area gives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Pass
   * - tile utilization
     - 51% to 55%
   * - gap between adjacent tiles of a row
     - 0 to 12 um
   * - outline of dmu_top, width over height
     - 1.9 to 2.1

On top-final-2 routed-checks passes with channels of 11.016 um and an
outline of 592.056 x 292.140 um (2.027:1) at commit 17b1f3e.

The target routed-checks-bad narrows the utilization band to 0.1 points and
the channel limit to 10 um, and must fail on both. The check leaves out the
gaps between rows, which hold the spine, and the edge margins.

Scan-input proof
================

Functional mode gives the paths from the core_clk scan inputs a second
cycle (constraints/dmu_top_func.sdc). The exception is safe only if no scan
input value can be captured while scan_en is 0. The target scan-in-proof
(scripts/scan_in_proof.tcl) shows that on the final netlists, read in
OpenROAD with the kit's LEFs:

* from each scan_in port, the fanout passes only buffers and inverters and
  ends only on SI pins of SDFH or SDFL flops, or at the top on a tile's
  scan_in pin, which the same proof covered inside the tile first;
* the SE pin of each such flop, and the scan_en pin of each such tile, is the
  scan_en port through buffers and an even number of inverters;
* no scan_in port reaches an output port, and each reaches at least one
  flop or tile pin.

The kit's Liberty gives the scan flop's output as QN = !((SE & SI) | (!SE &
D)), so with SE at 0 the SI pin has no effect on the flop. That step is taken
from the Liberty function, not checked by the script. The Liberty still
times SI against CLK whatever SE is, which is why the paths are timed in
functional mode at all. A false path in their place would leave each tile's
scan_in pins as unconstrained endpoints. Shift mode times the same paths
in one 10 ns cycle, without the exception.

Any other cell in the fanout, a scan_en path through other logic or an
odd number of inverters fails the proof. The target scan-in-proof-bad runs
three netlists of tests/cases/scan_in_proof: good.v must pass, logic.v (a
NAND2 before the SI pin) must fail on that gate, and inverted_se.v (SE is
scan_en through one inverter) must fail on the inversion.

Row strips of the top
=====================

The north and south row strips of the top (doc/plan.rst, Floorplan) reach the
grid through one M6 strap pair each, which must lie whole inside the strip.
flow/dmu_top/pdn.tcl stops the floorplan if a strip holds none
(``dmu_top_strip_pair`` in flow/dmu_top/geometry.tcl). The target
strip-pair-check runs that procedure under tclsh with the top's figures
(tests/cases/strip_pair.tcl): the floorplan's strips must give the pairs at
1.380 and 290.760 um, and strips that start 1.08 um inside the die edge, which
cut the pairs at both edges, must be refused. It checks the arithmetic only;
that pdngen draws the pair there was read once, on the strip probes' floorplan
database (runs/top_strips.rst), and the sign-off command's grid and ir checks
read the built top.

Tile abstract
=============

The top routes against the tile's LEF, so every wire of the routed tile must
lie under an obstruction or a pin shape of that LEF on its layer. The target
abstract-cover (scripts/abstract_cover.py) reads the tile's GDS with KLayout,
merges its metal on M1 to M5 and subtracts the LEF's obstructions and pin
shapes, supply straps included. Any metal left over fails, with its area and
the first locations. On tile-route-11 the abstract of a2ba0cd passes and the
abstract before it fails with 33 pieces on M5, the ends of the strap columns
and the gaps beside the pins where the top's wires shorted to the tile's
(signoff-top-12).

The target abstract-cover-bad writes a small cell (tests/cases/abstract_cover)
with a pin, a strap that starts 1 um above the edge and a wire of another net
in the strap's column below it. bad.lef, which opens the whole column, must
fail, and good.lef, which opens it only over the strap, must pass. The check
reads the GDS without nets, so a pin's own wire outside its pin shape counts
as a miss too.

Threshold-voltage stage
=======================

The target vt-margin-case runs flow/common/vt_swap.tcl on a small routed
block, the ring of four flops of tests/cases/vt_swap_dont_use, which
tests/cases/vt_swap_margin/prep.tcl places, routes and extracts. The clock
period is set so that the worst setup path reads +5 ps on the extracted wires,
and the stage runs with a setup margin of 10 ps. It must swap at least one
cell and leave the worst setup slack at 10 ps or more. Only the setup pass is
judged. The hold, skew and slew passes and the write of the routed database
run but are not checked.

Views
=====

The target views-check reads the folder that views-write fills (build/views).
Every file of the manifest must exist with its sha256, and every file in the
folder must be listed. The top cell of each GDS must be the level's own, and
the only cells without layout may be fakeram_256x64's. The top's GDS must
place dmu_tile eight times, and its dmu_tile cell must equal the delivered
tile's GDS, compared by a digest of the cell's own shapes and instances. Each
LEF must name the level, have a pin with a shape for every port of the
logical netlist and no other signal pin, have VDD and VSS on the level's
supply layer alone (M5 for the tile, M9 for the top), obstruct every layer up
to the level's top routing layer (M5, M7) and have the GDS cell's size. Each
cell count must end in PASS.

views-write itself fails when the SDC of a mode, read back in a fresh
session, gives other slacks than the committed SDC at any corner. The target
views-check-bad runs the manifest check on tests/cases/views_bad, with a
wrong checksum, a missing file and an unlisted one, and the LEF check on a LEF
with a port missing, VSS on M4 and M5 open, and must see all six failures.
The check leaves out the Liberty views (their corner and SRAM derate are
stated in the manifest), the SPEF and the physical netlist.

views-2 (tile-route-7 and top-final-2, commit 17b1f3e) passes with 26 files
and no problem. views-1 failed because the top's GDS of top-final-1 held an
older tile than the delivered one.

Whole-die DRC
=============

Sign-off's drc check runs the kit's KLayout deck (asap7.lydrc of the flow's
platform) on sampled 10 um windows. The target tile-drc-full runs the same
deck over the whole die of dmu_tile, and top-drc-full over that of dmu_top
(DRC_TILE_GDS and DRC_TOP_GDS name other files).

The first version ran the deck once on the whole GDS with its hierarchy. On
the routed tile (137.16 x 95.85 um, 20,000 cells) that single klayout process
had not finished after 68 minutes and had grown to 29.8 GB, and it was killed.
The top is 13 times larger, so the check now runs the deck window by window.

Windows
-------

The script (scripts/full_drc.py) splits the top cell's bounding box into a
grid of equal windows whose sides are at most DRC_WINDOW (20 um unless given).
For each window it clips the layout to the window grown by a margin of 2 um,
flattens the clip, writes it to a GDS of its own and runs the deck on it. A
marker counts only in the window that holds the centre of its bounding box,
and the windows along the die's edge also take the centres that lie beyond
it, so each marker is counted once.

The deck reaches at most 1 um across the layout: the 1000 nm spacing of
M8.S.8 and M9.S.8, the 1 um sizing of M8.W.5 and M9.W.5, and its own tile
border. The clip cuts shapes at its edge, and the deck marks many of the cut
pieces: on the tile, 66 rules have markers in the margins alone, all within
44 nm of a cut edge. A margin of 2 um keeps such markers out of the window
proper with room to spare. A marker larger than the margin, such as a wire
wider than its rule allows, is cut as well and counted in each window that it
crosses. Counts of such rules can then exceed those of a single run, but the
verdict is by rule and does not change.

ACTIVE.LUP.1 is the exception. It looks for a substrate tap within 30 um of
each device, and a clip can take away taps but never add one. The rule can
therefore gain markers from the windows but never lose one: a run without it
shows the whole die clean of it, and a run with it fails and has to be read.
gcd cut into 3 x 3 windows of 2.86 um (--window 3) shows 5 such markers,
since its only taps sit at the row ends. At 2 x 2 windows of 4.29 um
(--window 5) it gives the 286 markers of the whole GDS, rule by rule. The tile, whose taps are at
most 25 um apart in each row, has none at 20 um.

Up to DRC_CPUS windows (2 unless given) run at a time. The deck sets
threads(8) itself and reads no thread count, so each window's klayout is bound
to one CPU by affinity. Its address space is capped at 2.25 GB (--memory), and
glibc is held to two malloc arenas so that the cap is not spent on address
space reserved for each thread. With two arenas a 20 um window of the tile
took 275 s and 1.20 GB instead of 290 s and 1.45 GB, with the same markers.
Each window is allowed 30 minutes (--timeout).

The window size comes from runs on the centre of the tile:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Window
     - Time
     - Peak memory
     - Note
   * - 15 um
     - 150 s
     - 0.93 GB
     - 145 s and 0.71 GB with two arenas
   * - 20 um
     - 290 s
     - 1.45 GB
     - 275 s and 1.20 GB with two arenas
   * - 30 um
     - 809 s
     - 3.9 GB
     - ACTIVE.LUP.1 alone takes 285 s

The time per area rises with the window, mostly in ACTIVE.LUP.1, which sizes
every device by 30 um. Two windows of 20 um stay under 2.5 GB together, at
close to the lowest time per area.

Outputs and failures
--------------------

The results are written under build/drc: summary.txt, counts.tsv (rule,
layer, markers, windows with markers, baseline count, verdict), windows.tsv
(each window's box, seconds, peak memory and markers) and outside.tsv (the
centre of every marker of a rule outside the baseline). The summary gives the
first places of each such rule and the elapsed time. Each window keeps its
report and log under windows/, and its GDS is removed once the window has
passed.

Every layout of the kit's cells breaks some rules of the deck. These rules
form the baseline, which is taken from the flow's own stock design gcd: the
target drc-baseline builds it for asap7 under build/drc_baseline and runs
the same script on it. gcd's die of 8.57 um fits one window. The baseline file
(baseline.tsv) is generated there and never committed, and every target that
reads it builds it first. It holds these rules, the same on drc-baseline-1
(the whole GDS in one run) and drc-baseline-2 (windowed).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Rule
     - Markers
     - Where
   * - GATE.S.1
     - 22
     - the top cell
   * - LIG.S.4-5
     - 35
     - inside DFFHQx4_ASAP7_75t_R, once per flop
   * - M1.S.2
     - 9
     - the top cell
   * - V1.S.4
     - 36
     - inside DFFHQx4_ASAP7_75t_R, and one in the top cell
   * - V2.M3.AUX.2
     - 56
     - the via stacks from the M2 rails to the M5 straps
   * - V4.M5.AUX.2
     - 112
     - the same via stacks
   * - V5.M6.AUX.2
     - 16
     - the vias between the M5 and M6 straps

A run fails on any of the following:

* a missing GDS, deck or baseline, or a GDS whose only top cell is not the
  level's,
* a window whose deck stops with an error, runs out of its memory, runs past
  its time or leaves no report; the windows still running are stopped,
* a report item that cannot be read (an unknown category, a marker outside
  the window's cell, or a value other than a polygon, box, edge or edge
  pair),
* a marker of any rule outside the baseline.

A rule of the baseline passes at any count. The target drc-full-bad draws
five M2 wires on the 36 nm track pitch with the middle one 12 nm wide
(tests/cases/drc_bad_m2.py, written under build at run time) and must fail
on M2.W.1.

Several outputs of the deck leave out the comma between the rule's name and
its description (LIG.LISD.S.6 to LIG.GCUT.S.11, V0.AUX.1-2 and V1.AUX.1 to
V9.AUX.1), and Ruby joins the two into one name such as
"LIG.LISD.S.7LIG.LISD.S.7 : Min. ...". The script takes the rule's name from
the front of such a name.

The deck reads datatype 0 of each layer. The kit's cells draw their pins on
datatype 0 and on the pin datatype 251, but the flow's GDS carries the
block's own pins on 251 alone, as the platform's layer map writes them, so
the part of a pin that no wire covers is not checked (28 M4 and 26 M5 pins of
gcd reach past their wires). With the pins copied onto datatype 0, gcd gives
the same markers, and the check reads the GDS unchanged. fakeram_256x64 is an
empty cell in the GDS (the platform's GDS_ALLOW_EMPTY), so the deck sees
neither the SRAM's layout nor its M4 pins.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Layout
     - Result
   * - drc-baseline-1
     - gcd of the flow, built by drc-baseline, whole GDS
     - 286 markers in 7 rules, deck 20 s, 2 min with the flow
   * - drc-full-bad-1
     - tests/cases/drc_bad_m2.py, whole GDS
     - FAIL as required, 1 marker of M2.W.1, 3 s
   * - (first tile run)
     - the routed tile, whole GDS in one process
     - killed unfinished after 68 min at 29.8 GB
   * - drc-baseline-2
     - gcd, one window of 8.57 um
     - 286 markers in 7 rules, the counts of drc-baseline-1, 22 s
   * - drc-full-bad-2
     - tests/cases/drc_bad_m2.py, one window
     - FAIL as required, 1 marker of M2.W.1, 4 s
   * - tile-drc-full-1
     - the routed tile, 35 windows of 19.59 x 19.17 um
     - FAIL, 1,509 markers in 6 rules outside the baseline, 48 min
   * - tile-drc-full-2
     - the same, with the joined rule names read from the front
     - FAIL, the same markers in every window, 54 min

tile-drc-full-1 ran 35 windows (7 x 5), two at a time, in 2,904 s. The 25
windows of standard cells took 167 to 265 s each and peaked at 0.78 to
1.18 GB, and the 10 windows over the SRAM columns took 13 to 68 s at 0.41 to
0.51 GB, 5,781 s of window time in all. It counted 67,122 markers in 11 rules
out of 176,107 report items, the rest lying in the margins. It printed
LIG.LISD.S.7 under its joined name. tile-drc-full-2 found the same markers in
each window, with 15 to 295 s per window and 6,412 s in all (3,227 s elapsed)
while the machine was busier, and the same peak of 1.18 GB.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Rule
     - Markers
     - Windows
     - Source
   * - LIG.S.4-5
     - 6,909
     - 27
     - baseline
   * - M1.S.2
     - 13,818
     - 27
     - baseline
   * - V1.S.4
     - 324
     - 27
     - baseline
   * - V2.M3.AUX.2
     - 13,094
     - 27
     - baseline
   * - V4.M5.AUX.2
     - 31,468
     - 35
     - baseline
   * - LIG.LISD.S.7
     - 4
     - 1
     - inside the one TIELOx1_ASAP7_75t_L, at (75.07, 1.17)
   * - V0.S.1
     - 67
     - 14
     - inside each of the 66 ICGx2_ASAP7_75t_R, e.g. (19.59, 47.85) and
       (68.95, 57.99), and the TIELOx1_ASAP7_75t_L at (75.07, 1.29)
   * - M1.S.6
     - 12
     - 6
     - the M1 of a routed VIA12 within 20 nm of the M1 of its AOI21x1 or
       OAI21x1 cell, e.g. (49.46, 89.31) and (35.85, 15.18)
   * - M4.S.3
     - 55
     - 19
     - the ends of the M4 pads of the power grid's stacked VIA34 and VIA45
       arrays (37) and of routed M4 wires at a VIA34 (18), each facing an M4
       end on the next track, e.g. (3.83, 5.14) and (36.23, 17.54)
   * - M4.S.4
     - 41
     - 17
     - the same places as M4.S.3, e.g. (20.03, 48.34)
   * - M4.S.5
     - 1,330
     - 33
     - routed M4 wires and the M4 of their VIA34 and VIA45 on adjacent
       tracks that run side by side for less than 44 nm, e.g. (6.70, 0.70)
       and (8.41, 0.65)

The six rules outside the baseline are faults of the layout as the deck reads
it, not of the clipping. Their markers lie 2 um or more inside the clip, the
rules reach less than 0.1 um, and a 16 um window placed across a window
boundary of the run (76 to 92 um by 40 to 56 um) gave the same 1,868 markers
at the same places. ICGx2_ASAP7_75t_R and TIELOx1_ASAP7_75t_L placed alone
give V0.S.1 once each, and TIELOx1_ASAP7_75t_L gives LIG.LISD.S.7 four times,
so these come from the kit's cells, which gcd does not use. M1.S.6 and the
three M4 rules come from the flow's routing and power grid: every marker
involves a via or wire of the top cell. The technology LEF that the router and
the grid generator follow has no minimum parallel run on M4, and it gives the
M1 corner spacing as 18 nm where the deck asks for 20 nm. The baseline is left
as it is, so tile-drc-full fails until these are fixed or ruled out.

Sign-off's drc on the same tile (signoff-tile-7) met five of the six rules in
its 36 windows, M4.S.5 (582 markers), V0.S.1 (32), M4.S.3 (13), M4.S.4 (11)
and M1.S.6 (4), and lists them among the 10 rules that stock blocks break too,
which it does not judge. LIG.LISD.S.7 lies in none of its windows. The
baseline of one small stock block is therefore narrower than sign-off's, and
the whole-die failure stands as a listed miss of the project's own check.

A run of top-drc-full would take 450 windows (30 x 15) of 19.73 x 19.47 um.
The eight tiles account for 46,000 to 51,000 s of window time by the two
tile runs. The channels between them (68,000 um2) add 3,000 s if they are as
light as the tile's SRAM windows and 40,000 s if they are as dense as its
standard cells, so the run would take between 7 and 13 hours on two CPUs. It
has not been run.

Mutation survivors
==================

The sign-off command runs the testbench against mutants of the RTL. The
mutant that holds tiles_up in dmu_top at 1 passes every run at the specified
clocks, and it cannot be told apart at the ports.

The register tiles_up is 0 only while the core is in reset and for the first
three core_clk cycles after the core reset synchronizer releases. Both of its
readers, STATUS[0] and the enable of the request ports, need a register access
answered OKAY. After a core reset the AHB side answers ERROR until the core
reset has passed two ahb_hclk stages and then two more on the bus side. The
earliest STATUS sample therefore comes at least 5 ahb_hclk periods and
2 core_clk periods after the release, whereas tiles_up rises 5 core_clk
periods after it. The mutant can be seen only if the core_clk period exceeds
5/3 of the ahb_hclk period, which the specified clocks are far from. With
core_clk slowed to 8 ns the regs run reads STATUS[0] as 0 and the mutant reads
1 (measured).

Three more mutants of the top survive, and none of them changes the ports in
any run. The command's proof that a mutant changes no output cuts out cell
instances, so it takes the reset of each tile, which comes from a
DFFASRHQNx1_ASAP7_75t_R cell in dmu_reset_stage, as a free input. Before that
stage was a cell, the proof settled the first two below as equivalent (run
rtl-changes-1).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no run can see it
   * - tile_up of one tile stuck at 1
     - Every tile takes its reset from an identical stage on the same
       synchronized reset, so the tiles' tile_up outputs are equal in every
       cycle, and tiles_up is their AND.
   * - tile_credit in rsp_xbar without its reset
     - The register can hold a credit pulse only after the first edge of a
       core reset. The tile samples it at the next edge, and its reset stage
       was set at once by the same reset, so the tile is still in reset then.
   * - the clock of one tile's reset stage inverted
     - That tile leaves reset one core_clk edge before the others. In that
       cycle every input from the top still holds its reset value, so the
       tile only raises tile_up early, and tiles_up waits for the others.

Six-tile bench
==============

Sign-off's bench builds the design as it stands, with TILES = 8, and a bench
may not override a parameter of the design. At six tiles the top's decode is
another circuit (the tile is the index modulo 6 and the quotient gives bank
and row). make test-bench-tiles (scripts/bench_tiles.py) therefore copies the
RTL and the testbench into the build folder, sets TILES to 6 in the top's
parameter and in the testbench's localparam, and builds the copies with
Verilator as sign-off does. The build fails unless each copy sets the count in
exactly one place. The kit's clock gate and reset flop are simulated with
tests/xcheck/cells.v. Every run of design.json's bench must then end with
BENCH PASS, with no BENCH FAIL or %Error, within 300 s.

The same target runs the bench on two bad inputs, patches of the RTL copy, and
requires the named run to fail.

.. list-table::
   :header-rows: 1

   * - Patch (tests/cases)
     - TILES
     - Run that must fail
   * - bank_bit_lost.patch, bank bit 0 lost in the six-tile decode
     - 6
     - capacity
   * - reply_queue_reserved_unreset.patch, the reply queue's reservation
       count kept through a core reset
     - 8
     - core_reset (held steps J)

CI runs the target in its function lane.

Register run
============

Two cases of the regs run cover races between the AHB side and the core
domain.

In the first, core_rst_n falls half an ahb_hclk period before a write of
CHIP_ID is accepted and rises two core_clk cycles later. The write must get
ERROR, and CHIP_ID must read its reset value once the registers answer OKAY
again. The case catches a request that the bus side launches before it sees
the core reset and that reaches a core already out of reset.

In the second, forty link replies of another epoch are sent on lrx0 back to
back while STALE_EPOCH_COUNT is cleared. The clear is placed at the third
core_clk edge after the AHB side raises its request, as in the interface
specification, and the counter must then read the number of replies accepted
at that edge or later. The replies must span the clear, with the first at
least three cycles ahead of it. A counter that keeps the events still in its
pipeline at the clear reads two more.

Known weaknesses
================

The following are known and open:

* The link run's check that both far buffers fill after CTRL.enable is set
  again takes reads for both lanes from every tile. A reply that waits for a
  credit of one lane holds back the later replies of its tile, so a seed can
  leave the other lane one reply short although the DMU is correct. Seeds 1
  to 300 pass, also with the bench of de7877b.
* The timing ECO stage (flow/common/eco_extract.tcl, flow/common/eco.tcl,
  flow/common/eco_paths.tcl and flow/dmu_top/clock_eco.tcl) is part of the
  top's flow since commit 760abd8 (TOP_ECO=0 leaves it out). Its
  incremental detailed route stopped with DRT-1231 at 60% of the first pass,
  on the scan enable pin of port[5].port_in.skid[14] (top-eco-7 to
  top-eco-9), a flop whose place, neighbours and scan enable net were
  unchanged from the routed database. It reads as a fault of the router's
  incremental mode, but it has not been reduced to a case of its own. The
  stage therefore routes the whole repaired top again (TOP_ECO_REROUTE=1),
  which top-eco-10 did to 2 markers in six passes. Sign-off has not yet run on
  a top from this stage.
* Flat timing of top-final-3 (flat-timing-4) fails in all four sessions. At
  the slow corner in function mode setup is -66.0 ps (TNS -5.18 ns) and the
  tiles' registers sit 32 to 52 ps after the top's, with register pairs up
  to 93.3 ps apart against the check's 50 ps (tile[0] the worst, from its
  reset stage to pipe.access_valid). Hold passes in both function sessions
  (+10.8 ps slow, +0.4 ps fast) and misses by 8.6 ps in the fast shift
  session.
* Flat timing of top-final-2 (flat-timing-3) failed in all four sessions. At
  the slow corner in function mode the tiles' registers sit 33 to 43 ps after
  the top's at every tile boundary, and register pairs reach 71.0 ps against
  the check's 50 ps. tile[5] is the worst, with 299 pairs over, and the worst
  pair runs from req_lanes.source[4].lane[10] to the tile's
  lane_in.lane[4].value[10]. The same session gives setup -84.1 ps
  (TNS -8.76 ns) and hold -8.0 ps, and the fast function session gives hold
  -8.9 ps (TNS -169.8 ps). In the slow shift session one pair of tile[6] is
  over. On top-final-1, before the tile clock's H-tree had a repeater every
  90 um (commit 70ab73c), flat-timing-2 put the tiles' registers 82 to 184 ps
  after the top's, with pairs up to 252.8 ps and setup -355.2 ps.
* The tile's timing views now hold their inputs to 150 ps of slew, but the
  hierarchical reference has not been run on a top built with them (see
  `Flat and hierarchical figures`_).
* Until 19e8a27 both shift sessions failed on clocks: with scan_en holding SE
  high, OpenSTA passed only the falling edge through the kit's clock gates,
  whose falling arcs from CLK to GCLK carry when conditions, so 59,413
  registers got no rising edge (flat-timing-3 and flat-timing-4). The
  sessions now read copies of the kit's sequential libraries in which the
  clock gates keep only their unconditional CLK to GCLK arc
  (scripts/flat_liberty.py, checked by flat-liberty-check). On top-final-3's
  databases the fast shift session then clocks all 8,871 of the top's
  registers and reads hold +0.4 ps (flat-one, against -8.6 ps with the kit's
  own libraries); its remaining failures are skew on tiles 0, 1 and 6.
* flow/common/picture.tcl draws only the tiles' outlines at the top (the
  standard cells do not show at that size); the committed picture of the
  routed top is the one that the flow's final report writes.
