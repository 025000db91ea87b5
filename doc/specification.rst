Specification
=============

The stereo vertical-offset calibrator measures how far the right image of a
stereo camera is shifted vertically against the left one, at 384 places of
each frame, and fits four rectification terms (roll, pitch, yaw and focal
ratio) to those offsets once a frame. The rectification engine of the SoC
takes the result and keeps the stereo pair aligned as the camera housing
warms and ages. The block is one flat level in IHP SG13G2 at 120 MHz, with
about 32,000 standard cells and 13 SRAM macros, and the same layout also runs
at 133 MHz. Every cycle count below holds at both speeds. The ports, registers and
their timing are given in :doc:`interface`, and the floorplan, clocks and
power grid in :doc:`physical`.

Normal operation
----------------

The ISP sends the left and right images as two AXI4-Stream luma streams of
1280 x 960 pixels, two pixels a beat, at up to 60 frames a second with a line
period of 2,000 cycles. For each of 16 grid rows the block takes 24 patches of
16 x 8 left pixels and searches the right image for each of them at 9
vertical shifts (-4 to +4 rows) and 24 horizontal shifts. The sum of absolute
differences (SAD) gives a cost for each of the 216 shifts. The best shift and
its vertical neighbours give a sub-pixel vertical offset, and the ratio of
the second-best to the best cost gives a confidence. Each patch leaves a
32-bit record.

When the last grid row of a frame is done, the fit solves for four terms
by reweighted least squares: one solve with unit weights and four with Tukey
weights from the previous residuals. Records that are invalid or below the
confidence threshold carry no weight. The 128-bit result goes out on the
result port with the frame number.

Software sets the grid, the horizontal base of each grid row and the fit
thresholds over AXI4-Lite, and can read back every record of the last
completed frame.

The dense stereo matcher's disparity stream passes through the block from
its south edge to its north edge in two register stages, untouched.

Geometry
--------

Grid row g (0 to 15) covers image rows y0 to y0 + 7, and patch p (0 to 23) of
it covers columns x to x + 15, with

.. math::

   y_0 = \mathtt{GRID\_Y0} + g \cdot \mathtt{GRID\_Y\_STEP}, \qquad
   x = 8 \cdot (\mathtt{PATCH\_X0} + p \cdot \mathtt{PATCH\_X\_STEP})

The patch is compared with right rows y0 + y + v - 4 (patch row y = 0 to 7,
vertical shift v = 0 to 8) and right columns x + b + h + i (pixel i = 0 to 15,
horizontal shift h = 0 to 23), where b is ``HBASE[g]``. The right window of a
patch therefore spans rows y0 - 4 to y0 + 11 and columns x + b to x + b + 38.

A patch is matched only when its window lies inside the image:

- 0 <= x + b and x + b + 38 <= 1279,
- x + 15 <= 1279,
- 4 <= y0 <= 948.

Any other patch gets a record with reason 1, and none of its window is read.
All values are computed with enough bits that none wraps (y0 reaches 1,968
and x reaches 3,328 at the largest register values).

Matching
--------

The cost of patch (g, p) at shift (v, h) is

.. math::

   C(v, h) = \sum_{y=0}^{7} \sum_{i=0}^{15}
   \left| L(y_0 + y,\ x + i) - R(y_0 + y + v - 4,\ x + b + h + i) \right|

which fits in 15 bits. A pass matches all 128 left pixels of a patch against
``PE_COLUMNS`` horizontal shifts at all 9 vertical shifts in 128 cycles.
A patch takes ceil(24 / ``PE_COLUMNS``) passes, pass k covering h = k x
``PE_COLUMNS`` to (k + 1) x ``PE_COLUMNS`` - 1. Columns whose h would be 24 or
more (at 7, 9, 10 and 11 columns) are computed but write no cost and take no
part in the minimum.

Grid rows are matched in order. Grid row g can start once its left rows y0
to y0 + 7 and its right rows up to y0 + 11 are written and grid row g - 1 is
done. Patches are matched in order p = 0 to 23. A grid row at 8 columns takes
24 x 3 x 128 = 9,216 cycles plus stalls, and must finish within 16,000 cycles
of the write of its last band row.

Band memories
~~~~~~~~~~~~~

The input packs four beats into one 64-bit word of 8 pixels (bits 7:0 the
pixel with the lowest x), 160 words a line. Right row r goes to bank r mod 8
at address slot x 160 + word, slot = (r / 8) mod 3, so the band holds the last
24 rows. Rows of the next frame continue the numbering as rows 960 and up,
which keeps the same banks and slots because 960 is a multiple of 24.
A right row is written only when no grid row that is waiting or running still
needs the row it overwrites, that is while r < y0 + 20 for the oldest such
grid row. Otherwise the right input is held.

Left rows y0 to y0 + 7 of grid row g are written to left buffer g mod 2, patch
p's words at address p x 16 + y x 2 + half. Other left words are dropped.
A left buffer is written only when the grid row that last used it is done,
otherwise the left input is held.

A row write takes priority over an array read of the same bank in the same
cycle. A right word from a full-rate stream is written every fourth cycle, so
a bank sees at most 4 writes in 16 cycles.

Bank read pipeline
~~~~~~~~~~~~~~~~~~

Each of the nine shift rows has two pixel windows. While the array matches
one patch row from one window, the scheduler reads the words of the next
patch row into the other one, and the windows swap at the patch-row boundary.
A window needs 16 + ``PE_COLUMNS`` - 1 pixels, at most 4 words (5 at 11 and
12 columns). In each 16-cycle patch row one bank serves two shift rows, at most
8 reads (10 at 11 and 12 columns), which with 4 writes leaves slots to spare. If a
window is not full at the boundary, the whole array stalls for one cycle.

Every word takes exactly four cycles from its bank address to the PE operand:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register
     - Placed
   * - 0
     - Bank address and enable
     - At the macro's pins
   * - 1
     - SRAM address latch
     - In the macro
   * - 2
     - Read data
     - Within 30 um of the data pins
   * - 3
     - Word rotated onto its shift row
     - At the array's edge
   * - 4
     - Idle window, aligned as it is written
     - In the array

An assertion in the RTL checks the four-cycle bound on every read.

Cost store and minimum search
-----------------------------

At the end of each pass every PE copies its sum into a holding register, and
the cost writer stores the costs at address s x 256 + v x 24 + h while the
next pass runs, one cost a cycle. The store half s alternates with every patch
that is matched and starts at 0 after a reset or a framing error. Window
tokens leave it unchanged. The running minimum takes the same stream. Among
equal costs it keeps the one with the smallest v, and then the smallest h,
whatever the order in which they arrive.

When a patch's last cost is written, its best (C_best, v_b, h_b) passes to a
second-pass engine, because the next patch's costs start before the second
pass ends. The second pass reads the patch's 216 costs back and finds

- the second best C_2, the least cost with abs(v - v_b) > 1 or abs(h - h_b) > 1,
- the vertical neighbours C_- = C(v_b - 1, h_b) and C_+ = C(v_b + 1, h_b).

It must end before the matched patch after next writes the same half of the
store, which leaves 640 cycles from a patch's start at 12 columns. An
assertion at the store's ports checks it.

The record is then:

1. Reason 2 if v_b is 0 or 8, or h_b is 0 or 23.
2. Otherwise reason 4 if C_2 = 0.
3. Otherwise valid, with D = C_- - 2 C_best + C_+,
   offset = (v_b - 4) x 32 + trunc(16 (C_- - C_+) / D)
   and confidence = min(255, floor(16 C_2 / C_best)), or 255 when C_best is 0.

The tie rule makes C_- larger than C_best, so D is at least 1 and the
parabola always opens upward. Reason 3 is therefore never produced, and the
offset lies within (v_b - 4) x 32 +- 16.

trunc rounds toward zero and floor toward minus infinity. The offset is in
1/32 pixel, from -144 to 144. Records go to the write store at address
g x 24 + p, in patch order.

Fit
---

The fit models the vertical offset d (in 1/32 pixel) of a patch at centre
column u and centre row w, both measured from the image centre, as

.. math::

   d = \theta_0 + \theta_1 u + \theta_2 w + \theta_3 \left\lfloor \frac{u w}{1024} \right\rfloor

with u = x + 8 - 640 and w = y0 + 4 - 480. The constant term comes from
pitch, the term in u from roll, the term in w from the focal ratio and the
term in u w from yaw. Turning the four terms into angles needs the focal
length, which the rectification engine applies.

For record i, let phi = (1, u, w, floor(u w / 1024)) and d its offset. The
fit makes five solves s = 0 to 4 over the 384 records of one store. A record
is included when it is valid and its confidence is at least
``CONF_THRESHOLD``. Its weight is

- 0 when it is not included,
- 256 in solve 0,
- in solve s > 0, with the residual r = d - floor((sum_j theta_j phi_j) / 4096)
  from solve s - 1: 0 when abs(r) >= c, otherwise
  ((256 - t)^2) >> 8 with t = (r^2 K) >> 16 and K = floor(2^24 / c^2),

where c is ``TUKEY_CUTOFF``. The accumulators hold exact sums:

.. math::

   A_{jk} = \sum_i w_i \phi_{ij} \phi_{ik}, \qquad b_j = \sum_i w_i \phi_{ij} d_i

in 40 bits. Before a solve, n is the number of records with w > 0. The solve
fails with status 2 if n < ``MIN_RECORDS``, and otherwise with status 3 if
those records lie in fewer than two grid rows or fewer than three patch
columns (values of p).

The solver works on 32-bit signed values:

1. S is the least shift >= 0 with every abs(A_jk >> S) and abs(b_j >> S)
   below 2^29 (arithmetic shifts). M = A >> S and q = b >> S, and D_k is the
   diagonal M_kk before elimination.
2. For k = 0 to 3: the pivot P = M_kk fails with status 1 if P <= 0 or
   256 P < D_k x ``PIVOT_FRACTION``. Otherwise, for each row j > k,
   m = sat32(trunc(2^16 M_jk / P)), then for l = k + 1 to 3
   M_jl = sat32(M_jl - ((m M_kl) >> 16)), and q_j = sat32(q_j - ((m q_k) >> 16)).
3. For k = 3 down to 0: e = sat48(q_k - sum over l > k of ((M_kl theta_l) >> 12)),
   theta_k = sat32(trunc(2^12 e / M_kk)).

sat32 and sat48 saturate to the signed range of that width, and >> is an
arithmetic shift. theta is in 1/32 pixel with 12 fraction bits.

If a solve fails, the fit stops: the result is invalid, carries the failing
status and the number of solves completed, and holds the last completed
solve's theta. The fit reads the records at one a cycle, and each
accumulator takes at most one value a cycle. The fit ends within 200,000
cycles, which an assertion checks. Its multiplier paths may take more than
one cycle, as stated under `Multicycle paths`_.

Frames
------

A frame is accepted when both streams present a start of frame, as
:doc:`interface` describes. Each accepted frame gets the next frame number,
starting from 0 after a core reset. A frame completes when the record of
grid row 15, patch 23 is written. Then:

- the record store for writes changes, and read-back moves to the completed
  store unless ``READBACK_HOLD`` is set,
- ``RECORDS_VALID`` is set,
- the fit starts on the completed store if it is idle, otherwise the frame
  gets no fit and ``FIT_SKIPPED`` is set.

Settings are copied three times, so that one frame uses one set throughout.
The frame control copies the registers when it accepts a frame, and the band
writer selects that frame's left rows with this copy. The matcher copies the
frame control's settings when it starts the frame's first grid row, which it
does only after every record of the previous frame is written. The fit copies
the matcher's settings when it starts.

A framing error abandons the frame being received. The matcher, the cost
writer and the minimum search are flushed, including a grid row of the
previous frame that was still being matched, which then gets no fit. Records
of an incomplete frame are never read back, because the store does not
change until a frame completes. A frame that completed before the error
keeps its fit.

Clocks, resets and test
-----------------------

Both clocks enter as ports. ``cfg_clk`` is ``clk`` divided by two in the SoC,
with its rising edges on rising edges of ``clk``, so paths between the two
domains are timed as ordinary synchronous paths. A signal from the core to
the configuration domain that marks an event stays high for at least two
``clk`` cycles, so that ``cfg_clk`` samples it. A request from the
configuration domain to the core is a toggle.

Each reset has a synchronizer of two stages that gives two outputs: one that
asserts asynchronously and releases on the second edge, for the domain's own
registers and its port handshakes, and one that asserts and releases on the
second edge, for registers that the other domain samples. With
``test_mode`` at 1 both outputs follow the reset port directly.

Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable) stop each shift row of the SAD array, the
minimum search and the fit while they are idle. The fit's gate is also open
while a core reset is asserted and in the cycle of ``fit_start``, so that
registers with a synchronous clear behind it see the reset. Every flip-flop is a scan
flip-flop. Chains 0 to 6 are on ``clk`` and chain 7 on ``cfg_clk``. With
``test_mode`` at 1 every SRAM is disabled.

Multicycle paths
----------------

The solver's 32 x 32 multiplier is combinational between operand registers
that it loads and a product register that it captures ``MULTIPLY_CYCLES``
cycles later. The count comes from one package, ``solver_timing_pkg``, as
ceil(D / (T - t)), where D is the estimated multiplier delay at the slow
corner with a wire allowance, T the clock period and t the register overhead.
The constraints read the same number. An assertion checks that the operands
stay unchanged from the cycle after they are loaded through the capture, and
another that the product is captured exactly ``MULTIPLY_CYCLES`` cycles after
the load. The divider takes one quotient bit a cycle and has no multicycle
path.

Unit interfaces
---------------

The top level, ``stereo_calibrator``, only connects the units. Each unit is
one module in its own file.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``stream_input`` (x2)
     - AXI4-Stream skid buffer, beat and line counters, framing checks, packing of four beats into a 64-bit word, input buffer of four words
   * - ``frame_control``
     - Start-of-frame pairing, frame numbers, settings copy, framing-error handling, record store selection, read-back store and hold, fit start
   * - ``matcher``
     - Holds ``band_writer``, ``band_scheduler``, ``band_read``, ``sad_array`` and ``cost_writer`` with the eight band banks and two left buffers
   * - ``band_writer``
     - Writes right rows to the band banks and left patch rows to the left buffers; bank arbitration in ``bank_arbiter``
   * - ``band_scheduler``
     - Grid-row sequencing, per-bank read addresses, window fill and pass control
   * - ``band_read``
     - Read-data registers at each bank, rotation of words onto the shift rows
   * - ``sad_array``, ``sad_row``, ``sad_pe``
     - Nine shift rows of ``PE_COLUMNS`` PEs, two pixel windows a row, cost holding registers
   * - ``cost_writer``
     - Drains the holding registers into the cost store and the cost stream
   * - ``minimum_search``
     - Running minimum, second pass, parabola, confidence, record write
   * - ``record_stores``
     - The two record stores, read arbitration, core side of record read-back
   * - ``fit_unit``
     - Weights, accumulators, solver
   * - ``result_port``
     - Offered and waiting result, overrun event
   * - ``control_registers``
     - AXI4-Lite slave, register file, status, configuration side of record read-back
   * - ``disparity_pipe``
     - Two register stages of the pass-through, no reset
   * - ``reset_synchronizer``, ``clock_gate``, ``sram_1p_512x64``, ``sram_2p_512x16``, ``sram_2p_512x32``
     - Wrappers of synchronizers, clock-gate cells and SRAM macros

The signals between units follow these rules. A pulse lasts one ``clk``
cycle unless stated.

Streams to frame control
   ``sof_waiting`` is high while a stream holds a start-of-frame beat at its
   head. ``frame_start`` takes both held beats in one cycle and starts row 0
   on both streams. ``discard`` is a pulse for one stream: a stream that is
   receiving a frame drops beats up to its next start of frame, and a stream
   that holds a start of frame drops it and the frame behind it.
   ``framing_error`` is a pulse from the stream that saw the error; the
   stream itself then drops beats up to its next start of frame, which it
   holds as usual.

Streams to band writer
   ``word_valid``/``word_ready`` handshake, one 64-bit word with its frame
   row (0 to 959) and word index (0 to 159). ``buffer_level`` is the number
   of words in the stream's input buffer.

Frame control to the matcher
   ``frame_settings`` and ``frame_number`` hold the new frame's values from
   the cycle after ``frame_start``. ``frame_abort`` is a pulse that flushes
   the matcher and the minimum search.

Matcher to minimum search
   One cost a cycle, no back-pressure: ``cost_valid`` with ``cost_value``,
   ``cost_v``, ``cost_h``, ``cost_grid`` and ``cost_patch``. ``cost_last``
   marks a patch's last cost. A patch outside the image is a single beat with
   ``cost_patch_invalid`` and ``cost_last`` set. The matcher writes each cost
   into the cost store in the cycle of its beat.

Minimum search to records
   ``record_write`` with ``record_address`` and ``record_data``; the frame
   control steers it to the write store. ``frame_records_done`` is a pulse in
   the cycle of the last record of grid row 15.

Record reads
   ``fit_read`` with ``fit_read_address`` asks for a record of the fit's
   store. ``fit_read_grant`` is low in a cycle in which read-back takes the
   port, and the fit then repeats the request. The data of a granted read
   arrive with ``fit_read_valid`` exactly three cycles later.

Record read-back
   ``readback_request`` is a toggle in the configuration domain, with
   ``readback_address`` steady while a read is pending. The core answers
   with ``readback_data`` and ``readback_error`` and then makes
   ``readback_response`` equal to ``readback_request``. ``core_ready`` is low
   while the core is in reset, and a pending read is then answered with
   SLVERR. While a domain is in reset its side of the handshake follows the
   other side's toggle, so no stale answer survives either reset.

Fit
   ``fit_start`` is a pulse with ``fit_frame_number``; the fit copies
   ``match_settings`` in that cycle. ``fit_busy`` is high until the pulse
   ``fit_done``, which carries ``fit_result``.

RTL freeze
----------

The RTL is frozen at commit 29ca5d8. The last functional change was the
divider fix of commit a2bae94, and commit 29ca5d8 only moved an assertion's
helper logic into the assertion. At that point the routed layout met setup
at the slow corner with 0.76 ns to spare and hold at both corners in both
modes (sign-off slack check, runs 06 and 08), the nine testbench runs
passed, and the runs covered 99.5% of the lines and 98.5% of the branches.
The mutants check caught 28 of 30 mutants and 14 of 20 control mutants at
commit 0b7647f. At commit 29ca5d8 it counts 13 of 20, because its proof that
one control mutant changes no output no longer ends within its CPU limit.
That miss is listed in ``signoff/pending``.
The outline was fixed at the same point from 46% utilization: the routed
cells (1,247,511 um2) and macros (1,890,806 um2) over 0.46 give a core of
6,665 sites by 564 rows, 3,199.20 x 2,131.92 um, and a die of
3,219.36 x 2,154.60 um (:doc:`physical`, section Outline).

A later change to ``rtl/`` needs a reason from a report, a review or a
failing test, named in its commit message. The two late changes of the
requirements are made as ECOs on the routed database and do not change the
frozen RTL.

Revisions
---------

The block is delivered in four revisions from one routed database. The
base is the frozen RTL. Revision eco1 changes the bank arbitration,
revision eco2 adds the rejected-record count on top of eco1, and revision
eco3 adds the ``FIT_FAILED`` status bit on top of eco2, so each revision
carries the changes before it. Each is made as an ECO on the previous
revision's routed database, with its RTL change as a patch in ``eco/``.
Revision eco3 is a metal-only change that uses only the spare cells of the
base (:doc:`physical`, section Spare cells). Everything not stated below
holds in every revision.

Bank arbitration (eco1)
~~~~~~~~~~~~~~~~~~~~~~~

In the base, a right row write goes first whenever it meets an array read of
the same bank. From eco1 on, the write waits instead while the array reads
the bank it addresses, under two limits:

- the same word is deferred for at most four cycles, and is written in the
  cycle after its fourth deferred cycle at the latest,
- no word is deferred while the right input buffer holds more than two
  words.

When a write goes first, the read of that bank is retried in a later cycle,
as in the base. A 3-bit counter in ``bank_arbiter`` holds the number of
cycles that the word at the head of the buffer has been deferred. It is
cleared when that word is written or dropped, when no word waits, and by a
core reset. A framing error or the end of a grid row's residency drops or
holds the word through the writer's own rules, which clear the counter too.

A full-rate right stream delivers one word every four cycles. The
four-cycle limit alone would not keep up with it, because a word deferred
for four cycles leaves one cycle late each time, and the buffer would fill
within about 20 words of a line. The level rule bounds it: a word is never
deferred while the buffer holds three words, so it is written in that cycle,
the buffer holds at most three of its four words, and ``isp_right_tready``
never falls because of a deferral. Assertions in ``bank_arbiter`` check both
limits. The change moves the cycles of writes and reads and never their data. For
the same inputs at the same cycles every record and result equals the base's,
and the grid row figure stays within 16,000 cycles. The cycle in which a
frame completes can move by a few cycles, so an outcome that depends on it
(``RESULT_OVERRUN`` under backpressure, ``FIT_SKIPPED``, or a framing error
close to a frame's end) can differ from the base's.

Rejected-record count (eco2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From eco2 on, ``REJECTED_COUNT`` gives the number of records that the fit
excluded in the frame whose fit result was completed last. A record is
excluded when it is invalid or its confidence is below ``CONF_THRESHOLD``,
which are the records with weight 0 in solve 0. Each record is counted once,
in the first pass over the records of solve 0, so the count is 384 minus n
of solve 0. The counter is 10 bits wide and saturates at 1,023. A frame has
384 records, so no frame reaches saturation.

The fit clears a working count when it starts and copies it to
``REJECTED_COUNT`` in the cycle in which it completes, the cycle in which
``fit_done`` carries the result to the result port. A fit that stops with a
failing solve still completes and updates the count. A frame that gets no
fit (``FIT_SKIPPED``) or is abandoned by a framing error leaves the count of
the last completed fit. A core reset clears the count two cycles after
``rst_n`` falls, together with the other core registers that the
configuration domain samples, and it reads 0 until a fit completes after the
reset. A configuration reset alone leaves the count as it is.

Failed-fit flag (eco3)
~~~~~~~~~~~~~~~~~~~~~~

From eco3 on, ``STATUS`` bit 6, ``FIT_FAILED``, tells software that a fit
has completed without a valid result, so the calibration has stopped
converging, without reading every result. Every fit that completes with its
Valid bit (result bit 124) at 0 sets the bit, whatever the result's status
field holds: a pivot below its fraction, too few records, too few grid rows
or patch columns, or any other reason for an invalid result. A valid result
leaves it as it is. A frame that gets no fit (``FIT_SKIPPED``) or is
abandoned by a framing error produces no result and never sets it.

The result port makes the event in the ``clk`` domain. In the cycle in which
``fit_done`` carries a result with bit 124 at 0 to the port, a pulse is
registered and held for two ``clk`` cycles, so that exactly one ``cfg_clk``
edge samples it, as for the other W1C bits. The bit is therefore set at the
second or the third ``clk`` edge after the cycle in which ``fit_done`` is
high, whichever is a ``cfg_clk`` edge. Writing 1 to bit 6 of ``STATUS``
clears it, and an event sampled at the edge of the clearing write sets it
again. The two event registers are cleared by a core reset two cycles after
``rst_n`` falls, with the other core registers that the configuration domain
samples, so a fit that completes in those two cycles sets no bit. A core
reset alone leaves the bit as it is. A configuration reset clears it, and an
event sampled while the configuration domain is in reset is lost.
