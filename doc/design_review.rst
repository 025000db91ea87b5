Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below shows a failing case of the plan as it stood. The fix
is in the specification, and the last column names what checks it on the
present RTL: a run of the top-level bench (the ``+test=`` name in
``tb/README.rst``), a unit bench (``tests/units/NAME/run.sh``), or a step of
the flow. Each entry was checked against what that run actually does. The RTL's
assertions stay on in the top-level bench and in every unit bench. A finding
that nothing checks today is marked as not covered, with the reason.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 7, 9, 10 or 11 columns the last pass reaches shifts 24 and up. Their costs land on the next vertical shift's addresses and the minimum can pick h = 27.
     - serious
     - Columns beyond shift 23 write no cost and take no part in the minimum. Every width from 6 to 12 is supported.
     - ``tests/units/matcher/run.sh`` at every width from 6 to 12 columns, which checks every cost of h below 24, exactly 216 costs a patch and their store addresses, with the assertion on cost addresses below 216 per half. The top-level bench runs at 6 columns, where no pass reaches h = 24.
   * - R2
     - The next patch's running minimum starts while the previous patch's second pass still reads, so one set of best registers is overwritten.
     - serious
     - The best is handed to a separate second-pass engine when the patch's last cost is written.
     - every top-level run that checks records (back-to-back patches with different minima), with the assertions on the second-pass engine and the store halves. ``tests/units/minimum/run.sh`` (parity and hazard tests, timing of 6 to 12 columns).
   * - R3
     - Read-back switches store when a frame completes, so a slow read-out returns records of two frames with nothing to show it.
     - serious
     - ``READBACK_HOLD``, ``READBACK_FRAME`` and ``HOLD_OVERWRITTEN``.
     - bench ``readback_hold``, ``tests/units/input/run.sh`` (records test)
   * - R4
     - A window left of column 0 or right of column 1279, or rows outside the image, reads another row's words and gives a valid-looking record.
     - serious
     - Geometry is checked per patch with the frame's settings. Such patches read nothing and give reason 1.
     - bench ``reset_cfg`` and ``backpressure`` (``edges_compact``), ``reset_cfg`` (``basic_bottom``, grid row 15 on row 948), every run with ``below_image`` (row 949), and the reason-1 rule on every record read back. ``tests/units/matcher/run.sh`` (frames above and below the image).
   * - R5
     - One unit-weight solve and three Tukey solves give three reweighted iterations, not four, and the cut-off had no scale.
     - serious
     - Five solves, a programmable cut-off in 1/32 pixel.
     - ``model/test_calibrator.py``, ``tests/units/fit/run.sh`` (13 golden cases, one with a zero cut-off), and the solve count and theta of every result in bench ``workload``, ``frames`` (``outliers_compact`` with a cut-off of 48), ``reset_cfg`` and ``backpressure`` (``beyond_compact`` stops after four solves)
   * - R6
     - A word FIFO between banks and PEs takes 7 to 17 cycles, against the bound of four.
     - serious
     - Two pixel windows per shift row, each word written four edges after its address.
     - RTL assertion on the four-cycle bound in every top-level run and in ``tests/units/matcher/run.sh``, bench ``workload`` (a grid row at the full line rate within 16,000 cycles)
   * - R7
     - The center channel held 56% to 78% of its area in cells where the read data and the broadcast meet.
     - serious
     - Only rotation, windows and the array stay in the center. Other units move to the south band, regions are held to 50%.
     - ``make check-floorplan`` (part of ``make ci``), which fails a region above 50% on the placed DEF (densest 41.1% at the fixed outline), and the route step, which stops on any global-route overflow (none in runs 06 to 08)
   * - R8
     - SRAM input hold of 0.75 to 1.05 ns at the slow corner fails by about 0.6 ns on about 860 pins when the macros share their registers' clock.
     - serious
     - Masks tied high, each macro's clock 0.6 to 1.1 ns ahead of its registers, hold repaired at slow and fast. The upper edge was 1.0 ns until run 13 measured the slack that it protects (setup into the SRAM inputs +2.511 ns, hold at the read-data registers +1.625 ns, worst of all levels and corners at 1.006 ns of advance).
     - the sign-off slack check on the routed, extracted layout, which times hold into every SRAM pin at the slow, typical and fast corners in both modes (run 08), and ``make check-clocks``, which holds every macro clock to 0.6 to 1.1 ns ahead of its registers on the sign-off style parasitics (0.959 to 1.006 ns at slow on every level, run 13)
   * - R9
     - Fourteen accumulators with parallel products need about 19 multipliers and put the block near 43,000 cells.
     - serious
     - A few pipelined multipliers and several passes per solve.
     - the sign-off size check, which holds the synthesized netlist to the ceiling of 64,000 cells (run 08), and the cell count by unit of ``make synth`` (``runs/02_pe_columns.rst``). ``tests/units/fit/run.sh`` checks the results of the shared multiplier and its multicycle assertions.
   * - R10
     - A core reset in mid-stream drops pass-through beats, although the stream has a fixed latency and no back-pressure.
     - serious
     - The pass-through stages have no reset.
     - the pass-through check in every top-level run, across both resets in ``reset_core`` and ``reset_cfg``. ``tests/units/control/run.sh`` (pass-through delay through both resets).
   * - R11
     - A short frame, a start of frame in mid-line or a reset released in mid-frame either deadlocks the band guard or mixes rows of two frames.
     - serious
     - The input discards to the next start of frame, the grid row is abandoned and the fit skipped, with a status flag.
     - bench ``framing`` (short and long lines on either stream, a start of frame at line 6, a pairing time-out), ``reset_core`` (release in mid-frame), ``skipped_store`` (a short line after four grid rows). ``tests/units/input/run.sh`` (frames and errors tests).
   * - R12
     - Records from one grid row make the system rank 2, and truncated sums give a wrong fit that is reported valid.
     - serious
     - Pivot fraction, least record count and coverage of two grid rows and three patch columns, exact accumulators.
     - status 3 in bench ``skipped_store`` (``single_row_compact``), status 2 in ``reset_core``, ``reset_cfg``, ``framing`` and ``readback_hold`` and after four solves in ``backpressure``, exact sums through the bit-exact results of every valid fit. Status 1 (pivot fraction) only in ``tests/units/fit/run.sh``, because no case file gives it.
   * - R13
     - A minimum on the edge of the search is taken as valid, and a flat patch gives a zero denominator.
     - serious
     - Reason 2 at the edges, reason 4 for a second best of 0, ties to the smallest v then h, which also keeps the denominator at 1 or more. A flat patch gives reason 2.
     - bench ``readback_hold`` (``flat_compact``, every best at v = 0, h = 0), ``framing`` (``second_zero_compact``, one record of reason 4), ``reset_cfg`` and ``backpressure`` (``edges_compact``, bests at h = 0 and 23), the reason-2 rule on every record. ``tests/units/minimum/run.sh`` (directed cost sets with flat, zero, edge and second-zero costs).
   * - R14
     - A read in flight across a reset hangs the master or returns stale records with OKAY.
     - serious
     - ``RECORDS_VALID``, SLVERR until a frame completes, each side of the handshake reset in its own domain.
     - bench ``reset_core`` (SLVERR for a record read across ``rst_n`` and until a frame completes), ``reset_cfg`` (no response across ``cfg_rst_n``, the next record read returns its own record). ``tests/units/control/run.sh`` (resets during writes and reads, a short core reset, both resets together).
   * - R15
     - The ``cfg_clk`` tree is about 0.35 ns shorter than the ``clk`` tree at the fast corner and fails hold between the domains.
     - minor
     - Trees built to the same insertion delay, inter-clock uncertainty in the constraints and the integration notes.
     - the sign-off slack check, which times hold between the two clocks on the routed layout at every corner (run 08), and ``make check-clocks``, which holds the gap between the mean insertion delays to 0.15 ns at each corner (+0.111 ns slow and +0.001 ns fast in run 08)

Second review
-------------

These cases were found by reading the plan after the first review. Each one
held for the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - New settings written during frame f load at the start of frame f + 1 while the fit of f, or its last grid row, still runs, so one frame uses two sets.
     - serious
     - Three copies: the frame control at frame acceptance, the matcher at the frame's first grid row, the fit at its start.
     - bench ``frames`` (settings written while frame 0 is matched, frame 1 accepted while the fit of frame 0 runs, both results match), ``reset_cfg`` (a frame finishes on its copy across ``cfg_rst_n``). ``tests/units/matcher/run.sh`` checks the matcher's copy on every cost, also for a frame that starts behind the previous one.
   * - B2
     - The streams have separate handshakes, so a reset released between their starts of frame pairs right frame N with left frame N + 1.
     - serious
     - A frame starts only when both starts of frame are present. The first is held for up to 4,096 cycles, then both frames are discarded. Every framing error applies to both streams.
     - bench ``framing`` (a pairing time-out, starts of frame 3,000 cycles apart, an error on one stream), ``registers`` (a lone start of frame). ``tests/units/input/run.sh`` (pairing test). A reset released between the two starts of frame is not tested.
   * - B3
     - After a skipped frame the next frame writes the store of the last completed frame while it is read back.
     - serious
     - The write store changes only when a frame completes.
     - bench ``skipped_store``, ``tests/units/input/run.sh`` (records test)
   * - B4
     - An asynchronous reset of one domain clears registers between the other domain's clock edges, so a frame can take a mixture of old and default settings.
     - serious
     - Registers that the other domain samples are cleared synchronously, two cycles after the reset port falls.
     - bench ``reset_cfg`` (frames finish on their copy across ``cfg_rst_n``, the next frame takes the reset values) and ``reset_core`` (the register file keeps its settings). ``tests/units/control/run.sh`` (first cycle after each reset, both resets together). The clearing two cycles after the reset port falls is not observed at any port, and no check reads the structure of ``reset_synchronizer``.
   * - B5
     - The plan gave no rule for a result that completes while the previous one is still offered.
     - serious
     - The offered result is held, the newest waits behind it and replaces an older waiting one, ``RESULT_OVERRUN`` is set, the fit never waits.
     - bench ``backpressure`` and ``readback_hold``, ``tests/units/fit/run.sh`` (three fits while ``result_ready`` is low)

ECO review
----------

The ECO plan (:doc:`eco`) and the revisions' specification were reviewed
before the ECO RTL was written, against the requirements alone. The
reviewer's report was cut off in its fourth finding. It announced seven
minor findings in all, so three of them were not received and are not
recorded here.

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The published count sits on the fit unit's gated clock. If the fit is idle when ``rst_n`` falls, a clear through the data input gets no clock edge, and a read after the release returns the old count. The working count is not cleared if the gate is shut at ``fit_start``.
     - serious
     - The fit's clock gate is enabled by ``~rst_n``, ``fit_start`` and ``fit_busy``, so the gated clock runs through the synchronous clear two cycles after ``rst_n`` falls, at ``fit_start`` and at the completing edge. The ECO connects the new flip-flops to leaves of that same gated clock, found from the revised netlist.
     - eco2 bench ``reset_core`` (384 before the reset, 0 while ``rst_n`` is low and in the first cycle after the release, then 254 after the next fit), and the routed netlist's equivalence with the revised netlist (``tools/eco_layout.sh``)
   * - E2
     - ``REJECTED_COUNT`` cannot be tied to a frame: read while the next fit runs, after ``FIT_SKIPPED`` or with results waiting at the result port, it belongs to an older frame than ``READBACK_FRAME`` shows.
     - serious
     - None in the design. The count is defined as that of the last completed fit, as settled for the revision, and :doc:`interface` states its value after a skipped frame, under backpressure and after each reset. A frame-number field was not added, because the register's layout was fixed by the late change.
     - eco2 bench ``backpressure`` (a skipped frame leaves 312) and ``frames`` (reads around each fit)
   * - E3
     - The four-cycle limit alone does not keep up with a full-rate stream: a word deferred four times leaves one cycle late, and the buffer fills within about 20 words of a line.
     - minor
     - The specification now gives the level rule as the bound: no word is deferred while the buffer holds three words.
     - assertions ``defer_at_most_four`` and ``no_defer_above_two`` in ``bank_arbiter`` (eco1), and the eco1 bench's ``isp_*_tready`` checks in seven runs, with ``frames`` at the full input rate
   * - E4
     - "Records and results equal the base's" is too strong: eco1 moves the cycle in which a frame completes, so an outcome that depends on timing at the ports (``RESULT_OVERRUN`` under backpressure, ``FIT_SKIPPED`` or a framing error near a frame's end) can differ from the base.
     - minor
     - The specification now limits the claim to the same inputs with the same port timing, where the cycles of completion may move.
     - eco1 bench: every base run passes with the base's records and results, and the abort run's length moved from 179 to 177 cycles to stay sharp

The plan as it stood after run 11 (proved reuse of start nets, start
parasitics from the sign-off style extraction, setup repair by sizing, hold
repair of misses only, no port nets) was reviewed again by a reviewer who had
no part in it and was given only the requirements, the specification,
:doc:`interface` and :doc:`eco`. The reviewer worked the cases of the first
review again, a start net that the random values find equal but the proof
refutes, a hold miss that needs a start cell, and an ECO flip-flop whose
nearest clock leaf is full, and stopped at five faults (E5 to E9). Two
further points were noted but not worked: :doc:`eco` did not state that port
nets are never taken (it does now), and a start net that the incremental
router reroutes is timed in the ECO stage with its old parasitics, which
only the sign-off slack check of the revision measures.

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E5
     - From the documents alone, nothing opens the fit's gated clock during a core reset, so an idle fit's published count (384) would survive ``rst_n`` and be read after the release, against the interface's 0. The plan also did not say that the clock leaf comes from the revised netlist's clock net.
     - minor
     - None in the design, which already has E1's fix (the gate is enabled by ``~rst_n``, ``fit_start`` and ``fit_busy``). The specification now states the fit gate's enable, and :doc:`eco` states that a new flip-flop takes a leaf of the clock net that its peers have in the revised netlist.
     - eco2 bench ``reset_core`` (0 while ``rst_n`` is low and after the release), and the equivalence of the routed netlist with the revised netlist
   * - E6
     - ``REJECTED_COUNT`` cannot be paired with a frame over AXI4-Lite. After ``FIT_SKIPPED``, under backpressure or after ``RESULT_OVERRUN`` the count belongs to another frame than ``READBACK_FRAME`` and the records, and only ``result_data`` carries the fit's frame number.
     - minor
     - None, as for E2. A frame field in bits 31:16 would change the register that the late change fixed and the revision's locked testbench. :doc:`interface` gives the count's frame in each of these cases.
     - eco2 bench ``backpressure`` (a skipped frame leaves 312) and ``frames``
   * - E7
     - The interface's row for a write and a read of one bank, and :doc:`eco`, still said that eco1's records and results equal the base's without the condition that the specification gives. A framing error between the base's and eco1's completion cycle has different outcomes in the two.
     - minor
     - Both now give the specification's condition: the same inputs at the same cycles, with the cycle in which a frame completes free to move.
     - eco1 bench, whose runs keep their events away from a frame's completion, and ``frames``, which checks eco1's own result cycle (551,576)
   * - E8
     - A net that the proof can neither confirm nor refute was taken by its random values, and a net of more than 20 sources left undecided by z3 could thus be reused wrongly. Only the final equivalence check would catch it.
     - serious
     - A start net is now taken only where the proof confirms it. An undecided net is not taken and the cone goes on behind it, and an undecided input behind a driven net is changed. The rounds end after ``ECO_ROUNDS`` (4) or when the equivalence check names no point, and both end as a failure.
     - run 13: both revisions' patches are byte for byte those of release 1.0 (no net was undecided there). With every SMT proof forced undecided (``ECO_SMT_TERMS=1``), eco2's patch grew from 211 to 234 cells and was proved equal to its revised netlist after one round, and eco1's grew to 913 cells, which its 300-cell goal would fail.
   * - E9
     - The plan gave no rule for a clock leaf at its load limit. Joining a full leaf breaks the fanout limit on a frozen buffer, the added load delays the start's flip-flops on that leaf, and a hold miss there would need a cell on a start net.
     - minor
     - The patch search already takes the nearest leaf with fewer than 8 loads among the leaves of the peers' clock net, and stops with an error when none is within reach. :doc:`eco` now says so, and that hold repair may add delay cells on any failing endpoint, the start's included, which count as added cells and move no start cell.
     - the sign-off ``electrical`` check (fanout) and ``slack`` check (hold +0.079 ns fast on every level) of each revision (run 12), and ``cells_moved`` 0

Clock gating review
-------------------

The plan of register clock gating (:doc:`physical`, section Register clock
gating) was reviewed before its first layout by a reviewer who had no part
in it and was given only the requirements, the specification,
:doc:`physical` and :doc:`eco`. The reviewer worked an enable that is late
at the slow corner, a scan shift through a gated register, the eco2
counters, a register set across two units' regions, and its own cases, and
stopped at five faults. The figures in the last column come from the gated
layouts of run 14.

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The placer keeps every cell out of a fenced pair channel, so the gate of fenced bank pin registers would stand at the channel's mouth, up to about 800 um from its registers, on an unbuffered leaf.
     - serious
     - None in the design. A step that fenced each gate with its registers was tried and found no gate whose registers all stand in one fence. Half the gates lie within 32 um of their farthest register, nine tenths within 78 um, and the worst (``u_right_input.clockgate$_39``, a set across several channels) is 718 um away behind a buffer that the tree builder added.
     - the sign-off ``clocks`` and ``electrical`` checks (slew, skew, fanout) and ``make check-clocks`` (SRAM advance 0.854 to 0.983 ns at slow) on the gated base
   * - G2
     - The ECO's revised synthesis decides gating anew. A start gate comes back under another name or with other registers, and a new register gets a gate of its own, which the frozen tree cannot take.
     - serious
     - A first synthesis of the revision finds its new registers, and the second keeps them out of gating. The patch search pairs each revised gate with the start's gate that clocks the same registers, compares the ``GATE`` pins like register inputs, and stops where a revised gate has no partner.
     - eco1 and eco2 on the gated base, each proved equal to its revised netlist after one round, with 8 of eco2's gates renamed to the start's, and the sign-off ``frozen`` check (clock tree)
   * - G3
     - A gate's clock arrives ahead of its registers' clocks, so an enable gets less than a multiplexer select did, and the plan gave no step for a gate that misses its check after the tree is built.
     - serious
     - Synthesis keeps a late enable on its multiplexer. ``make check-clocks`` reports the worst gating check at every corner and mode, and a gate that misses would be named to synthesis to become a multiplexer again.
     - gating checks in the sign-off ``slack`` check and ``make check-clocks``: setup +1.789 ns at slow, hold +0.164 ns at fast on the base
   * - G4
     - If a gate were driven by the load enable alone, a register with a synchronous clear behind it would keep a stale value through a core reset in mid-fit.
     - minor
     - None in the design. Synthesis derives each gate's enable from the register's whole load term, clears included, and the plan now says so.
     - ``make equivalence`` of the gated netlist with the RTL from reset, and the sign-off ``rtl`` and ``equiv`` checks of every level
   * - G5
     - :doc:`physical` let a new register join a gate whose enable is the same signal, while :doc:`eco` chooses only among leaves of the new register's own clock net, and "the same signal" was not defined.
     - minor
     - One rule, that of :doc:`eco`: a new register stays out of gating and takes a leaf of its unit's clock with fewer than 8 loads. Joining a gate's leaf is not done.
     - eco2 on the gated base (20 flip-flops on leaves of the fit's clock), the sign-off ``frozen`` and ``electrical`` checks

Spare cell review
-----------------

The plan of spare cells and of the metal-only revision (:doc:`physical`,
section Spare cells, and :doc:`eco`, section Metal-only revision eco3) was
reviewed before the spares' first routed layout by a reviewer who had no
part in it and was given the requirements, the specification,
:doc:`interface`, :doc:`physical` and :doc:`eco`, with read access to the
first placed DEF. The reviewer worked eco3 through the spares, a used spare
flip-flop in shift and capture, an antenna and a hold miss with no cell to
add, a spare of ``cfg_clk`` at the register file and one of ``clk`` at the
frame control, and a spare that needs its domain's asynchronous reset. Four
faults were found. The cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Where an island's grid point falls on the cost store or a record store, the island slid sideways out of its region: 8 islands moved by 230 to 923 um, 48 spare cells stood in the pass-through corridor and its stage 1 fence, and 277 cells of the ``records`` region were more than 400 um from any island (531 um at worst).
     - serious
     - ``flow/spares.tcl`` takes the nearest pair of free rows inside the island's own region. The reach is measured over the rows of each region, where cells can stand.
     - ``make check-floorplan`` (spares inside regions, spare reach), whose self-test fails a copy with an island out of reach and one outside its box. Run 19: 0 cells outside, farthest point 337 um.
   * - S2
     - The reach of 400 um and the 3.2 ns path budget were taken from ``inv_1``. With slews carried from stage to stage, ``o21ai_1`` over 400 um takes 1.12 ns, and a spare flip-flop with four gates of 400 um each takes 5.83 ns with setup, which leaves 1.85 ns of the 7.68 ns for the start logic that the new path joins.
     - serious
     - :doc:`physical` now derives the reach from the slowest spare gate: a new net of up to about 200 um per gate, with the island's ``buf_4`` beyond that. The 400 um pitch is kept, because no point of a region is farther than 337 um from an island, so a new cell is always within 200 um of some island's cells along each axis or one repeater away.
     - eco3's new paths in run 20 and the release run, timed at slow and fast on the extracted layout
   * - S3
     - The capacity was counted by the floorplan's region table, but the units do not stand in their nominal regions: the bank arbiter and the frame control lie in ``east``, so only two islands (24 gates, 4 flip-flops) are within 400 um of the bank arbiter, fewer than eco1's gates, and "eco1 could have been taken in metal" was wrong.
     - serious
     - :doc:`physical` now states the capacity from the spares within reach of each unit's placed cells, and says that eco1 would have needed a placement ECO or a detour of about 600 um.
     - The count in :doc:`physical` from run 19's placed DEF
   * - S4
     - Step 1 of eco3 synthesized the revision on the spare masters alone. Synthesis then infers fewer gates on the slower cells, so the start's gates have no partners, and every gated register shows a changed input.
     - serious
     - eco3 is synthesized with the base's settings, with the registers of eco1, eco2 and eco3 kept out of gating. Only the changed cones are mapped onto the spare mix, the complex gates split into spare gates, and a changed input whose new function is the old one with a term added keeps its old logic and gets only that term.
     - Run 20: 21 spares, proved equal to the revised netlist from reset by the equivalence step, and the sign-off ``rtl`` and ``equiv`` checks of eco3

The cases that held: eco3 needs 9 gates and 3 flip-flops by the reviewer's
own mapping, with setup slacks of about 6.2 to 14.8 ns and hold slacks of
0.27 ns or more at the fast corner. A used spare flip-flop keeps its scan
data input and enable, so shift is unchanged and capture takes the new
function. An antenna miss can only arise below the net's top layer, so a
layer change within Metal4 or the island's diode mends it. A spare
``dlygate4sd3_1`` gives 0.28 ns of hold at fast. The ``cfg_clk`` spares lie
290 to 363 um from the status bits. A 400 um stub on a ``clk`` reset leaf
raises its delay from 0.32 to 0.47 ns at slow, which fits the period. Not
checked by the reviewer: whether the 7-load ``cfg_clk`` reset has a leaf
with room after the reset trees are built.

133 MHz grade review
--------------------

The plan of the 133 MHz grade (:doc:`physical`, section The 133 MHz grade)
was reviewed by a reviewer with no part in it, given the requirements, the
specification, :doc:`physical`, :doc:`eco` and both grades' limits, with run
24 and the constraint files as data. The reviewer worked the SRAM read path
at both edges of the advance window, the pipeline stages against the
four-cycle bank bound and the testbench, eco1's grant path, eco3's paths
through spares, the ``cfg_clk`` crossings and AXI4-Lite ports at 15.0 ns,
and the workload power at 120 MHz on a layout built for 133 MHz. Three
faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan gave eco1 no slack on the base built for 7.5 ns. The new arbiter had cost the writer's endpoints 0.95 ns on release 1.2, the ECO stage repairs no further than the start's worst slack (+0.331 ns), and the estimate read 0.55 ns optimistic on a changed path before, so sign-off could read about -0.2 ns on eco1, eco2 and eco3.
     - serious
     - None needed in the end: on the base built for 7.5 ns the writer's address path keeps +0.80 ns, and eco1's patch is 22 cells. Measured rather than estimated, the grant path keeps +0.381 ns at 133 MHz.
     - Run 25: sign-off slack of eco1, eco2 and eco3 at both grades, by class with ``scripts/slack_classes.py``
   * - F2
     - The spare path budget of 6.89 ns covers a new path from a spare flip-flop only. A spare gate spliced into an existing path costs it about 0.7 ns at 200 um, so an endpoint below about 1 ns of slack takes none, and eco1's logic, which lands on the writer's endpoints, could not be taken in metal at 7.5 ns. A path from ``clk`` to ``cfg_clk`` has 6.79 ns, not 6.89 ns.
     - moderate
     - :doc:`physical` states the metal-only capacity at 7.5 ns as a condition on endpoint slack (about 1 ns), names the writer, band read and input stage as endpoints that can't take a spliced gate, and gives 6.79 ns for crossing paths.
     - eco3's sign-off slack at 133 MHz in run 25, whose new logic lands on the register file and the result port
   * - F3
     - The multiply count was derived from 27 levels of 290 ps (9.4 ns), but release 1.2's product missed two periods of 7.5 ns by 0.172 ns, so it took about 14.4 ns with derate. Put into the package's own formula, that delay gives three cycles, which the testbench's exact result cycles would reject.
     - minor
     - ``rtl/solver_timing_pkg.sv`` takes the product's delay from the layout built to 7.5 ns (13.4 ns, from its +0.453 ns of slack), charges the overhead once over the two periods, and gets two cycles. :doc:`physical` says that the count is also bound by the testbench.
     - The fit and solver class of run 25 at 133 MHz, and the locked testbench on RTL and netlist

The cases that held: at the window's lower edge of 0.6 ns the read-data
registers keep at least +0.44 ns at 7.5 ns (record stores), and at the upper
edge of 1.1 ns setup into the SRAM inputs keeps at least +1.21 ns (the left
buffer at 0.915 ns of advance, not +1.33 ns as the plan had it) and hold at
the read-data registers at fast +1.57 ns. Input hold at slow goes to about
-0.13 ns at the lower edge before repair, which the route step's hold
repair covers. The plan adds no pipeline stage, so the four-cycle bound
and the testbench's cycles are untouched. ``cfg_clk`` crossing paths keep
+3.381 ns and the AXI4-Lite ports +3.198 ns of their 8.72 ns. The power
case was not decided by the reviewer, because the plan gave no 120 MHz
figure for a layout built for 7.5 ns. The reviewer noted that the 66.4 mW
goal is implied by the 59.8 mW goal, since leakage does not scale with the
clock.

Power recovery
--------------

A review of the budgets of the power-recovery targets found four faults
before the plan was written. Their fixes are rules of the plan (section
Power recovery of :doc:`physical`).

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Moving the register file to the asynchronous ``cfg_arst_n`` to gain gating lets a reset clear settings near a ``clk`` edge on which frame control copies them. With ``GRID_Y0`` written to 100 (reset value 24) and ``cfg_rst_n`` falling 0.1 ns before a copy edge, y0 could read 0 or 124.
     - serious
     - The register file keeps its synchronous reset and is gated explicitly, with its write strobe or its reset as the enable.
     - Bench ``reset_cfg``: ``cfg_rst_n`` at line 20 of a frame whose settings (``edges_compact``, ``GRID_Y0`` not 24) were written, that frame's records and the next frame's, on reset values, checked against the model, on RTL and each netlist. The sign-off crossing check reads the reset crossing.
   * - W2
     - A gate on the pass-through's valid holds ``disparity_out_data`` on the first cycle with valid low, and the bench, which compares every output with the input two cycles before on every cycle, fails. It would save about 0.07 mW.
     - moderate
     - The pass-through stays ungated.
     - The bench's pass-through comparison on every level
   * - W3
     - An inferred gate for 8 read-data bits lands 390 to 760 um from its registers, outside the pair channel's fence, where ``sg13g2_slgcp_1`` already reaches 167 ps of slew at 39 fF.
     - moderate
     - A gate whose registers lie in one pair channel is fenced into it.
     - Run 28: 64 gates fenced, and ``make report-gate-channels`` finds no gate whose registers span a channel and another group. Global route left 7 gcell edges one track over the adjusted capacity, all with free tracks, inside band read's logic at x 1051 to 1123 um, none at the channel mouths (x 814 and 1294 um). ``make check-clocks``: SRAM clock advance 0.875 to 1.007 ns at slow.
   * - W4
     - The tags loaded at the issue edge would take an enable through the same cycle's bank grant, and the gating check would put eco1's grant path, +0.381 ns at 133 MHz, at about -0.07 ns.
     - moderate
     - No gate takes an enable through the same cycle's grant. The 41 issue-edge tags stay ungated.
     - Sign-off slack at 133 MHz by class (run 29): the bank-arbiter class keeps +0.079 ns on eco1 and +0.071 ns on eco2, band read and the scheduler +0.143 and +0.128 ns. eco3 is not built on release 1.4 yet, so its row is open.

One reviewer, given the requirements, the specification, :doc:`interface`,
:doc:`physical` and :doc:`eco`, worked the power-recovery plan (section
Power recovery of :doc:`physical`) through the five cases that it names and
recomputed its savings from run 27. Four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 24 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Recomputed from run 27 (2.39 uW a clock pin, 1.62 uW of exclusive tree buffer a register, 1.62 uW a gate), band read saves about 4.3 mW and the settings copy at most 1.0 mW, 5.6 to 5.8 mW in all. That leaves 53.05 to 53.25 mW at 120 MHz and 58.97 to 59.17 mW at 133 MHz, both over their goals, unless gating also removes part of band read's 3.6 mW of data-side power, which run 27 does not split.
     - serious
     - The first base is measured by the sign-off power check at both grades before anything else is decided. If it misses, the write data and capture registers of the band writer and the record stores are gated next, and the spares' 0.45 mW is reconsidered, since every revision is made again on the new base in any case.
     - Sign-off power of the new base at both grades (run 28)
   * - P2
     - Each revision's configuration carries its own power goal of 59.8 or 66.4 mW, so an eco3 at 54.0 mW would pass sign-off although it misses 53.0 mW.
     - moderate
     - When main moves to release 1.4, all eight configurations take 53.0 and 58.9 mW in place of their old goals.
     - ``make signoff`` on every level and grade with the new goals
   * - P3
     - The floorplan fences only gates whose registers all lie in one pair channel. A set that spans channels (like ``u_right_input.clockgate$_39``, up to 718 um from a register) keeps its gate outside, and a register in a channel would take its clock across a strip.
     - moderate
     - On the new base every band-read gate serves one bank's word only (64 gates fenced, one channel each). Sets of other units that span channels are counted on the placed base before the revisions are made.
     - The floorplan step's count of fenced gates, and ``make check-clocks`` on the new base
   * - P4
     - The settings-copy gate is enabled by ``frame_start`` or the core reset, so the reset tree becomes a data input of a clock gate about 2.4 mm from the synchronizer. With the gate's clock 0.8 to 1.0 ns ahead of its registers, the reviewer estimated about -0.2 ns against the reset bound at 133 MHz.
     - moderate
     - The reset term stays, because a simulation that starts in reset has no reset edge and the registers would keep unknown values. The bound is read at that gate in the sign-off slack check.
     - Sign-off slack of the new base at 133 MHz (run 28)

The cases that held: a read-data register gated on ``macro_valid`` opens at
the edge where the first read after a reset lands, and a pass that starts in
the cycle after another ends keeps its own valids. The SRAM window keeps at
least +0.52 ns of read setup at 0.6 ns and about +1.5 ns of read-data hold at
1.1 ns with the gate's delay in the registers' clock. eco3's new logic maps
onto spares that stay on ungated leaves, so nothing in the frozen tree
changes. Every new gate takes ``scan_en`` on its test enable, so every
register clocks in shift. Not worked by the reviewer: the SAD array's use of
held words (the array loads a word only with its valid), the patches of
``eco/`` against the split register file, the ``cfg_clk`` skew with 237
sinks behind one gate, and shift hold between gated and ungated neighbours.
