==============================
Tile sign-off (signoff-tile-1)
==============================

The first whole ``signoff run signoff/dmu_tile.toml`` on the routed tile (tile-route-4), every mode
and every check, took 44 minutes on 3 jobs. Its verdict was FAIL, but most of the failing checks
failed only because the pending list still held rows from before routing, under which nothing
failed any more. Those rows were removed and the structure check's two findings were answered
with [[allow]] entries (the reply error bit that a tile ties low, and test_mode, which the tile
does not read). What failed on the design itself:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - hold -6.3 ps at FF and -2.0 ps at TT, one scan hop (1 of 14,256 endpoints); setup +35.5 ps
   * - electrical
     - 2 pins at 0.335 ns slew against 0.32 ns at SS; scan_out[0] to scan_out[3] unbuffered
   * - routing
     - 2 M4 spacing markers between the SRAMs of each stack
   * - record
     - no row yet in runs/signoff.csv

DRC (the kit's KLayout deck) and LVS passed, as did equivalence, crossings, the netlist bench runs,
IR drop, coverage and mutants. The verdict lines, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    FAIL  antenna      0 of 1 items passed, 14 s
    FAIL  placement    4 of 5 items passed, 28 s
    FAIL  grid         7 of 8 items passed, 42 s
    PASS  size         2 of 2 items passed, 60 s
    OPEN  structure    4 of 6 items passed, 65 s
    PASS  design       14 of 14 items passed, 67 s
    FAIL  equiv        6 of 7 items passed, 143 s
    FAIL  crossings    2 of 3 items passed, 187 s
    FAIL  lvs          7 of 8 items passed, 211 s
    FAIL  macros       7 of 8 items passed, 532 s
    OPEN  electrical   10 of 13 items passed, 618 s
    FAIL  rtl          6 of 7 items passed, 620 s
    FAIL  parasitics   3 of 4 items passed, 620 s
    FAIL  corners      11 of 12 items passed, 620 s
    OPEN  slack        32 of 36 items passed, 621 s
    OPEN  routing      5 of 6 items passed, 1631 s
    FAIL  power        3 of 4 items passed, 1689 s
    PASS  coverage     3 of 3 items passed, 1789 s
    PASS  bench        15 of 15 items passed, 2034 s
    PASS  exceptions   3 of 3 items passed, 2064 s
    FAIL  clocks       10 of 11 items passed, 2065 s
    PASS  constrained  19 of 19 items passed, 2065 s
    PASS  sdc          20 of 20 items passed, 2066 s
    FAIL  ir           2 of 3 items passed, 2075 s
    FAIL  gatesim      24 of 25 items passed, 2533 s
    FAIL  drc          3 of 4 items passed, 2630 s
    PASS  mutants      2 of 2 items passed, 2666 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    figures: bench_read_latency_cycles=11 bench_link_read_latency_cycles=10 bench_req_per_kcycle=6000 bench_cycles=2901 bench_core_reset_to_register_cycles=44 bench_enable_to_ready_cycles=4 bench_enable_to_link_up_cycles=4 bench_ahb_reset_to_ready_cycles=4 synth_cells=17427 die_area_um2=13332 core_area_um2=12830 cell_area_um2=3875.5 wire_length_um=2.2612e+05 power_mw=29.025 period_ns=0.909 setup_slack_ns=0.035491 hold_slack_ns=-0.006319 timed_endpoints=28704 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL dmu_tile (not signed off): 9 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks; open: structure, routing, slack, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

Second run (signoff-tile-2)
===========================

The same database was run again with ``--record`` once the pending list and the [[allow]]
entries followed the first run. It took 47 minutes on 3 jobs and ended SIGNOFF OPEN: 24 checks
passed, antenna was not applicable (the kit has no antenna rules), and slack, electrical and
routing stayed open on the four findings above, each under its pending row. Its 20 main figures
are in runs/signoff.csv::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  lvs          7 of 7 items passed, 179 s
    PASS  macros       7 of 7 items passed, 958 s
    PASS  rtl          6 of 6 items passed, 959 s
    OPEN  electrical   10 of 13 items passed, 1065 s
    PASS  parasitics   3 of 3 items passed, 1066 s
    PASS  corners      11 of 11 items passed, 1067 s
    OPEN  slack        32 of 36 items passed, 1068 s
    OPEN  routing      5 of 6 items passed, 1197 s
    PASS  crossings    2 of 2 items passed, 1375 s
    PASS  power        3 of 3 items passed, 1562 s
    PASS  ir           2 of 2 items passed, 1870 s
    PASS  coverage     3 of 3 items passed, 2051 s
    PASS  exceptions   3 of 3 items passed, 2289 s
    PASS  constrained  19 of 19 items passed, 2290 s
    PASS  clocks       10 of 10 items passed, 2290 s
    PASS  sdc          20 of 20 items passed, 2291 s
    PASS  bench        15 of 15 items passed, 2384 s
    PASS  gatesim      24 of 24 items passed, 2742 s
    PASS  drc          3 of 3 items passed, 2757 s
    PASS  mutants      2 of 2 items passed, 2815 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dmu_tile (not signed off): 24 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
