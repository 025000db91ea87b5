Run 19: spare cells in the base
===============================

Release 1.1 had no spare cells, so any change after its base layers would
need a new mask set. ``flow/spares.tcl`` now fixes 57 islands of spare cells
after the first global placement (``doc/physical.rst``, section Spare
cells): one on a 400 um grid in each logic region found by query and one in
each pair channel, each with 15 gates, a delay cell, a diode, two ``clk``
flip-flops (two ``cfg_clk`` ones more in the ``east`` region) and its own tie
cells. The flip-flops join the ungated trees and the eight chains.

The first layout put every island at its grid point or slid it sideways
when the point fell on a macro. It routed clean and passed the sign-off
``slack``, ``electrical`` and ``power`` checks (setup +0.587 ns, hold
+0.083 ns, 58.383 mW), but the plan's review (S1) and the new floorplan
check found 8 islands out of their region::

    FAIL spares inside regions: 160 of 1278 cells outside their island's region, in 8 islands
    FAIL spare reach: farthest point 728 um at (1575, 11) in records, limit 400 um

Islands now take the nearest free rows inside their own region, and the
reach is measured over the rows where cells can stand::

    PASS spares inside regions: 0 of 1278 cells outside their island's region, in 0 islands []
    PASS spare reach: farthest point 337 um at (2169, 914) in east, limit 400 um

The second layout is the base of release 1.2. Sign-off ran ``parasitics``,
``electrical``, ``power`` and ``slack`` on it (``--only``), all passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Base
     - Release 1.1 (run 16)
     - Spares (run 19)
   * - Spare cells, area
     - none
     - 1,278 cells, 19,106 um2 (1.7% of the cell area)
   * - Placed standard cells, placement stage
     - 57,022
     - 58,419
   * - Utilization, routed
     - 45.2%
     - 45.4%
   * - Setup, sign-off, worst mode and corner
     - +0.948 ns
     - +0.419 ns
   * - Hold, sign-off, worst mode and corner
     - +0.047 ns
     - +0.035 ns
   * - Workload power (goal 59.8 mW)
     - 56.434 mW
     - 58.544 mW
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The spares' 138 flip-flops are sinks of the trees, which grew from 2,790 to
2,877 cells, and the power rose by 2.1 mW, of which the flip-flops' clock
pins and their tree take most. The setup slack fell because the placement
changed around the fixed islands: the worst path moved, and no path misses.
Not run here: the full sign-off, which the release run does.
