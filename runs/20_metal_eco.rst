Run 20: eco3 as a metal-only change on the spares
=================================================

eco3 adds ``FIT_FAILED`` (``STATUS`` bit 6) on eco2's routed database using
only the base's spare cells (``doc/eco.rst``, section Metal-only revision
eco3). The stage was worked out on the first spare layout of run 19 and then
run on the second, which is release 1.2's base.

Patch search
------------

The first plan synthesized the revision on the spare masters alone. The
patch search then found no partner for the start's gates::

    ECO: clock gate u_fit_unit.u_clock_gate.u_cell of the revised netlist clocks registers
    that no gate of the start clocks alone: ['u_fit_unit.column_index[0]$_DFFE_PN0P_', ...

The same stop came with the base's settings, because eco2's registers were
gated again when only eco3's were kept out of gating. With the registers of
all three revisions kept out, the gates paired, but the patch took 74 logic
cells: the read data multiplexer of bit 6 was rebuilt, and the beat counter
and ``scan_column`` registers of units that the revision does not touch
differed from the resynthesis. The search now looks only at
``u_control_registers`` and ``u_result_port``, and keeps the old logic of
``axil_rdata[6]`` with a new term ORed in::

    u_control_registers.axil_rdata[6]$_DFFE_PP_/D: old function OR
    (u_control_registers.status_sticky[6] AND u_control_registers._0775_ AND u_control_registers._1325_), about 2 cells
    ECO eco3: 21 spares to use, 0 start cells left without a load

Gates that the islands lack are split into spare gates. The first layout
moved a spare flip-flop's output off its scan chain net, which left that net
undriven; the flip-flop now keeps its chain net, which takes the new loads.

Proof
-----

The routed netlist differed from the resynthesis at
``u_left_input.beat[0]``, the start's logic outside the changed units. A
second round that rewired the whole counter (43 spares) ended with no
relation between the registers found. Compared from reset, the first
round's netlist is equal to the resynthesis::

    Verdict: EQUIVALENT (exit 0): ... mode reset, with registers free ...

The equivalence step now uses that mode for a metal-only revision. On the
first spare layout the sign-off command's ``equiv`` (6 of 6), ``rtl`` (7 of
7) and ``slack`` (39 of 39) checks passed.

Held layers
-----------

Three attempts to keep Metal5 and Via4, none of which held them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Attempt
     - Result
   * - Global and detailed routing held to Metal2 to Metal4
     - 19,355 router violations and 314 antenna violations: the start's own Metal5 wires count against a Metal4 top layer
   * - Global route held to Metal2 to Metal4, detailed routing on the full stack
     - 0 router and antenna violations, 25 changes on Metal5 and Via4 (new Via4 cuts on rerouted nets such as ``_0653_`` and ``_0980_``)
   * - As the second, with Metal5 closed to the global router by capacity
     - the same 25 changes

The stage keeps the second attempt. The sign-off ``frozen`` check passed its
other 8 items, base layers included, and the two layer items stand in
``signoff/pending``. Not tried: routing the changed nets in a session where
every other net is held as special wiring and splicing their wires into the
database, which the time of this release left out.

Release 1.2's eco3
------------------

On the second spare base the same stage used 21 spares and rerouted 53 nets:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - eco3
   * - Cells added, cells moved, placed cells differing in the GDS
     - 0, 0, 0
   * - Spares used
     - 21: 3 flip-flops (2 ``clk``, 1 ``cfg_clk``), 18 gates, 43 to 453 um from their planned points
   * - Nets rerouted
     - 53
   * - Router and antenna violations
     - 0, 0
   * - Setup at slow, hold at fast, router's extraction
     - +0.369 ns, +0.058 ns
   * - Masks that change from eco2 (``make eco-masks-eco3``)
     - Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

``scripts/gds_layers.py --metal-only`` fails when placed cells differ: on
eco1 against eco2, a placement ECO, it reported 1,958 placed cells that
differ and exited 1.
