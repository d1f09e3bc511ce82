=============================================
Link reply port register (rtl-changes-2)
=============================================

Sign-off of the top (signoff-top-4, on top-final-2) failed setup at SS by 77.7 ps on one path,
from lrx0_rsp_valid into the enable of rsp_xbar.link[0].in_gate, the clock gate of the link 0
reply port register. The gate's enable was the reply valid AND the port's ready. A probe of
top-route-4's routed database (runs/top_eco_1.rst) read the gate's clock 216.9 ps ahead of the
registers it drives, and the gate's own setup is 72 ps at SS, so the enable has 142.8 ps from
its input budget. The timing ECO's repair left the path at -78.6 ps (top-eco-9), and
straightening its cells left -74.25 ps in the final report of top-eco-10, because the tile rule
put the input buffer and the NAND back at the channel edge.

The change (commit de7877b)
===========================

The register holds a reply only when in_valid, the registered valid, is set, and every reader
(the filter and the push into the reply buffer) is qualified by in_valid. The register can
therefore load whenever the port is ready. The gate's enable is now link_ready alone, which comes
from flops (count, in_valid and running), so no reply input pin reaches a gate. What the port
accepts, and in which cycle, is unchanged. The gate still stops the register's clock while the
port is not ready (not running, or the buffer full).

The bench changes with it:

* While lrxN_rsp_valid is low the bench now drives random data on lrxN_rsp_data, as it does on
  the request ports, so a design that used the register without in_valid would push noise.
* The new random stream no longer reached one mutant of the top's mutation draw (98: the reply
  buffer's ``from_store && !to_store`` with ``!to_store`` stuck at 1, which loses a stored entry
  when a reply is stored in the cycle the head loads from the store). The link run now ends with
  a reply burst: ltx0's far end holds the replies to 24 remote reads, then sends them back to
  back on lrx0 while 64 local reads keep the slot-write ports busy. The mutant fails it::

      FAIL cycle 4968: link reply burst: no progress, 6 reads outstanding, sources empty 1, forwards empty 1, links idle 1

Function checks
===============

``signoff run signoff/dmu_top.toml --only lock,design,bench,coverage,mutants -j 6`` at de7877b
(rtl-changes-2b):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - 16 of 16 runs pass
   * - coverage
     - pass
   * - mutants
     - pass, 4 survivors (15, 21, 24, 107: the four listed in doc/checks.rst, Mutation survivors)

Bench figures are unchanged: read latency 11 cycles, link read latency 10, 6,000 requests per
1,000 cycles, 984 remote requests per 1,000 cycles from one cluster port.

The first run with only the noise on the reply data (rtl-changes-2, before the reply burst) left
5 survivors, mutant 98 among them. The tile's RTL did not change, and its function checks were
not run again here; CI runs them on every landing.

The top's timing with the change is read after its rebuild from synthesis (top-place-9 onwards).
