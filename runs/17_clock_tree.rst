Run 17: can the gated clock tree be lighter
===========================================

With 8,770 of the 11,077 flip-flops behind gates, run 15's base still has
1,981 clock-tree buffers, and the clock-tree cells and gates take 13.96 mW of
its 56.43 mW. This run reads where that power goes and tries the two ways
that the figures pointed to. Neither is taken into the design.

Where the tree's power goes
---------------------------

The figures come from run 15's routed DEF of the base and its sign-off power
report (``power/instances.tsv``), traced from each clock port through the
buffers and gates.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Part of the tree
     - Cells
     - Power (mW)
   * - ``clk`` buffers ahead of the gates and on ungated registers (always switching)
     - 510
     - 7.56
   * - Of these, the trunk (levels 1 to 8)
     - 64
     - 1.48
   * - ``cfg_clk`` tree
     - 73
     - 0.43
   * - Buffers behind the 11 unit gates (fit unit, SAD rows, minimum search)
     - 567
     - 2.46
   * - One leaf buffer behind each of 797 inferred gates
     - 797
     - 1.62
   * - Buffers behind the one other inferred gate, whose registers lie far apart
     - 7
     - 0.06
   * - Clock gates
     - 809
     - 1.35
   * - SRAM tree, leaf and delay buffers included
     - 27
     - 0.48

The leaf buffers behind the inferred gates are where gating leaves work
undone. A gate holds at most 8 registers, which is also the kit's fanout
limit, so the gate could drive them itself. Those buffers take 0.79 mW of
internal power, and their inputs load the gates' outputs by another 0.15 mW
at most, so no more than about 0.9 mW can be saved there. Half of the 797
groups of a gate and its registers span more than 74 um (half-perimeter)
and a tenth more than 179 um. ``sg13g2_slgcp_1`` reaches 105 ps of output
slew at 23 fF and 167 ps at 39 fF at the typical corner, against the
command's 150 ps at a register's clock pin.

Trial A, gates without leaf buffers
-----------------------------------

After the tree was built, the leaf buffer behind each inferred gate was
removed and its registers were joined to the gate's output, where the gate
and its registers span at most 80 um (460 gates). Timing repair, routing and
GDS then ran as usual, and ``signoff run --only
parasitics,clocks,electrical,power,slack`` judged the layout::

    FAIL  clocks       14 of 16 items passed, 238 s
            fail slew/func/typ_1p20V_25C: 166.36 ps (at most 150), u_matcher.u_sad_array.g_row[7].u_row.window_pixels[1][4][3]$_DFFE_PP_/CLK; 680 of 11077 pins over

Power fell by 0.52 mW, about 1%, and 680 clock pins broke the slew limit,
although only groups within 80 um lost their buffer. A reach small enough to
pass the limit would take the buffer from about 230 gates (60 um) and save
about 0.2 mW.

Trial B, smaller tree buffers
-----------------------------

The ``clk`` buffers ahead of the gates switch on every cycle, and 199 of them are
``sg13g2_buf_8`` or ``sg13g2_buf_16``. With the tree builder limited to
``sg13g2_buf_2`` and ``sg13g2_buf_4`` (``-buf_list``), the ``clk`` tree
doubled instead of shrinking::

    [INFO CTS-0018]     Created 3840 clock buffers.
    [INFO CTS-0102]  Path depth 20 - 25
    [INFO CTS-0901]  Latency 3921.8 - 4049.3 ps, skew 127.5 ps, largest slew at a register 94.3 ps, wire 306069 um

The longer tree left the SRAM clocks 2.46 to 2.48 ns ahead of their
registers, out of the 0.6 to 1.1 ns window, and missed setup by 0.757 ns at
the tree step and 0.659 ns after repair at global route, on the reset ports'
recovery paths. The route step stopped at its -0.3 ns guard.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 15 base
     - Trial A
     - Trial B
   * - Clock-tree cells, gates included
     - 2,790
     - 2,330
     - 4,798
   * - ``clk`` latency at slow, by the tree builder (ns)
     - 1.88 to 1.98
     - 1.88 to 1.98
     - 3.92 to 4.05
   * - Setup at slow, route step (ns)
     - +1.078
     - +0.982
     - -0.659 (global route)
   * - Hold at fast, route step (ns)
     - +0.076
     - +0.077
     - +0.100 (global route)
   * - Power at the workload (mW)
     - 56.43
     - 55.91
     - not run
   * - Clock-tree cells and gates (mW)
     - 13.96
     - 13.54
     - not run
   * - Worst clock-pin slew at typical (ps, at most 150)
     - 62.3
     - 166.4
     - not run

Both trials started from run 15's placement, which came out byte-identical
at 6 threads. Their script changes were made for the trials alone and are
not in the project. Release 1.1 keeps run 15's tree. The trunk (64 buffers,
1.48 mW) crosses the core from the ``clk`` port and sets the latency that the
SRAM clock advance is built on, and it was not changed, nor was the SRAM
tree (0.48 mW).
