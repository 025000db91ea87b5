ECO revisions
=============

The two late changes are made on the routed database of the base, one after
the other, so that the macros, the power grid, the clock trees and the
pass-through flops stay where they are. Revision eco1 starts from the base's
routed database, and revision eco2 from eco1's. The behaviour of each
revision is stated in :doc:`specification` (section Revisions) and
:doc:`interface`.

RTL changes
-----------

Each revision's RTL and testbench changes are patches in ``eco/eco1`` and
``eco/eco2``. ``make eco-sources`` applies them to copies of the sources in
``build/eco1/src`` and ``build/eco2/src``, so the base's ``rtl/`` and ``tb/``
stay as they are and make still rebuilds the base.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Revision
     - Change
     - Registers
   * - eco1
     - ``bank_arbiter`` gets ``clk`` and ``rst_n`` and defers a row write while the array reads its bank, for at most four cycles and only while the right input buffer holds two words or fewer. ``write_grant`` keeps its name and place at the module's boundary.
     - New: ``defer_count`` (3 bits). Every other register of the design keeps its next-state function in terms of ``write_grant``.
   * - eco2
     - ``fit_unit`` counts the records excluded in the first pass of solve 0 and publishes the count when the fit completes. ``control_registers`` returns it at ``REJECTED_COUNT``, selected after the read case, where the base reads 0, so that synthesis keeps the base's read multiplexer.
     - New: working and published counts (10 bits each). Changed: bits 9:0 of the read data register ``axil_rdata``.

The estimate was below 40 cells for eco1 and about 150 for eco2, against the
limit of 300 added cells for each. The measured sizes are below.

Physical ECO
------------

Each ECO is a script on the previous revision's routed database:

1. Synthesize the revised RTL with the base's synthesis settings. Register
   names follow the RTL, so they match the database's. On a gated base a
   first synthesis finds the registers that the revision adds, and a second
   keeps them out of clock gating (``SYNTH_UNGATED``), because the frozen
   tree can take no new gate. Each clock gate of the revised netlist is then
   paired with the start's gate that clocks the same registers and takes its
   name, and its ``GATE`` pin is compared like a register input. A revised
   gate without a partner stops the patch.
2. Simulate the database's netlist and the revised netlist with the same
   random values on every register output, port and macro output, and
   compare the value patterns of register inputs, macro inputs and output
   ports. A register whose input differs, or that is new, is changed.
3. Take the changed registers' fan-in cones from the revised netlist. A cone
   ends at a net whose pattern equals that of a net of the database and whose
   function is proved equal to it, which is then used in its place. Of the
   equal nets, the nearest that can take the new loads within the fanout
   limit of 8 is used (a reset tree leaf with room, say). Boundary
   nets that keep their names (such as ``write_grant``) are driven by the new
   logic in place of the old, so the logic behind them is reused, and every
   register input behind such a net is proved equal to the revised one.
   Where repair has split such a net into copies behind buffers or inverter
   pairs, the copy nearest the root is tried first, because driving a later
   copy leaves the others on the old function. Where the copy is the output
   of a single inverter from the root, the root is driven instead, through a
   new inverter, so that its other loads take the new function too (eco1 on
   release 1.4's base, whose bank-address select hangs on the root of the
   write request). An input that already differs from the revised one
   before any net is driven, in a case that the random values missed, does
   not count against a driven net, and the equivalence round names it.
   Inputs that the proof finds different, or cannot decide, are changed as
   well. A port's own net is never taken, because logic must not hang on a
   port ahead of its buffer.
4. Create the cone's cells in the database, placed in free sites next to the
   cells that they connect to, and legalize only them. A cell that takes a
   start net with copies all over the die is placed by the copy nearest its
   other neighbours. A new net that reaches farther than 200 um from its
   driver (``SPARE_BUFFER_REACH``, the spare plan's reach of a drive-1 cell)
   gets a ``sg13g2_buf_4`` at the driver. Old cells left without a load are
   removed.
5. Connect each new flip-flop to an existing clock leaf, to the reset tree
   and the scan enable tree, and splice it into the nearest scan chain of its
   clock. The leaf is the nearest one with fewer than 8 loads among the leaves
   of the start registers that share the new flip-flop's clock net and reset
   in the revised netlist (for eco2, the fit unit's gated clock). Where all
   of those leaves hold 8 loads, the nearest leaf of the same clock net with
   room is taken, whatever the reset of its registers. The reset leaf is
   taken from the same registers, and where all of their leaves hold 8
   loads, as the reset tree of release 1.4's base packs them, from the
   nearest leaf of the same reset tree with room. Where no such leaf is
   within reach, the patch stops with an error.
6. Route the changed nets incrementally, repair timing and antennas, fill,
   merge the GDS and write the views, as for the base.

The proofs compare two cones over every value of their sources where there
are at most 20 of them, and otherwise with the SMT solver z3. A net that
neither can decide is not taken, so the cone goes on behind it. This costs
cells and never a wrong reuse. ``ECO_SMT_TERMS=1`` makes every SMT proof
undecided, which shows the cost (run 13).

The timing repair of step 6 reads the start's parasitics for every net
that the patch leaves alone, from an OpenROAD extraction of the start's DEF
with the technology LEF's cut resistances and each corner's capacitance
scale (``flow/extract.tcl``), and global-route estimates for the changed
nets, so that only the new paths can fall short. The estimates take each
corner's capacitance scale and the LEF's via resistance as well
(``flow/corner_estimates.tcl``). With the platform's nominal settings eco1
of release 1.5 kept +0.015 ns at 133 MHz at sign-off where the repair had
left +0.194 ns, and with them +0.091 ns where it left +0.075 ns (run 31). The router's own extraction read eco1's grant path 0.3 ns faster
than the sign-off extraction, which is why the start is not taken from it.
Setup is repaired by sizing the new cells alone, to a margin of
``ECO_SETUP_MARGIN`` (0.8 ns) but never above the start's own worst slack.
The margin covers the estimate's error on the changed nets, which was
0.33 ns on release 1.0's eco1 and 0.55 ns on the gated base's (run 14).
A second sizing repair then frees the start's gates on the paths through new
cells that keep less than the full margin, and sizes them too, with every
other cell locked and no cell moved. On release 1.4's base eco1's new path
read +0.088 ns at the route step and -0.107 ns at sign-off at 133 MHz
before this step (run 29), because the first repair stops at the start's
worst slack of +0.181 ns. Hold is
repaired only where it fails, because the repair pads every narrow hold
endpoint of the start at any margin of zero or more. A failing endpoint of
the start, such as a flip-flop on a leaf that a new flip-flop joined, is
repaired by delay cells on its data net, which count as added cells and move
no start cell.

The rounds of ``tools/eco_layout.sh`` end when the routed netlist is proved
equal to the revised one. They fail after ``ECO_ROUNDS`` rounds, and when the
equivalence check fails without naming a register input to add.

The size of each change, as the sign-off command counts it, on release 1.0's
base (run 11) and on the gated base of release 1.1 (run 15):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Revision
     - Cells added (goal 300)
     - Cells removed
     - Cells moved (goal 2%)
   * - eco1
     - 139: 131 logic cells, 3 flip-flops, 1 scan enable buffer, 4 fanout buffers
     - 102
     - 0 (limit 1,433)
   * - eco2
     - 219: 185 logic cells, 20 flip-flops, 3 scan enable buffers, 3 tie cells, 8 fanout buffers
     - 12
     - 0 (limit 1,434)
   * - eco1, gated base
     - 26
     - 1
     - 0 (limit 1,232)
   * - eco2, gated base
     - 264
     - 65
     - 0 (limit 1,232)

Random patterns can miss a rare difference, so the stage runs in rounds
(``tools/README.rst``): after each layout the equivalence checker compares the
routed netlist with the revised one, and what it names joins the next
round's patch. Registers that new registers reach are taken as changed
unless they lie behind a net driven anew.

Frozen items and targets
------------------------

Each revision has its own sign-off configuration
(``signoff/stereo_calibrator_eco1.toml`` and ``_eco2.toml``) with the same
limits as the base. The modes, port budgets, macros, inserted ports,
crossings and allowed ports that all three levels share stand once in
``signoff/stereo_calibrator.common.toml``, which each configuration includes.
A revision's own file gives its netlist and layout, and a ``[frozen]``
table whose start is the previous revision's routed layout. The table keeps
the ports, pins, pin order, outline and clock tree, with the new flip-flops'
clock sinks listed as exceptions. Two goals of each configuration hold the
size of the change: ``cells_added`` at most 300 and ``cells_moved`` at most
2% of the start's instances. ``scripts/check_frozen.py`` checks what the
table does not cover: the macros' places, the Metal5 and TopMetal1 grid, the
clock-tree cells and the ``disparity_pipe`` flip-flops.

Metal-only revision eco3
------------------------

Revision eco3 adds ``FIT_FAILED`` (:doc:`specification`, section
Failed-fit flag) on eco2's routed database and changes only Metal1 to
Metal4 and Via1 to Via3, using the spare cells of the base
(:doc:`physical`, section Spare cells). Its RTL adds two event registers to
``result_port`` on ``clk`` (synchronous reset, like the overrun event) and
bit 6 of the status register in ``control_registers`` on ``cfg_clk``, with
its set, clear and read terms. The stage runs in three sessions
(``flow/eco_metal.tcl``, ``flow/eco_metal_route.tcl`` and
``flow/eco_metal_finish.tcl``, with ``scripts/splice_def.py`` between the
last two), in these steps:

1. Synthesize the revised RTL with the base's settings. The registers that
   eco1, eco2 and eco3 add are kept out of gating, because the start's tree
   has no gate for them.
2. Find the changed register inputs and their cones as for eco1 and eco2
   (steps 2 and 3 above), in the units that the RTL change touches
   (``u_control_registers`` and ``u_result_port``). Elsewhere the start's
   logic stays as it is, and where it differs from the new synthesis only in
   states that no reset reaches (the input stage's beat counter), the
   equivalence rounds compare from reset.
3. Where a changed input's new function is its old one with a term ORed or
   ANDed in, as for bit 6 of the read data register, keep the old logic and
   build only the term: a product of up to three nets of the revised netlist
   (here ``status_sticky[6]``, the status decode and the read strobe), ORed
   into the old input by a spare ``or2_1``.
4. Map each new gate onto the nearest free spare of its master, splitting a
   gate that the islands lack into spare gates (an ``a21o_1`` becomes an
   ``a21oi_1`` and an inverter, a ``nand4_1`` two ``and2_1`` and a
   ``nand2_1``), and each new register onto the nearest free spare
   flip-flop of its clock. A spare input that the new function ties keeps
   its tie. A spare flip-flop keeps its clock leaf, scan chain and scan
   enable, and its output net keeps the next chain stage and takes the new
   loads. It takes the domain's reset from a reset tree leaf with fewer than
   8 loads only where the new register has an asynchronous reset, and
   eco3's registers have synchronous resets.
   A spare whose pins lie under Metal1 or Metal2 of a clock net, or of a net
   that also runs on Metal5, is not taken, since its pins can't be reached
   without moving held wiring (171 of the 1,278 spares on eco2).
5. Drive every new load that lies more than 200 um from a drive-1 source
   through the island ``buf_4`` nearest that source, as the spare plan
   provides (:doc:`physical`, section Spare cells). Without Metal5 a new
   branch of 1.1 mm from a ``nor3_1`` put 4 pins over the slew limit.
   A start net that the new loads take past the fanout limit of 8 hands
   them, with its old loads nearest to them, to the nearest island
   ``buf_4``, until it has 8 loads again. On the base built for 133 MHz a
   status bit's net reached 9 loads without it.
6. Take the wiring off every changed net, except a net that keeps all its
   pins and already runs on Metal5, and write the patched layout as DEF.
7. In a second session from that DEF, make every other net special, with
   its shapes as special wires, so that the router keeps them as they are
   and checks the new wires against them. Other nets without Metal5 that
   run within a micron of a used spare pin are routed again, to give the pin
   room. A kept net's old wiring is held in the same way, its old pins are
   taken off it, and a tap pin at the end of its nearest segment that lower
   layers join to an old pin stands in for them, so that the router draws
   only the branch to each new pin. The router works on Metal2 to Metal4,
   cures antennas with metal bridges only, and the session fails if a cell
   appears. Its only reported violations may be those between a kept net's
   held wiring and its own old pins, which vanish once the pins are joined
   again.
8. Splice the routed nets into the patched DEF: a rerouted net takes its new
   wiring, and a kept net adds its branches to its old wiring.
9. In a third session, check that every cell keeps its master, place and
   orientation, check antennas, and report setup and hold at both corners on
   the extracted layout. A hold miss would be repaired by the nearest spare
   ``dlygate4sd3_1`` and an antenna miss by a bridge, each wired in by the
   same stage. eco3 had neither.

Equivalence rounds end as for the placement ECOs. On eco2's layout the stage
uses 33 spares (21 for the logic and 12 ``buf_4``), routes 74 changed nets
(8 of them kept with a branch) and 87 neighbouring nets again, with no router
or antenna violation, and the comparison of the two GDS files changes Metal2
to Metal4 and Via1 to Via3 only (run 22). The earlier stage, which routed in
the patched database itself, changed Metal5 and Via4 in each of three
attempts (run 20): the router in detail reroutes every net with wire above
its top layer, so at Metal4 it counted the start's own Metal5 wires as
19,355 violations, and with the full stack it drew 25 new Via4 cuts and
Metal5 segments. The sign-off
configuration ``signoff/stereo_calibrator_eco3.toml`` starts from eco2's
routed layout and keeps the ports, pins, pin order, outline, clock tree and
base layers, holds Metal5, Via4, TopVia1 and TopMetal1 as ``layers``, and
has the goals ``cells_added`` and ``cells_moved`` at most 0 and the
workload power at most 59.8 mW.

Verification
------------

Each patched bench keeps every base run and adds the new rules' checks to
them: eco1 checks every fall of ``isp_*_tready`` against the row-residency
rule in seven runs, with ``frames`` at the full input rate, and eco2 checks
``REJECTED_COUNT`` after every fit, after skipped frames and around each
reset. eco3 adds the run ``fit_failed``, which checks ``FIT_FAILED`` after a
valid fit and after each failing status, across skipped and abandoned
frames, a clearing write at the sampling edge, each reset alone and a read
in the first cycle after each release. It fails on eco2's RTL with 13
errors. For the same inputs at the same cycles the eco1 bench must give the same
records and results as the base. The cycle in which a frame completes can
move, so the runs keep their events away from a frame's completion. An assertion in
``bank_arbiter`` checks both deferral limits. The final netlist
of each revision is proved equal to the revised RTL, by the sign-off
command's ``rtl`` and ``equiv`` checks (with the resynthesized revised RTL as
``files.synth``) and by the project's own equivalence step. The scan shift
simulation runs on each revision's netlist.
