Integration notes
=================

The calibrator is delivered as a hard block with its GDS, LEF, Liberty
views at the slow, typical and fast corners, the netlist, SPEF and the
constraints by mode. This page lists what the SoC must provide and what it
can rely on.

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
Both trees inside the block are built to the same insertion delay.

In scan shift both clock pins are driven with the same 25 MHz test clock.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and can be applied
alone or together. Hold a reset low for at least three cycles of its clock
with the clock running, because some registers are cleared on a clock edge.
The effect of each reset is given in :doc:`interface`.

Streams and result
------------------

The ISP must tolerate back-pressure on each stream for up to one line period
(2,000 cycles), and while one stream's start of frame waits up to 4,096 cycles
for the other's. At the full rate of 60 frames a second no back-pressure
occurs in normal operation.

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

Supplies are VDD and VSS on TopMetal1 straps. TopMetal2 is free for the SoC.
Signals use Metal1 to Metal5. Pins are on the edges that :doc:`physical`
gives. The static IR-drop limit of 3% per rail is shared with the SoC's grid,
since the two drops add: the block's own share and the SoC's are recorded in
:doc:`physical`.

Test
----

``test_mode`` at 1 bypasses the reset synchronizers and disables the SRAMs.
``scan_en`` at 1 shifts chains 0 to 6 on ``clk`` and chain 7 on ``cfg_clk``,
between ``scan_in[n]`` and ``scan_out[n]``. In functional mode both are 0.
The SRAMs' built-in test ports are tied off.
