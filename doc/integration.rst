Integration notes
=================

The calibrator is delivered as a hard block with its GDS, LEF, Liberty
views and SPEF at the slow, typical and fast corners (each written in a
session of its own), the netlist and the constraints by mode and speed
grade, in four revisions:
the base, eco1 (bank arbitration), eco2 (the rejected-record count, on top
of eco1) and eco3 (the ``FIT_FAILED`` status bit, on top of eco2).
``make signoff`` builds all four, and each has the same ports, pins,
outline, power grid and clock trees, so one floorplan serves all four. This page lists what the
SoC must provide and what it can rely on, for every revision unless it says
otherwise.

Each revision is one layout for two speed grades: 120 MHz (``clk`` at
8.333 ns) and 133 MHz (``clk`` at 7.5 ns). The layouts are built to the
133 MHz constraints and signed off at both. The hand-off constraints are
``stereo_calibrator_func_120.sdc`` and ``stereo_calibrator_func_133.sdc``
for functional mode and ``stereo_calibrator_shift.sdc`` for scan shift,
which is the same at both grades. The Liberty views are written from the
133 MHz constraints. Their arcs do not depend on the period, so they serve
both grades. The extraction rules of the kit are nominal, so each corner's
SPEF carries the extracted capacitance times 1.12 at slow, 1.0 at typical
and 0.88 at fast, as its capacitance unit (``*C_UNIT``), and the corner's
Liberty view is written from it. These are the parasitics that the
sign-off command times at each corner.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Revision
     - Views (under ``build/``)
     - Differences seen at the ports
   * - base
     - ``flow/final/``
     - ``REJECTED_COUNT`` reads 0
   * - eco1
     - ``eco1/flow/final/``
     - A row write waits for an array read of its bank, so the cycle in which a frame completes can move by a few cycles. Records and results are unchanged.
   * - eco2
     - ``eco2/flow/final/``
     - As eco1, and ``REJECTED_COUNT`` holds the count of excluded records of the last completed fit
   * - eco3
     - ``eco3/flow/final/``
     - As eco2, and ``STATUS`` bit 6 (``FIT_FAILED``) is set by every fit that completes without a valid result

eco3 is a metal-only change of eco2: it uses spare cells that the base
already holds, so every cell, fill included, and every base layer is as in
eco2. A layer-by-layer comparison of the two GDS files
(``make eco-masks-eco3``) gives the masks that change: Metal2, Metal3,
Metal4, Via1, Via2 and Via3 (run 31). Metal1, Via4, Metal5, TopVia1,
TopMetal1 and every base layer are unchanged, so a stepping from eco2 to
eco3 needs those six masks.

Clocks
------

``clk`` and ``cfg_clk`` come from the same source. ``cfg_clk`` is ``clk``
divided by two, and each of its rising edges must coincide with a rising
edge of ``clk`` at the block's pins. The block times every path between the
two clocks as a synchronous path. Its constraints allow the two clock pins
to be misaligned by at most 0.10 ns either way, which they add to the
uncertainty of every path between the clocks, so the SoC's clock controller
and tree must keep the rising edges of ``cfg_clk`` within 0.10 ns of the
matching edges of ``clk`` at the block's pins.
Both trees inside the block are built to the same insertion delay. The
SoC's tree can balance against these arrivals at the registers, measured by
``make check-clocks`` on each corner's parasitics, which the sign-off
command also reads (run 31):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and clock
     - Slow mean (ns)
     - Slow spread (ns)
     - Fast mean (ns)
     - Fast spread (ns)
   * - Base and eco1, ``clk``
     - 1.828
     - 0.201
     - 0.829
     - 0.117
   * - Base and eco1, ``cfg_clk``
     - 1.908
     - 0.042
     - 0.832
     - 0.021
   * - eco2 and eco3, ``clk``
     - 1.830
     - 0.580
     - 0.830
     - 0.247
   * - eco2 and eco3, ``cfg_clk``
     - 1.910
     - 0.042
     - 0.832
     - 0.021

The ECOs add sinks to existing leaves only. eco2's new registers sit on
leaves of the fit unit's gated tree that arrive at 1.376 ns at slow and
0.647 ns at fast, which widens the spread of ``clk`` on eco2 and eco3. The
means move by at most 2 ps.

The SRAM macros are clocked 0.80 to 0.89 ns ahead of their registers at the
slow corner by design, which is internal to the block.

In scan shift both clock pins are driven with the same 25 MHz test clock.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and can be applied
alone or together. Hold a reset low for at least three cycles of its clock
with the clock running, because some registers are cleared on a clock edge.
The effect of each reset is given in :doc:`interface`.

Port budgets
------------

The block meets the specification's budgets, which the SoC must keep on its
side of each port. The 133 MHz budgets are 0.9 of the 120 MHz ones, and
minimum delays are 0 ns at both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - 120 MHz, time outside the block
     - 133 MHz, time outside the block
   * - ISP streams, inputs
     - ``clk``
     - 3.3 ns input delay
     - 2.97 ns input delay
   * - ``isp_*_tready``
     - ``clk``
     - 4.2 ns output delay
     - 3.78 ns output delay
   * - Result port, outputs
     - ``clk``
     - 3.8 ns output delay
     - 3.42 ns output delay
   * - ``result_ready``
     - ``clk``
     - 3.8 ns input delay
     - 3.42 ns input delay
   * - Pass-through
     - ``clk``
     - 4.6 ns input, 4.2 ns output delay
     - 4.14 ns input, 3.78 ns output delay
   * - AXI4-Lite
     - ``cfg_clk``
     - 6.7 ns each way
     - 6.03 ns each way
   * - Scan ports in functional mode
     - ``clk`` or ``cfg_clk``
     - 4.2 ns, and 8.3 ns for chain 7
     - 3.78 ns, and 7.47 ns for chain 7
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 3.3 ns input delay
     - 2.97 ns input delay

Every input is timed as driven by ``sg13g2_buf_4`` and every output with a
20 fF load. The reset ports reach only their synchronizers, within 4.0 ns
at 120 MHz and 3.6 ns at 133 MHz.

Streams and result
------------------

The ISP must tolerate back-pressure on each stream for up to one line period
(2,000 cycles), and while one stream's start of frame waits up to 4,096 cycles
for the other's. At the full rate of 60 frames a second, with a
``GRID_Y_STEP`` of 10 or more, no back-pressure occurs.

The rectification engine takes one result a frame. A result stays offered
until it is taken, and at most one newer result waits behind it.

Pass-through
------------

``disparity_in_*`` enter on the south edge and ``disparity_out_*`` leave on
the north edge, exactly two ``clk`` cycles later, with no reset and no
back-pressure. The registers of the two stages lie inside the block near the
two edges, so the SoC sees the port budgets of :doc:`physical`.

Physical
--------

Supplies are VDD and VSS on the block's vertical TopMetal1 straps (2.2 um
wide at a 75.6 um pitch), which are its supply pins. The SoC connects them
from TopMetal2, which the block leaves free. Signals use Metal1 to Metal5.
Pins are on the edges that :doc:`physical` gives.

The static IR-drop limit of 3% per rail is shared with the SoC's grid,
since the two drops add. With ideal supplies on its TopMetal1 pins, the
block's own drop at the workload power is 0.093% at 120 MHz (49.3 mW at
the typical corner) and 0.104% at 133 MHz (54.8 mW) on the worse rail of
the base (run 31). The block takes
0.3% of the 3% as its share, and the SoC's grid may drop up to 2.7% at the
block's straps.

Test
----

``test_mode`` at 1 bypasses the reset synchronizers and disables the SRAMs.
``scan_en`` at 1 shifts chains 0 to 6 on ``clk`` and chain 7 on ``cfg_clk``,
between ``scan_in[n]`` and ``scan_out[n]``, and holds every clock gate open,
so each chain shifts on every clock. In functional mode both are 0, and
``scan_out[n]`` then follows the last flip-flop of chain n. Chains 1 to 3
end on flip-flops without a reset, so those outputs stay unknown in a
simulation of the netlist until their flip-flops are written. Use
``scan_out`` in test only.
The SRAMs' built-in test ports are tied off.
