Physical design
===============

The calibrator is one flat block in IHP SG13G2 with 13 SRAM macros. The ten
512x64 band strips stand in two columns of five against the north edge, with
the SAD array between them, and a logic band runs along the south edge. The
disparity pass-through has a corridor of its own east of the strips. This page
gives the floorplan, the clocks as the layout sees them, the power grid and the
scan structure, with the sizes derived from the macros and the cells. The
scripts that build it are in ``flow/`` and its settings in ``flow/config.mk``.

Outline
-------

The outline was fixed at RTL freeze from the last routed layout of run 06, at
46% utilization (standard cells with taps and tie cells, and macros, over the
core area). On the earlier core of 2,970.24 x 1,980.72 um the routed cells
took 1,247,511 um2 and the macros 1,890,806 um2, together 3,138,317 um2. At
46% that asks for a core of 3,138,317 / 0.46 = 6,822,428 um2, which at 3:2
is 3,199.0 x 2,132.7 um. Rounded to the site and row grid, the core is 6,665
sites by 564 rows, 3,199.20 x 2,131.92 um (6,820,438 um2, a ratio of 1.501).

The die adds 10.08 um (21 sites) at each side and 11.34 um (3 rows) at the
bottom and top, so that rows and routing tracks start on the die's grid:
3,219.36 x 2,154.60 um, or 6.936 mm2. The routed layout at this outline comes
to 46.2% (runs 07 and 08).

Floorplan
---------

All coordinates below are in um from the core's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 36

   * - Region
     - x
     - y
     - Contents
   * - West column
     - 19.68 to 804.16
     - 922.32 to 2,111.58
     - left buffer 0, banks 0 and 1, banks 2 and 3
   * - Center channel
     - 824.48 to 1,264.48
     - 902.32 to 2,131.92
     - rotation, pixel windows and SAD array
   * - East column
     - 1,284.48 to 2,068.96
     - 922.32 to 2,111.58
     - left buffer 1, banks 4 and 5, banks 6 and 7
   * - Corridor
     - 2,088.96 to 2,158.96
     - full height
     - disparity stage 1 (lowest 250 um), stage 2 (highest 250 um)
   * - East region
     - 2,158.96 to 3,199.20
     - 902.32 to 2,131.92
     - control registers, result port
   * - Input
     - 0 to 480
     - 0 to 902.32
     - both stream inputs, frame control, core reset synchronizer
   * - Writer
     - 480 to 824.48
     - 0 to 902.32
     - band writer and scheduler
   * - Cost
     - 824.48 to 1,264.48
     - 0 to 902.32
     - cost store, cost writer, minimum search
   * - Records
     - 1,264.48 to 2,088.96
     - 0 to 902.32
     - record stores 0 and 1 face to face
   * - Fit
     - 2,158.96 to 3,199.20
     - 0 to 902.32
     - fit unit

The regions other than the pair channels and the pass-through stages are not
fences, and the placer arranges the units by their wiring rather than by the
table. The picture below shows the placed cells coloured by unit. Each colour
fades to white where its cells are sparse, buffers and tie cells are light
grey, and the SRAM macros are outlined. You can draw it again with
``make unit-picture``, which runs ``flow/unit_picture.py`` on
``build/flow/place/placed.def`` and writes ``placed_units.png`` next to it.
The copy in ``runs/`` is drawn from the placement described on this page.

.. image:: ../runs/placed_units.png
   :width: 100%

In this placement:

- The SAD array fills the south band from near the west edge to the
  corridor, around the cost store and above the record stores, and the lower
  part of the center channel. A second part of it lies east of record
  store 1, across the corridor, and reaches up to the height of left
  buffer 1.
- Band read fills the center channel at the height of banks 0 to 2. The pair
  channels hold the bank registers of band read and band writer.
- The right input sits east of the corridor at the height of banks 6 and 7,
  with the band scheduler and the band writer under it. The left input lies
  lower, east of the corridor beside left buffer 1 and bank 4.
- Frame control surrounds the control registers in the north of the east
  region, and the fit unit fills the middle of the east region. The result
  port is a strip along the east edge, next to its pins.
- The minimum search and the cost writer sit east of the record stores at the
  south edge, just past the corridor.
- The pass-through stages stay in the corridor, at its bottom and top.
- The fit region east of the minimum search and the north end of the center
  channel stay almost empty.

The center channel holds about 10,400 cells and the east region about 21,700
(``build/flow/place/reports/regions.txt``). Every region stays below 50%, the
global route has no overflow, and the routed layout meets setup with 0.7 ns
to spare.

Strips
~~~~~~

A 512x64 strip is 784.48 x 191.34 um with all its signal pins on one long edge
(the bottom in R0, the top in MX) and its supply pins on Metal4. Each column
is stacked down from the north edge, 20 um inside the core:

- bank 3 in R0, pins down, then a pair channel of 100 um, then bank 2 in MX,
  pins up, so that both face the channel;
- the back-to-back gap of 10 um under a placement blockage;
- bank 1 (R0) and bank 0 (MX) around the second pair channel;
- the gap again, and left buffer 0 in R0, pins down towards the south band.

Every macro origin is snapped down to the site and row grid, which widens the
channels to 103.5 um and the gaps to 12.8 um. The column then takes
5 x 191.34 + 2 x 103.5 + 2 x 12.8 = 1,189 um and ends at 771.1 um, which leaves the south band 902.3 um below the 20 um halo.

Macros are placed in R0 or MX only. Rows are cut 20 um around every macro,
which is the halo, so no cell comes nearer. A pair channel therefore keeps
103.5 - 2 x 20 = 63.5 um, or 16 rows, for the registers of its two banks.

The center channel is the 480 um between the columns (440 um inside the halos,
0.54 mm2 of rows with the south band excluded). Its placed density is given
under `Placement`_.

South band
~~~~~~~~~~

The cost store (402.61 x 219.77 um) stands at the south edge under the center
channel in MX, pins up. The record stores (685.49 x 219.77 um each) stand face
to face under the east column, west of the corridor: store 0 in MX at the
edge, a 100 um channel, and store 1 in R0 above it.

Register placement at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan fixes every register that an SRAM output drives in the first
free row outside the halo, under its pin, so that it lies 20 to 28 um from the
pin. Address, data and enable registers wired to the banks of one pair go into
that pair's channel, which is a fenced region. The placer closes a fenced
region to every other cell, so only these registers and the pass-through
stages are fenced. The other regions are not fences: the units reach them by
their wiring, and the regions serve to measure density. The clock tree step
removes every region and fence first, because the legalizer also keeps clock
and repair buffers out of a fence, and the registers in the pair channels
would get their clock from across a strip.

Tied inputs are split after the chains are stitched: every tie net gets one
tie cell for each group of at most 8 nearby loads. The flip-flops without a
reset tie their reset pin high, and the SRAM masks are tied high too, so a
single tie cell would drive about 10,800 pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Ports
     - Edge
     - Layer
     - Place (um along the edge, from the core origin)
   * - ``isp_left_*``, ``isp_right_*``
     - west
     - Metal3
     - 60 to 842, left stream first
   * - ``scan_in[*]``, ``scan_en``, ``test_mode``
     - west
     - Metal3
     - 942 to 1,002
   * - ``clk``
     - south
     - Metal2
     - 10 um west of the cost store
   * - ``rst_n``
     - south
     - Metal2
     - under the input region
   * - ``disparity_in_*``
     - south
     - Metal2, Metal4
     - 48 um in the middle of the corridor
   * - ``disparity_out_*``
     - north
     - Metal2, Metal4
     - 48 um in the middle of the corridor
   * - ``result_*``
     - east
     - Metal3
     - 922 to 1,322
   * - ``axil_*``
     - east
     - Metal3
     - 1,402 to 1,802
   * - ``cfg_clk``, ``cfg_rst_n``
     - east
     - Metal3
     - 1,822 to 1,832
   * - ``scan_out[*]``
     - east
     - Metal3
     - 1,862 to 1,922

The 99 pass-through pins alternate between Metal2 and Metal4 at 0.48 um, so
each layer has a pin every 0.96 um (two tracks) and the bus takes 48 um of the
70 um corridor.

Clocks
------

``clk`` enters on the south edge and ``cfg_clk`` on the east edge. Both are
timed as synchronous clocks with aligned rising edges (``flow/constraints``).
Paths between them carry 0.10 ns more uncertainty each way for the alignment
of the two ports at the SoC. Until the clock tree is built, placement times
with ideal clocks.

The clock tree step (``flow/cts.tcl``) builds three trees:

- The register tree of ``clk``, from the port, with at most 8 loads a buffer.
  The SRAM clock pins are taken off the net while it is built.
- An SRAM tree from its own buffer at the ``clk`` port. Each group of macro
  clock pins within 160 um of each other (the two banks of a pair, the two
  ports of a store) gets a leaf buffer at the centre of its pins, and the tree
  builder makes only the trunk to these 8 leaves. With fewer levels than the
  register tree, it reaches the macros earlier.
- The ``cfg_clk`` tree from its port.

Clock trunks route on Metal4 and Metal5. The register tree is then delayed at
its root, one buffer at a time, until every macro's clock arrives at least
0.7 ns before the mean of the registers wired to it, and a macro more than
0.95 ns ahead gets a delay buffer at its clock pin. The ``cfg_clk`` tree is
delayed at its root until its mean arrival matches that of ``clk``. Both loops
judge arrivals on a global route, because the leaf wires route on Metal2 and
Metal3 and the placement estimate left them 0.14 ns short. The estimates take
each via's resistance from the technology LEF (20 ohms a cut on Via1 to
Via4, ``flow/via_estimates.tcl``), because with the platform's 2 ohms the
trees balanced on estimates came out 0.17 ns apart at the typical corner
once extracted, over the clock check's 0.15 ns.

The project's own check (``make check-clocks``) reads the routed layout with
each corner's parasitics of ``flow/extract.tcl``, which the hand-off views also
use, one corner at a time (``flow/clock_report.tcl``). The extraction rules of
the kit are nominal, so, as in the sign-off extraction, the slow corner's file
carries 1.12 times the extracted capacitance and the fast corner's 0.88 times
(its capacitance unit is scaled). It holds every SRAM clock to an advance of 0.6 to 1.1 ns over the mean of its
registers at the slow corner, and the mean insertion delays of the two trees
to within 0.15 ns of each other at every corner. It also reports the worst
slack of the paths that the advance trades against each other, at every
corner and in both modes. In shift mode the SRAMs are disabled under
``test_mode``, so no path into their pins is timed. The route step's own
timing reports and the ECO stage's end reports read the router's nominal
extraction and serve to judge a layout, not to sign it off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (run 13, release 1.0 layouts)
     - Slow
     - Typical
     - Fast
   * - ``clk`` mean arrival (ns)
     - 2.067
     - 1.404
     - 1.016
   * - ``cfg_clk`` mean arrival (ns)
     - 2.092
     - 1.329
     - 0.915
   * - SRAM clock advance, all levels (ns)
     - 0.959 to 1.006
     - 0.641 to 0.699
     - 0.441 to 0.524
   * - Setup into SRAM address, data, enable pins (ns)
     - +3.836, +2.511, +4.520
     - +5.328, +4.473, +5.761
     - +6.200, +5.626, +6.503
   * - Hold at SRAM address, data, enable pins (ns)
     - +0.379, +0.292, +0.754
     - +0.277, +0.228, +0.500
     - +0.210, +0.175, +0.349
   * - Setup, hold at the read-data registers (ns)
     - +1.642, +4.919
     - +4.311, +2.820
     - +5.770, +1.625

The slack figures are the worst of the three levels, which differ by at most
15 ps. A larger advance takes its increase off setup into the SRAM inputs and
off hold at the read-data registers, and gives it to the other two. At the
largest advance measured (1.006 ns, the cost store, on every level) the first
two keep at least 2.5 ns and 1.6 ns. The upper edge of the window is therefore
1.1 ns, which leaves both above 2.4 ns and 1.5 ns. The route step's own
extraction reads the advance 40 to 70 ps lower (0.891 to 0.964 ns), which is
why the check does not use it. The lower edge of 0.6 ns is the plan's. Note
that SRAM input hold was repaired at the advance that the layout has, so a
tree built nearer that edge relies on the hold repair of the route step, and
the sign-off slack check, not this window, decides hold.

Register clock gating
---------------------

Release 1.0 gates clocks only at unit level: 11 ``clock_gate`` instances stop
each shift row of the SAD array, the minimum search and the fit while they
are idle. 7,049 of its 11,077 flip-flops held their value through a
recirculating multiplexer and were clocked whenever their unit's clock ran,
and flip-flops and clock-tree cells took 53.8 of its 70.4 mW at the
workload. From release 1.1 on, the enable register sets are gated as well.

Registers and gates
~~~~~~~~~~~~~~~~~~~

Synthesis infers the gates (``tools/README.rst`` names its options). A set of
registers of one module that load under the same condition gets one
``sg13g2_slgcp_1`` for every 8 of them or fewer, and that condition goes to
the gate's ``GATE`` pin in place of the multiplexer. The condition is the
register's whole load term, synchronous clears included, so a clear always
opens the gate. A set of fewer than 4 registers keeps its multiplexer, since
its gate would cost nearly what it saves. Inference is used rather than the
``clock_gate`` wrapper because the sets are many (798) and synthesis derives
each enable from the RTL as written. The wrapper is kept for the 11 unit
gates, and a gate inferred inside a unit behind one of them sits behind that
gate, so its registers stop both while the unit is idle and while their own
enable is low.

Synthesis reads the constraints of the functional mode with one change: the
4.0 ns bound on the reset ports is left out. Synthesis follows that exception
through the clear pin and the output of every register with an asynchronous
reset, and would keep every enable that reads such a register as an
exception path (only 50 bits were gated with it in place). The layout and
the sign-off command time the bound as before. An enable that arrives late
in the cycle keeps its multiplexer, as synthesis judges by its estimate.

.. list-table:: Registers by unit, base (run 14)
   :header-rows: 1
   :widths: 34 14 12 14 14

   * - Unit
     - Registers
     - Gates
     - Behind them
     - On a multiplexer
   * - ``u_matcher.u_sad_array``
     - 4,972
     - 518
     - 4,090
     - 0
   * - ``u_matcher.u_band_read``
     - 1,476
     - 0
     - 0
     - 0
   * - ``u_fit_unit``
     - 1,431
     - 51
     - 361
     - 210
   * - ``u_matcher.u_band_scheduler``
     - 511
     - 65
     - 458
     - 47
   * - ``u_left_input``, ``u_right_input``
     - 780
     - 96
     - 722
     - 46
   * - ``u_frame_control``
     - 342
     - 7
     - 45
     - 271
   * - ``u_control_registers``
     - 291
     - 0
     - 0
     - 282
   * - ``u_result_port``
     - 260
     - 32
     - 255
     - 3
   * - ``u_minimum_search``
     - 264
     - 17
     - 114
     - 31
   * - other units
     - 750
     - 12
     - 71
     - 43
   * - Total
     - 11,077
     - 798
     - 6,116
     - 933

These registers are not gated:

- the pass-through stages of ``disparity_pipe``, which have no enable and
  stay as they are for the ECOs,
- the read-data registers of ``band_read``, which load every cycle,
- the reset synchronizers,
- 933 enable registers that synthesis leaves on their multiplexer. Most are
  the settings copy of ``frame_control`` and the register file of
  ``control_registers``, which synthesis leaves out of its count of small
  sets and late enables (``tools/gating_log.rst``). The settings copy (236
  registers) and the frame number (16) load on ``frame_start``, which comes
  from the stream inputs through the unit's ports. Synthesis therefore can't
  tell its value while ``core_arst_n`` is asserted, and keeps the
  multiplexer of such an enable. The register file (236 registers) keeps its
  multiplexer because of its synchronous reset ``cfg_srst_n``, not because
  of the ``test_mode`` select in the synchronizer, whose removal changed
  nothing. Trial runs of synthesis on a copy of the RTL gated all 252 once
  a register of ``frame_control`` held ``frame_start`` low in reset, and 227
  of the 236 once the register file took its reset from ``cfg_rst_n`` or as
  the asynchronous ``cfg_arst_n``. The RTL is left as it is, because these
  registers load about once a frame or on a register write, took 2.4 mW in
  release 1.0, and release 1.1 meets its power goal without them.

Test
~~~~

Synthesis ties each inferred gate's test enable (``SCE``) low. The scan swap
after the floorplan connects it to ``scan_en``, as for the unit gates, and
removes the tie cells and buffers left without a load. The ``scan_en``
buffer tree is then built over the gates and the flip-flops together. In
shift mode ``scan_en`` at 1 holds every gate open, so each chain shifts
through its gated registers on every clock of ``clk`` and ``cfg_clk``. In
capture the gates follow their enables. The scan shift simulation runs
through all eight chains of every level with the gates in place.

Clock trees
~~~~~~~~~~~

The placer places each gate among the registers that it drives, since they
are the loads of its output net. The tree builder then builds the register
tree of ``clk`` from the port through the unit gates to the inferred gates,
and the ``cfg_clk`` tree the same way. Because ``sg13g2_slgcp_1`` is the
kit's only gate with a test enable and has a weak output, the tree builder
puts a buffer behind most gates (1,371 buffers in run 14). Half the gates lie
within 32 um of their farthest register and nine tenths within 78 um. A few sets span several units, and their gate stands
up to 718 um from a register (``u_right_input.clockgate$_39``), which the
buffers behind it serve. On release 1.4's base the floorplan fences the 64
gates whose registers all lie in one pair channel into that channel, and
``make report-gate-channels`` finds no gate whose registers span a channel
and another group. That base has 981 inferred gates and 3,094 clock-tree
cells (4,096 in release 1.3), and its SRAM clocks lead their registers by
0.875 to 1.007 ns at slow (runs 28 and 29).

The SRAM tree is not gated, because each macro stops itself by its enables.
The tree step's loop still delays the register tree until every macro's
clock leads the mean of its registers by at least 0.7 ns, with the gates'
delay in those registers' arrivals, and ``make check-clocks`` holds the
routed layout to 0.6 to 1.1 ns on the sign-off style parasitics. The
registers at the ports are balanced against the rest by the tree builder's
skew target (``CTS_MAX_SKEW``), and the sign-off port skew check judges
them.

The gating check at each gate (the enable must settle before the rising edge
of the gate's clock, and hold after it) is timed by the router and by the
sign-off command like any setup and hold check, at every corner, and ``make
check-clocks`` reports its worst slack. A gate whose check cannot be met
would be turned back into a multiplexer by naming its registers to
synthesis. None needed it in run 14.

With most registers behind gates the tree has 1,981 buffers against 2,033
in release 1.0, and its power fell from 16.6 to 14.0 mW with the gates
included. The remaining buffers serve the ungated registers (1,476 read-data
registers and the pass-through among them), the gates' outputs and the SRAM
tree, whose leaf buffers drive the macro clocks.

The tree is not made lighter, because the figures of run 17 do not support
it. The leaf buffer behind each of 797 inferred gates costs 1.62 mW, and
without it the gate itself would drive up to 8 registers. Removed from the
460 gates whose registers lie within 80 um, it saved 0.52 mW and left 680
clock pins over the 150 ps slew limit at the typical corner, since
``sg13g2_slgcp_1`` reaches 167 ps at 39 fF. Smaller tree buffers
(``sg13g2_buf_2`` and ``sg13g2_buf_4`` only) doubled the ``clk`` tree to 3,840
buffers in 20 to 25 levels and 4.0 ns of latency, and missed setup. The
buffers that switch on every cycle (510 on ``clk``, 7.56 mW) serve the gates
and the ungated registers at the kit's fanout limit of 8.

ECOs on a gated base
~~~~~~~~~~~~~~~~~~~~

The start's clock tree is frozen, so an ECO adds no gate and no clock-tree
cell. A first synthesis of the revised RTL finds the registers that the
revision adds, and a second keeps them out of gating, so each of them holds
by a multiplexer and joins a leaf of its unit's clock as :doc:`eco`
describes. Every other register stays on its start gate. Synthesis numbers
its gates afresh, so the patch search pairs each revised gate with the
start's gate that clocks the same registers and uses the start's name. The
``GATE`` pins are then compared like register inputs, and a revision that
changes an enable changes the logic ahead of that pin. A revised gate
without a partner stops the patch with an error.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - Layer
     - Width
     - Pitch
     - Use
   * - Metal1
     - 0.44 um
     - 3.78 um
     - rails along the rows
   * - Metal5
     - 2.0 um
     - 60.48 um
     - core straps, each over a rail of its own net
   * - Metal5
     - 2.0 um
     - 40.32 um
     - macro grid over each SRAM, crossing its Metal4 pins
   * - TopMetal1
     - 2.2 um
     - 75.6 um
     - vertical straps, the block's supply pins

TopMetal2 is left to the chip. VDD! and VDDARRAY! of every SRAM go to VDD and
VSS! to VSS.

A core strap pair repeats every 16 rows, with the VSS strap 7 rows above the
VDD one, so that each lies on a rail of its own net and joins it along its
length.

Over a strip, the macro grid has one VDD and one VSS strap in every 40.32 um.
The first VDD strap is 10 um from the macro's lower edge, so that VDD straps
cross VDD! at both ends of the macro in either orientation. A 2.0 um strap
with 0.24 um spacing to a 0.2 um wire closes about 7 Metal5 tracks at 0.42 um,
so 14 of every 96 tracks are closed and 85% stay free for signals. The
floorplan check measures at least 80% over every strip.

Scan
----

After the floorplan every flip-flop is rebuilt as its scan twin under the same
name (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``, and so on). After a
first global placement, the chains are stitched by location:

- the flip-flops of ``clk`` are split by height into 7 bands of equal count,
  and each band is ordered in 60 um columns from west to east, up one column
  and down the next (chains 0 to 6);
- the flip-flops of ``cfg_clk`` form chain 7, ordered the same way;
- the reset synchronizers' stages stand at the head of chain 0 and chain 7
  in stage order, so that no chain ends on a first stage and each first stage
  feeds only its second.

``scan_en`` gets its own tree: loads are grouped by place, at most 8 to a
buffer, level by level up to the port, and the tree is kept from the repairs.

Placement
---------

Global placement runs once for wire length, the chains are stitched, and a
timing-driven global placement, design repair, detailed placement and
placement improvement follow. The placement density target is 0.47, so that
no region passes 50%.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Figure at ``PE_COLUMNS`` = 6, fixed outline
     - Value
   * - Utilization (cells and macros)
     - 45.4%
   * - Densest region (records)
     - 41.1%
   * - Center channel density
     - 27.2%
   * - Pair channel density
     - 20.4 to 20.9%
   * - Worst setup slack
     - -0.209 ns
   * - Total negative setup slack
     - -0.34 ns
   * - Worst hold slack before hold repair
     - -0.516 ns

Timing at placement is at the slow corner with scan flip-flops, clock gates,
5% derates and 0.25 ns uncertainty, on wires estimated from the placement and
ideal clocks, in the functional mode. The repairs run with ``scan_en`` free,
so that its load and the shift paths are seen, and the report holds it at 0
again. The runs are recorded in ``runs/``.

Spare cells
-----------

From release 1.2 the base carries spare cells, so that a change after the
base layers are made can be made in metal alone. The spares serve later
fixes only. The synthesized netlist stays as it is, and the spares are
added to the layout after the first global placement by
``flow/spares.tcl``.

Mix
~~~

Every island holds the same set, chosen so that the logic of a small change
maps onto it with no other cell. The gates are a complete set at drive 1,
and a 4x buffer serves as a repeater for a long new net.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - inversion, or a pair as a hold delay
   * - ``sg13g2_buf_4``
     - 1
     - repeater, up to about 1.5 mm of new wire
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - logic
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``
     - 1 each
     - logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - set and clear terms of a sticky bit, enables
   * - ``sg13g2_mux2_1``
     - 1
     - hold multiplexer of a new enable register
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair, since a metal-only change can add no delay cell
   * - ``sg13g2_antennanp``
     - 1
     - antenna repair, since a metal-only change can add no diode
   * - ``sg13g2_sdfrbpq_1`` on ``clk``
     - 2
     - new registers of the core domain
   * - ``sg13g2_sdfrbpq_1`` on ``cfg_clk``
     - 2, in the ``east`` region only
     - new registers of the configuration domain, at the register file
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - the island's tied inputs, at most 8 loads a tie cell

Count and spread
~~~~~~~~~~~~~~~~

The spacing follows from the reach of a new net at the slow corner. With
the wire capacitance of the platform's RC settings (0.173 fF/um), three
loads and the slew of each stage carried into the next, a spare flip-flop
followed by ``nand2_1``, ``nor2_1``, ``a21oi_1`` and ``o21ai_1``, the slowest
spare gate, takes 3.43 ns with 200 um of new wire on every net, 4.46 ns with
300 um and 5.50 ns with 400 um. Of the 7.68 ns that ``clk`` leaves after
uncertainty and derate, about 0.3 ns of setup and the start logic that the
new path joins must also fit, so a new net is planned at up to 200 um, and
the island's ``buf_4`` (1.5 mm of wire in about 1.1 ns including the wire's
own delay) serves a longer one. Islands lie on a 400 um grid
(``SPARE_PITCH``) in every logic region, so that a new cell finds an island
within 200 um along each axis of a grid point. Where the grid point falls on
a macro, the island takes the nearest free rows inside its own region.
Each pair channel gets one island in its
middle, since a channel is only 100 um wide and its registers serve the
bank pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Islands
     - ``clk`` flip-flops
     - ``cfg_clk`` flip-flops
   * - ``input``
     - 6
     - 12
     - 0
   * - ``writer``
     - 3
     - 6
     - 0
   * - ``cost``
     - 6
     - 12
     - 0
   * - ``records``
     - 9
     - 18
     - 0
   * - ``fit``
     - 9
     - 18
     - 0
   * - ``center``
     - 8
     - 16
     - 0
   * - ``east``
     - 12
     - 24
     - 24
   * - pair channels
     - 1 each, 4
     - 8
     - 0
   * - Total
     - 57
     - 114
     - 24

The base holds 1,278 spare cells, 2.2% of its 58,419 placed standard cells,
with 19,106 um2 or 1.7% of the standard-cell area (run 19). No point of the
rows of a logic region is farther than 337 um from an island. The
pass-through stages' fences hold no spares, because those stages are
frozen.

The units do not stand in the regions of the floorplan table, so the
capacity at each unit is counted from the placed cells of run 19, as the
spare cells within 400 um of the median of the unit's cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit (median of its cells, um)
     - Spare gates
     - Spare flip-flops
   * - bank arbiter and band writer (2,193, 1,459)
     - 30
     - 7
   * - frame control (2,628, 1,531)
     - 30
     - 8
   * - register file (2,725, 1,588)
     - 45
     - 10
   * - result port (3,144, 1,228)
     - 30
     - 8
   * - fit unit (2,930, 979)
     - 45
     - 10

The gate counts include each island's delay cell and diode. The late
changes so far set the size. eco1 added 26 cells on the gated base (3
flip-flops of ``clk`` in the bank arbiter and 23 gates, of which 4
``a22oi_1`` and 1 ``a221oi_1`` each become two to four spare gates), so it
needs about 32 spare gates and 3 flip-flops. The 26 logic gates within
400 um of the bank arbiter do not hold it, so eco1 could have been taken in
metal only with islands up to about 600 um away and repeaters on the longer
nets. eco2 added 264 cells, among them 20 flip-flops and about 230 gates in
the fit unit, which become about 400 spare gates, against 45 within reach,
so eco2 could not have been taken in metal, and a change of that size needs
a placement ECO and a new base mask set. A metal-only change is planned for
up to about 3 flip-flops and 25 gates at one place.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate and the data input of every spare flip-flop is
tied low by the island's own ``tielo`` cells, and each spare flip-flop's
``RESET_B`` is tied high by the island's ``tiehi``, so that spare outputs
are constant and nothing toggles but the flip-flops' clock pins. A spare
that is used keeps the tied inputs that its new function does not need.

Each spare flip-flop's clock pin is connected to the ``clk`` or ``cfg_clk``
port net before the clock trees are built, so the tree builder takes it as
a sink of the ungated tree of its clock and puts it on the leaf of its
nearest cluster, at most 8 sinks a leaf. No spare is behind a clock gate. A
new register that the RTL would gate holds by a spare multiplexer instead,
as the registers of the placement ECOs do (section ECOs on a gated base).
Its reset pin is tied high. A new register with the domain's asynchronous
reset is connected to a reset tree leaf that has fewer than 8 loads, and
the leaves near each island are listed with their loads by the ECO's patch
report. A new register with a synchronous reset keeps the tie, as the
event registers of the result port do.

Spare flip-flops have a scan data input and a scan enable like every other
flip-flop, and they are stitched into the eight chains by location, in the
chain of their clock (chains 0 to 6 for ``clk``, chain 7 for ``cfg_clk``).
A used spare keeps its place in its chain. In shift it passes the previous
flip-flop's value on as before, and in capture it takes its new function.
The shift simulation traces the chains from each level's netlist, so it
covers the spares in every revision.

Power and protection
~~~~~~~~~~~~~~~~~~~~

The spares' inputs are constant, so they draw leakage and the clock power of
138 flip-flop clock pins. The difference in the base's workload power is
given in run 19.

The spares are placed ``FIRM`` (``FIXED`` in the DEF), so no legalization
or ECO placement moves them, and the fill is placed around them. The spare
gates, tie cells and tie nets are ``dont_touch`` from their creation, and the
spare flip-flops from the moment their trees are built, because the tree
builder stops at a ``dont_touch`` sink. No repair then sizes, buffers or
removes them. The placement ECOs' patch search (``scripts/eco_patch.py``)
never takes a spare's net as a source, never removes a spare and splices no
new register next to a spare flip-flop. ``scripts/check_floorplan.py``
holds the placed spares to this plan, and ``scripts/check_frozen.py`` checks
that the placement ECOs leave every spare as the base placed it.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change (revision eco3) keeps every base layer: every cell,
fill included, keeps its master, place and orientation. It may change only
Metal1 to Metal4 and Via1 to Via3. Metal5, Via4, TopVia1 and TopMetal1 carry
the power grid and the long routes through the channels and are held too.
Within these masks the change may:

- connect spare cells and rewire existing pins, including the move of a
  spare input from its tie to a new net,
- repair an antenna by a layer change within Metal1 to Metal4 or by wiring
  an island's spare diode to the net, but not by a new diode,
- repair hold by a spare ``dlygate4sd3_1``, an inverter pair or a detour of
  the new wire, but not by a new delay cell.

It may not add, remove, move or resize any cell, add fill, change the clock
trees, or add or remove any Metal5 or Via4 shape, on a changed net or any
other. A changed net that already runs on Metal5 therefore keeps that wiring
and only gains branches (:doc:`eco`, section Metal-only revision eco3). A
start cell whose output loses its loads stays in place. :doc:`eco` describes the stage.

Placement ECOs
~~~~~~~~~~~~~~

eco1 and eco2 remain placement ECOs. The stage (``flow/eco.tcl``) takes
the fill out, creates the patch, legalizes only the new cells with every
other instance locked, repairs timing with the same restriction, and routes
the changed nets again. :doc:`eco` describes the method.

The 133 MHz grade
-----------------

From release 1.3 the same layouts are also signed off at a core period of
7.5 ns (133.3 MHz), with ``cfg_clk`` at 15.0 ns and scan shift at 40 ns. The
port budgets of that grade are 0.9 of the 120 MHz figures, and the budgets
that the block sets itself (``result_ready``, ``isp_*_tready``, the scan
ports and the reset bound) are scaled the same way. Each grade has a file
in ``flow/constraints`` that sets its periods and budgets and then reads
the one functional body, ``func.sdc``. The layout is built to the 133 MHz
file (``CLOCK_GRADE`` in ``flow/config.mk``), and since every budget is
tighter there, a layout that meets it also meets setup at 120 MHz. Hold
budgets are the same at both grades.

Failing paths and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's layouts were timed at 7.5 ns before any change (run 24). Only
setup at the slow corner failed, on these classes:

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Class
     - Worst (ns), endpoints
     - Cause
     - Fix
   * - SAD array and left-pixel broadcast
     - -0.414, 69
     - wire and fanout of the window select across the center channel,
       then the PE adder, sized for 8.333 ns
     - build the layout to 7.5 ns, so that repair buffers the select and
       sizes the adders for that period
   * - Fit and solver
     - -0.172, 5
     - logic depth of the 32 x 32 product in two cycles, sized for
       16.666 ns
     - the same, with the multiply kept at two cycles (below)
   * - Input stage
     - -0.219, 2
     - logic depth from the frame control to the read pointer
     - the same
   * - eco1's grant path (bank arbiter, band read, input stage)
     - -0.753, 55
     - the new arbiter stands ahead of start cells that the base sized
       for its own slack, among them two ``inv_1`` on 214 fF and 82 fF
       (1.6 ns together), and the ECO stage sizes only new cells
     - a base built to 7.5 ns, whose writer keeps +0.80 ns on the same
       endpoints, and a patch that stays small on it (below)
   * - eco3's paths through spares
     - none fail, +2.243 at a spare flip-flop
     - a spare gate is drive 1 and a metal-only change can resize nothing
     - the spare plan's reach, derived again below
   * - Ports
     - none fail, +0.774 (``rst_n`` bound), AXI4-Lite +3.198
     - none
     - none
   * - Register file (``cfg_clk``)
     - none fail, +3.381
     - none
     - none
   * - SRAM read data
     - none fail, +0.827
     - SRAM access time
     - the advance window below

No change to the RTL's logic is planned, because no class needs more than
the repair of a layout built to the faster period. Only the constants of the
solver's timing package change (below), and the multiply count that they
give stays the same. Each cycle count that the
specification states stays as it is. The base built to 7.5 ns with no other
change kept +0.331 ns at 133 MHz and +1.076 ns at 120 MHz, hold +0.027 ns
(run 25).

A repair at 7.5 ns splits more nets into copies behind buffers and inverter
pairs. On such a base eco1's patch search drove one copy of the writer's
write request, the other copies kept the old function, and the patch grew
from 21 to 381 cells with setup at -3.1 ns. Among start nets that lie
equally near the revised net, the search now tries the copy nearest the
root first (``scripts/eco_patch.py``). The patch is then 22 cells.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

A larger advance gives read data more time and takes the same amount from
setup into the SRAM inputs. Release 1.2's base at 7.5 ns (run 24) gives
the worst pin slack of each macro type at its own advance:

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 19 19

   * - Macro
     - Advance (ns)
     - Read data, slow
     - Inputs, slow
     - Read data hold, fast
   * - 512x64 banks
     - 0.870 to 0.906
     - +0.830
     - +2.080
     - +1.689
   * - 512x64 left buffers
     - 0.915, 1.040
     - +0.889
     - +1.394
     - +1.693
   * - 512x16 cost store
     - 0.909
     - +1.007
     - +4.298
     - +1.716
   * - 512x32 record stores
     - 0.989, 0.990
     - +0.827
     - +3.321
     - +1.683

At the lower edge of 0.6 ns the record stores keep +0.44 ns of read-data
slack at 7.5 ns and the banks +0.56 ns, so the lower edge stays at 0.6 ns.
At the upper edge of 1.1 ns the left buffers keep at least +1.21 ns of
input setup slack (taking the worst pin on the buffer with the smaller
advance), and hold at the read-data registers, whose advance at the fast
corner is about half that at slow, keeps at least +1.57 ns. The window is
therefore 0.6 to 1.1 ns at both grades, and ``make check-clocks`` holds it.
Input hold at the SRAMs grows with the advance and is repaired by the
route step at the advance that the layout has.

Solver multiply
~~~~~~~~~~~~~~~

The product register captures ``MULTIPLY_CYCLES`` cycles after the operand
registers load. ``rtl/solver_timing_pkg.sv`` derives the count from the
133 MHz period, because a count that holds at 7.5 ns also holds at
8.333 ns. The RTL's assertions and the multicycle constraint read the same
package.

The delay of the product is taken from the layout, not from a count of
logic levels. Release 1.2's layout, repaired for two cycles of 8.333 ns,
missed two cycles of 7.5 ns by 0.172 ns (run 24), so its product took
about 14.4 ns with the 5% derate, far more than the 9.4 ns that 27 levels
of 290 ps had promised. Repaired for two cycles of 7.5 ns, the product
keeps +0.453 ns (run 25), which puts its path at about 13.4 ns without
derate. The count is the number of periods that the path and 0.75 ns of
clock-to-output, setup and uncertainty need, (13.4 + 0.75) / 7.5, rounded
up to two. Note that the count is also bound by the testbench, which checks
the cycle of each result exactly, so a third cycle would need a new
testbench, and the layout must keep the product within two periods.

Spare reach at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~

``clk`` leaves 7.25 ns after uncertainty, about 6.89 ns with the 5% late
derate, against 7.68 ns at 120 MHz. A new path of a spare flip-flop and
four spare gates with 200 um of new wire on each net takes 3.43 ns, so with
about 0.3 ns of setup 3.16 ns is left for the start logic that it joins
(3.95 ns at 120 MHz), and with 300 um only 2.13 ns. The reach of a new net
from a drive-1 spare therefore stays at 200 um (``SPARE_BUFFER_REACH``),
beyond which it goes through the island's ``buf_4``, and the islands'
400 um pitch stays as it is. A path from ``clk`` to ``cfg_clk`` carries
0.10 ns more uncertainty, so it has about 6.79 ns.

That budget holds for a new path that starts at a spare flip-flop. A spare
gate spliced into an existing path costs that path about 0.27 ns plus
0.21 ns for each 100 um of new wire, about 0.7 ns at 200 um, and the old
driver's extra branch adds about 0.2 ns. At 7.5 ns a metal-only change can
therefore splice into an existing path only where the endpoint keeps about
1 ns of setup slack. The writer's bank address, the band read and the input
stage keep less on a base built to 7.5 ns, so a change of the size of eco1,
whose logic lands on those endpoints, could not be taken in metal at this
grade. eco3's change (a sticky status bit and its event) lands on the
register file and the result port, which keep over 2 ns.

Power
~~~~~

Switching power scales with the clock, so at the same energy per cycle the
workload power at 133 MHz may be 66.4 mW against 59.8 mW at 120 MHz. A
layout built to 7.5 ns has a little more repair logic, which raises the
120 MHz figure too. Both are measured on every level by the sign-off
command at the typical corner, each against its grade's goal.

Power recovery
--------------

Release 1.4 lowers the workload power at the typical corner to at most
53.0 mW at 120 MHz and 58.9 mW at 133 MHz on every level, the same energy
per cycle at both grades. Release 1.3 spends 58.79 to 58.85 mW and 65.33 to
65.39 mW (run 26), so at least 5.8 mW and 6.4 mW must go. The outline, the
function, the ECO rules and the spare plan stay as they are.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run 27 broke release 1.3's base down by group, unit and clock structure with
``scripts/power_breakdown.py``. Flip-flops take 27.2 mW, clock-tree cells
and gates 15.7 mW, the SRAMs 11.2 mW and other logic 4.7 mW. The 2,861
registers that no gate serves take 13.7 mW, of which 7.0 mW is their clock
pins, and 511 tree buffers (4.6 mW) serve nothing else. Band read alone has
1,476 of them, frame control 297 and the register file 291.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Measure
     - Change and enable
     - Expected saving at 120 MHz
     - Timing, test and reset
   * - Band read
     - Read data, rotation registers and the tags after the bank pins load
       only behind a read (RTL enables, gates inferred by synthesis). Read
       data of bank b load when ``macro_valid[b]`` is set, the rotation
       registers of shift row r when its valid for the next cycle is set,
       and the tags on the OR of the previous stage's valids. The 41 tags
       at the bank pins stay ungated, because their enable would be the
       same cycle's grant.
     - 5 to 6 mW: 1,394 registers switch in about 12% of the cycles in
       place of every cycle, and the tree buffers above them serve 183
       gates in place of 1,394 clock pins.
     - Every enable comes from a register of the band read pipeline, so
       the gating check has nearly a cycle. The SRAM clock advance is
       measured to the registers' arrival behind their gate, and
       ``make check-clocks`` holds it to 0.6 to 1.1 ns. The valids clear
       asynchronously, so the gates are closed in reset, and the first
       read after a reset opens its gate at the edge where its data land.
       A pass that starts in the cycle after the previous one ends has its
       own valids, so no edge is lost.
   * - Settings copy in frame control
     - A gate in the RTL (``clock_gate``), enabled by ``frame_start`` or
       the core reset, in place of 252 registers on their hold multiplexer.
     - about 1.2 mW
     - The enable comes from the stream inputs' registered start flags.
       The reset opens the gate so that the reset values also load on an
       edge in simulation. The registers keep their asynchronous reset.
   * - Register file
     - A gate in the RTL, enabled by the write strobe or the synchronous
       reset. The sticky status bits stay on ``cfg_clk``.
     - about 0.3 mW
     - The registers keep their synchronous reset, since the core samples
       them, and the reset opens the gate for it. ``cfg_clk`` has 15 ns or
       more for the gating check.
   * - Gates in the pair channels
     - The floorplan fences each gate whose registers all lie in one pair
       channel into that channel.
     - none
     - keeps each read-data gate next to its registers

Every new gate is an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``,
so in shift mode every register clocks and the chains are unchanged. In
capture the gates follow their enables as in functional mode. The stated
cycle counts do not change, because no stage is added: the pass-through
stays at two cycles, the bank address reaches the PE operand register in
four, and the grid row still takes 12,599 cycles in the workload. What is
seen at the ports and registers of :doc:`interface` does not change.

Measured sources that are not taken:

- The spare flip-flops' clock pins take 0.33 mW and the 28 buffers that
  serve only them 0.12 mW. A gate with a tied enable on each island would
  save at most about 0.3 mW after its own clock pin, and eco3 would have to
  be made again, so the spares stay on their leaves.
- The SRAMs draw energy only at edges with their enable high, and their
  enables follow the reads and writes that the function makes (12.5% of the
  cycles on each bank).
- The 2,372 buffers behind the gates (4.3 mW) mostly drive register clock
  nets, whose switching stays whoever drives them. Run 17 removed some of
  them and saved 0.5 mW while breaking the 150 ps clock slew limit.
- The pass-through stages stay ungated, because the testbench compares
  every output with the input of two cycles before on every cycle.

The measures together are expected to save 6.5 to 7.5 mW at 120 MHz and
7.2 to 8.3 mW at 133 MHz, which meets both goals with about 1 mW to spare.
If the first base misses, the next measures are the write data and capture
registers of the band writer and the record stores (about 1 mW), whose
enables must again be registered.

The revisions are made again on the new base by the same scripts and rules.

Building the layout
-------------------

Each stage is a make target, and writes under ``build/flow/``. A stage runs
again only when the content of its inputs or of ``flow/config.mk`` changes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Does
   * - ``make synth``
     - synthesizes at ``PE_COLUMNS`` and prints the cells by unit
   * - ``make floorplan``
     - places macros and pins, fences the channels, swaps in scan flip-flops
       and builds the power grid
   * - ``make place``
     - places, stitches the chains, splits the tie nets, places again for
       timing, repairs and legalizes, and prints timing, regions and the worst
       paths by unit
   * - ``make cts``
     - builds the clock trees and the reset tree, aligns the SRAM and
       ``cfg_clk`` arrivals, and repairs setup and hold at both corners
   * - ``make route``
     - routes globally, repairs on the global routes, inserts antenna diodes
       and fill, routes in detail, and reports the extracted timing
   * - ``make gds``
     - streams the routed layout and merges the macros' GDS
   * - ``make views``
     - writes the hand-off views: abstract LEF, Liberty at the slow, typical
       and fast corners (one session a corner), SPEF of each corner from an
       OpenROAD extraction with the technology LEF's cut resistances and the
       corner's capacitance scale (``flow/extract.tcl``, which matches the
       sign-off extraction where the router's own reads up to 0.3 ns less
       delay), netlist, and the
       constraints of both modes, functional mode at both grades
   * - ``make check-constraints``
     - reads both modes' constraints, functional mode at both grades, on the
       placed design and stops at any line that matches nothing or any
       endpoint left untimed
   * - ``make check-floorplan``
     - checks the placed design against the floorplan and scan rules, after
       a self-test on a floorplan broken on purpose
   * - ``make check-clocks``
     - checks the routed clock targets above, after a self-test on bad reports
   * - ``make scan-shift``
     - simulates a shift through every chain of the routed netlist, after a
       self-test on a copy with a swapped and a broken chain
   * - ``make four-state``
     - runs the RTL in four states through both resets and fails on an
       unknown control output, then checks that an unknown input is caught
   * - ``make four-state-netlist``
     - runs the same testbench on the routed netlist, clock gates and trees
       included, with ``scan_out`` left unchecked in functional mode
   * - ``make equivalence``
     - proves the placed, stitched netlist equal to the RTL
   * - ``make early``
     - runs sign-off's early checks on the placed DEF
   * - ``make picture``
     - draws ``build/flow/place/placed.png``
   * - ``make unit-picture``
     - draws ``build/flow/place/placed_units.png``, the placed cells coloured
       by unit
   * - ``make check-frozen``
     - compares an ECO's final routed DEF (``FROZEN_FINAL``) with its start
       (``FROZEN_START``) for the macros, the Metal5 and TopMetal1 grid, the
       clock-tree cells and the pass-through flip-flops, after a self-test on
       damaged copies of the start
   * - ``make ci``
     - runs the sources' sign-off checks and the flow through placement with
       its checks, as continuous integration does
   * - ``make signoff``
     - rebuilds to GDS and the views, runs the project's own checks of the
       routed layout and then every sign-off check of each level at both
       grades

To try another width, give it on the command line, for example
``make synth PE_COLUMNS=8``. The tools behind the targets are listed in
``tools/README.rst``.
