Run 18: four-state runs of the routed netlists
==============================================

Until now the four-state run covered the RTL alone, so the clock gates'
latches, the scan multiplexers and the clock trees of release 1.1 had not
been simulated from unknown states. This run took the four-state testbench
to the routed netlists of run 16 (commit ab4793d's layouts, byte-identical to
run 15's), with the kit's cell models and timing checks off.

The first run on the base failed, and only on ``scan_out``::

    UNKNOWN scan_out = 0000xxx0 at cycle 19 (161.494 ns)
    FOUR STATE FAIL: 1224 unknown control outputs in 1224 cycles checked

In the RTL the scan outputs are tied low and the layout inserts the chains.
In the netlist ``scan_out[n]`` is the last flip-flop of chain n in
functional mode, and chains 1 to 3 end on flip-flops without a reset, which
stay unknown while idle inputs never write them. eco1 and eco2 gave the same
pattern. Every other control output was known in every cycle after each
reset. The testbench now takes ``+netlist``, which leaves ``scan_out``
unchecked in functional mode, and ``make four-state-netlist`` runs it on a
level's routed netlist, then again with ``axil_arvalid`` unknown, which must
fail. ``make signoff`` and each revision's checks run it after the RTL run.
The integration notes say that ``scan_out`` serves test only.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Base
     - eco1
     - eco2
   * - Idle inputs, ``+netlist``
     - pass, 1,224 cycles
     - pass, 1,224 cycles
     - pass, 1,224 cycles
   * - ``axil_arvalid`` unknown (must fail)
     - fails, 2,396 unknown outputs
     - fails, 2,396
     - fails, 2,396

The three levels took under a minute in all with 4 threads. The netlist run
checks the control outputs only, with idle inputs, as the RTL run does. No
traffic was run on the netlists in four states.
