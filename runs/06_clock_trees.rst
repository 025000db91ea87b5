Clock trees and the first routes on the present RTL
===================================================

The first route after the divider fix (commit a2bae94) stopped at global route.
The clock tree step had reported setup +0.268 ns and the SRAM clocks 0.58 to
0.91 ns ahead of their registers, but with global-route parasitics the worst
path was a bank write, with the macro clock now later than the register::

    clock network delay (propagated)          2.401   (bank_write_data[10] launch)
    hold15478/X (sg13g2_dlygate4sd3_1)        6.828
    hold15479/X (sg13g2_dlygate4sd3_1)        8.783
    u_matcher.u_bank0.u_macro/A_DIN[10]       9.257
    clock network delay (propagated)         10.985   (bank0 A_CLK capture)
    library setup time                       -2.008
    slack (VIOLATED)                         -0.530

The SRAM tree was the cause. Its buffers could not enter the pair channels,
whose fences the legalizer keeps closed to every cell outside the group, so
the tree builder put them at the west edge of the core and at the mouth of the
center channel. Global route gave those trunk nets 1.0 to 1.6 mm each on the
lower metals, and one stage took 1.565 ns where the placement estimate had
given 0.333 ns. The delay buffers inserted at the macro pins were legalized up
to 420 um away, for the same reason. The macro clock then arrived late, hold
repair put 2 ns of delay cells on the write data, and setup failed.

Changes, each judged on a full route:

1. Each group of nearby macro clock pins (the two banks of a pair, the ports
   of a two-port store) gets a leaf buffer at the centre of its pins, and the
   tree builder builds only the trunk from the port to the 8 leaves. Clock
   trunks route on Metal4 and Metal5.
2. The fences were made inclusive after placement. This was later found not
   to help (see change 5): the route reports up to this point timed the
   global-route estimate, because the extraction did not reach the timer.
3. The SRAM advance and the ``cfg_clk`` delay loops judge arrivals on a
   global route.
4. The first full sign-off run (on the layout of change 2, commit db185e9)
   failed its electrical check: the SRAM mask pins had slews of 2.05 ns at
   the slow corner. The masks shared one tie cell with the reset pins of
   every flip-flop without a reset, about 10,800 loads, and the reset tree
   step had built a buffer tree for that net. Tie nets are now split into
   groups of at most 8 nearby loads, each with its own tie cell, and the
   reset tree step skips them. The sign-off netlist reader also stopped on
   ``sram_clock_leaf_0``, a name given to both a buffer and its net.
5. With the extraction now read by the timer (``-for_timing``), the same
   layout showed a ``clk`` spread of 1.6 ns at the slow corner. The registers
   under the bank pins were clocked by leaf buffers outside their pair
   channel, 450 um away across a strip. Moving those leaves into the fences
   left their parents outside (spread 0.9 ns). The clock tree step now
   removes the regions and fences, whose cells are placed by then, before it
   builds the trees.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Before
     - Change 1
     - Changes 1 to 3 (global-route estimate)
     - Changes 1 to 5 (extracted)
   * - Setup, slow (ns)
     - -0.530 (global route)
     - +0.047
     - +0.539
     - +0.767
   * - Hold, slow / fast (ns)
     - -0.817 (global route)
     - +0.008 / -0.289
     - +0.234 / +0.078
     - +0.197 / +0.035
   * - ``clk`` spread, slow / fast (ns)
     - 0.268 (tree step)
     - 1.394 / 1.051
     - 0.323 / 0.198
     - 0.223 / 0.095
   * - ``clk`` / ``cfg_clk`` mean, slow (ns)
     - 2.260 / 2.298 (tree step)
     - 2.137 / 2.174
     - 1.930 / 1.960
     - 1.884 / 1.891
   * - SRAM clock advance, slow (ns)
     - 0.582 to 0.911 (tree step)
     - 0.834 to 1.024
     - 0.783 to 0.958
     - 0.713 to 0.921
   * - Router and antenna violations
     - not routed
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Utilization
     - 53.7%
     - 53.9%
     - 53.6%
     - 53.3%

The sign-off command's own extraction of the change-2 layout gave setup slack
+0.756 ns and hold slack +0.062 ns over both modes and all corners, a clock
skew of 0.285 ns and no DRC, LVS, antenna or router violations. The last
layout (commit 0b7647f) is the one whose cell area fixed the outline (run 07)
and that the second full sign-off run read. The whole flow from synthesis to detailed route takes about one
minute on 8 threads when the machine is otherwise idle.
