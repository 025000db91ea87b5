Runs
====

Each run that decided something has a record here. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, on wires
estimated from the placement and ideal clocks. Global routing has not been run
yet, so overflow and DRC counts are not available. Area is the area of the
placed standard cells, macros excluded.

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 10 10 9 7 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 region fences, all units fenced (stand-ins)
     - placement
     - -8.219
     - -11,131
     - -0.520
     - not run
     - not run
     - 787,471
   * - 01 region fences, channels and stages only (stand-ins)
     - placement
     - -1.257
     - -41.5
     - -0.551
     - not run
     - not run
     - 756,336
   * - 02 first synthesis, 8, 7 and 6 columns
     - synthesis
     -
     -
     -
     -
     -
     -
   * - 03 first placement, 8 columns
     - placement
     - -0.901
     - -26.76
     - -0.524
     - not run
     - not run
     - 1,509,789
   * - 03 first placement, 6 columns
     - placement
     - -0.510
     - -4.38
     - -0.441
     - not run
     - not run
     - 1,407,581
   * - 03 read registers fixed, density 0.47
     - placement
     - -0.152
     - -0.43
     - -0.503
     - not run
     - not run
     - 1,413,646
   * - 04 functional-mode report, scan enable tree kept
     - placement
     - +0.519
     - 0
     - -0.447
     - not run
     - not run
     - 1,411,590

Run 05 records the equivalence jobs on the run-04 netlist.

Hold is not repaired before the clock tree, so the hold column shows the
misses that the clock tree step has to repair.

The first route ran on the RTL of commit 2bb8cd0 with the fit unit before its
area reduction. Its report lines (``build/flow/route/reports/summary.txt``)::

    setup_wns_slow_ns 0.718   hold_wns_slow_ns 0.153
    setup_wns_fast_ns 2.621   hold_wns_fast_ns 0.100
    sram_clock_advance_slow_ns 0.691 0.848
    clock clk slow mean 1.909 ns spread 0.650 ns, cfg_clk slow mean 1.981 ns
    utilization_pct 53.8
    Route: global route without overflow

Detailed-route DRC and antenna reports of that run were empty files and were
not confirmed by a second check, and the route has not been repeated on the
present RTL. No full sign-off run has been made.
