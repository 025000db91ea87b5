Interface
=========

The calibrator has two clock domains. The core runs on ``clk`` (8.333 ns, or
7.5 ns in the 133 MHz grade) and the AXI4-Lite port on ``cfg_clk`` (16.666 ns,
or 15.0 ns), which the SoC divides from the
same source so that every rising edge of ``cfg_clk`` falls on a rising edge of
``clk``. Every port is sampled and driven on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 120 MHz or 133 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``cfg_clk``
     - in
     -
     - Configuration clock, ``clk`` divided by 2
   * - ``cfg_rst_n``
     - in
     - async
     - Configuration reset, active low
   * - ``isp_left_tdata[15:0]``
     - in
     - clk
     - Two left pixels, bits 7:0 the pixel with the lower x
   * - ``isp_left_tvalid``
     - in
     - clk
     - AXI4-Stream valid
   * - ``isp_left_tready``
     - out
     - clk
     - AXI4-Stream ready
   * - ``isp_left_tuser``
     - in
     - clk
     - Start of frame, on the first beat of line 0
   * - ``isp_left_tlast``
     - in
     - clk
     - End of line, on beat 639 of each line
   * - ``isp_right_*``
     - 
     - clk
     - The same five signals for the right image
   * - ``result_data[127:0]``
     - out
     - clk
     - Fit result, see `Result`_
   * - ``result_valid``
     - out
     - clk
     - A result is offered
   * - ``result_ready``
     - in
     - clk
     - The rectification engine takes the result
   * - ``axil_*``
     - 
     - cfg_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot`` signals
   * - ``disparity_in_data[95:0]``
     - in
     - clk
     - Disparity stream of the dense matcher
   * - ``disparity_in_valid``, ``disparity_in_frame_start``, ``disparity_in_frame_end``
     - in
     - clk
     - Its qualifiers
   * - ``disparity_out_*``
     - out
     - clk
     - The four inputs, delayed by exactly two ``clk`` cycles
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - Test mode, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``cfg_clk``

ISP streams
-----------

Each stream carries one 1280 x 960 image a frame, as 640 beats a line and 960
lines. The two streams have their own handshakes and are not required to be
aligned. The input holds ``isp_*_tready`` low when its buffer is full, while
a start of frame waits for the other stream, and while a band row that the
matcher still reads would be overwritten. The ISP must therefore tolerate
back-pressure of up to one line period. At 60 frames a second this holds for
a ``GRID_Y_STEP`` of 10 or more. At 8 or 9, the left buffer of a grid row can
be needed again before that grid row ends, and the left stream is then held
for up to about 3,000 cycles plus the right stream's lag before a grid row's
left rows.

A frame is accepted when both streams present a start-of-frame beat. The
stream that presents its start of frame first is held, with ``tready`` low,
until the other one arrives. It takes its start-of-frame beat and at most one
beat after it before ``tready`` falls. A start of frame offered up to 4,095
``clk`` cycles after the first one pairs with it. From 4,097 cycles on, the
first one and the rest of that frame are discarded on both streams, and
``PAIRING_TIMEOUT`` is set. At 4,096 cycles either can happen. A start of
frame on the late stream offered up to 8,190 cycles after the first one is
discarded with it, and one offered 8,193 cycles or more after it is held as a
new start of frame. In between, either can happen.

A framing error is a line whose ``tlast`` is missing on beat 639 or present on
another beat, or a start of frame before the last line of the running frame.
It sets ``FRAMING_ERROR`` and applies to both streams: each discards beats up
to its next start of frame, the grid row in progress is abandoned and the
frame gets no fit. A start of frame that arrives in mid-frame ends the
running frame and starts the next one, subject to pairing. Beats that arrive
between the end of a frame and the next start of frame, and after a core
reset until the first start of frame, are taken and discarded without an
error.

Result
------

One 128-bit result is produced for each frame whose fit runs. The result is
offered with ``result_valid`` and stays unchanged until it is taken with
``result_ready``. A result that completes while another is still offered
waits behind it. If a third one completes before the first is taken, it
replaces the waiting one, and ``RESULT_OVERRUN`` is set. The fit never waits
for the port.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 23:0
     - ``theta0``: vertical offset at the image centre, signed, 1/32 pixel with 12 fraction bits
   * - 47:24
     - ``theta1``: offset per pixel of column distance from the centre (roll), signed, same units
   * - 71:48
     - ``theta2``: offset per pixel of row distance from the centre (focal ratio), signed
   * - 95:72
     - ``theta3``: offset per unit of ``u * w / 1024`` (yaw), signed
   * - 111:96
     - Frame number of the records that the fit used
   * - 120:112
     - Records with a weight above zero in the last completed solve, or 0 when no solve completed
   * - 123:121
     - Solves completed, 5 for a valid result
   * - 124
     - Valid: all five solves completed
   * - 127:125
     - Status: 0 fit complete, 1 pivot below its fraction, 2 too few records, 3 too few grid rows or patch columns

Each ``theta`` field is the solver's value saturated to 24 bits. The fields
hold the last completed solve, or zero when no solve completed. The model
behind the four terms is given in the specification, section Fit.

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses, and address bits 1:0
are ignored. A write updates the
bytes that ``axil_wstrb`` enables. Bits that the table does not list read as
zero and ignore writes. An access to an address that the table does not list
is answered with SLVERR, and a write to a read-only register is answered
with OKAY and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x56430001
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``READBACK_HOLD``: record read-back stays on its present store
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - See `Status bits`_
   * - 0x00C
     - ``READBACK_FRAME``
     - RO
     - 0
     - Bits 15:0: frame number of the records that read-back returns. While ``READBACK_HOLD`` is 1, the number that it had when the bit was set, also after ``HOLD_OVERWRITTEN``
   * - 0x010
     - ``GRID_Y0``
     - RW
     - 24
     - Bits 9:0: top row y0 of grid row 0
   * - 0x014
     - ``GRID_Y_STEP``
     - RW
     - 60
     - Bits 5:0: rows from one grid row to the next; a value below 8 is stored as 8. At 60 frames a second use 10 or more.
   * - 0x018
     - ``PATCH_X0``
     - RW
     - 8
     - Bits 7:0: left column of patch 0, in units of 8 pixels
   * - 0x01C
     - ``PATCH_X_STEP``
     - RW
     - 6
     - Bits 2:0: columns from one patch to the next, in units of 8 pixels; a value below 2 is stored as 2
   * - 0x020
     - ``CONF_THRESHOLD``
     - RW
     - 20
     - Bits 7:0: records with a lower confidence are excluded from the fit
   * - 0x024
     - ``TUKEY_CUTOFF``
     - RW
     - 64
     - Bits 7:0: Tukey cut-off c in 1/32 pixel; 0 is stored as 1
   * - 0x028
     - ``PIVOT_FRACTION``
     - RW
     - 4
     - Bits 7:0: least pivot, in 1/256 of its diagonal
   * - 0x02C
     - ``MIN_RECORDS``
     - RW
     - 32
     - Bits 8:0: least number of records with a weight above zero
   * - 0x030
     - ``REJECTED_COUNT``
     - RO
     - 0
     - Base and eco1: reserved, reads 0. From eco2 on, bits 9:0: records excluded from the last completed fit, see `Rejected-record count`_
   * - 0x040 + 4g
     - ``HBASE[g]``
     - RW
     - 0
     - Bits 10:0: signed horizontal base of grid row g (g = 0 to 15)
   * - 0x800 + 4i
     - ``RECORD[i]``
     - RO
     - 
     - Record i = g x 24 + p (i = 0 to 383), see `Records`_

Settings (``GRID_*``, ``PATCH_*``, ``HBASE``, ``CONF_THRESHOLD``,
``TUKEY_CUTOFF``, ``PIVOT_FRACTION`` and ``MIN_RECORDS``) can be written at any
time. A frame takes a copy of them when it is accepted and uses that copy for
its matching and its fit, so a write in mid-frame takes effect with the next
accepted frame.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 52

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - ``RECORDS_VALID``
     - RO
     - A frame has completed since the last core reset
   * - 1
     - ``FRAMING_ERROR``
     - W1C
     - A framing error was seen on either stream
   * - 2
     - ``HOLD_OVERWRITTEN``
     - W1C
     - A record was written into the store that ``READBACK_HOLD`` keeps
   * - 3
     - ``RESULT_OVERRUN``
     - W1C
     - A waiting result was replaced by a newer one
   * - 4
     - ``PAIRING_TIMEOUT``
     - W1C
     - A start of frame found no partner within 4,096 cycles
   * - 5
     - ``FIT_SKIPPED``
     - W1C
     - A frame completed while the fit of the previous one was still running
   * - 6
     - ``FIT_FAILED``
     - W1C
     - Base, eco1 and eco2: reserved, reads 0. From eco3 on: a fit completed with its Valid bit (result bit 124) at 0, see `Failed-fit flag`_
   * - 8
     - ``FIT_BUSY``
     - RO
     - The fit is running
   * - 9
     - ``FRAME_ACTIVE``
     - RO
     - A frame has been accepted and its records are neither complete nor abandoned by a framing error

A W1C bit is cleared by writing 1 to it. An event in the same cycle as the
clearing write sets the bit again.

Records
~~~~~~~

The matcher writes one record for each patch. Records of frame f go to one
of two record stores. The store changes only when a frame completes, so the
frame after a discarded one reuses the discarded frame's store, and the last
completed frame stays intact while its successor is written.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 8:0
     - Vertical offset, signed, in 1/32 pixel (valid records only, else 0)
   * - 16:9
     - Confidence, 16 x second best / best, saturated at 255 (valid records only, else 0)
   * - 21:17
     - h of the best cost (0 to 23; 0 for reason 1)
   * - 25:22
     - v of the best cost (0 to 8; 0 for reason 1)
   * - 28:26
     - Reason: 0 valid, 1 search window outside the image, 2 best on v = 0, v = 8, h = 0 or h = 23, 3 not used (the parabola is always convex), 4 second best zero
   * - 30:29
     - Zero
   * - 31
     - Valid

Record read-back returns the store of the last completed frame. While
``READBACK_HOLD`` is 1 it stays on the store that was selected when the bit
was set. ``HOLD_OVERWRITTEN`` is set by every record that a new frame writes
into that store, from its first. A hold that is set before the first frame
after a core reset completes keeps the store that this frame writes, and the
frame's first record sets ``HOLD_OVERWRITTEN``. A record read is answered
with SLVERR and data 0 while ``RECORDS_VALID`` is 0.

AXI4-Lite transfers
-------------------

The port takes one write and one read at a time. ``axil_awready`` and
``axil_wready`` rise together, for one cycle, once both ``axil_awvalid`` and
``axil_wvalid`` are high and no write response is waiting. ``axil_bvalid``
follows in the next cycle and stays high until ``axil_bready``.
``axil_arready`` is high when no read is in progress. A register read is
answered in the cycle after the address is taken. A record read goes to the
core and is answered within 8 ``cfg_clk`` cycles. A read and a write in the
same cycle are both taken, and the read returns the value from before the
write.

Resets
------

Both resets are asserted asynchronously and released through two-stage
synchronizers, so logic leaves reset on the second rising edge of its clock
after the reset port rises. Registers that the other domain samples are
cleared on a clock edge of their own domain, two cycles after the reset port
falls, so the other domain never samples a value in mid-change. Either reset
can be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The streams, matcher, minimum search, fit and result port are cleared. ``isp_*_tready`` and ``result_valid`` fall with the reset. ``RECORDS_VALID`` is cleared, so record reads are answered with SLVERR until a frame completes after the reset, and a record read in flight is answered with SLVERR. ``READBACK_FRAME`` reads 0 until a frame completes. After the release, the inputs discard beats up to the first start of frame. The register file keeps its contents.
   * - ``cfg_rst_n`` alone
     - The register file returns to its reset values and the AXI4-Lite ready and valid outputs are low. ``READBACK_FRAME`` and ``STATUS`` bits 0, 8 and 9 keep the core's values. A transfer in flight is dropped with no response. The core goes on with the copy of the settings that its frame took and takes the reset values at its next accepted frame.
   * - either
     - The disparity pass-through has no reset and keeps its two-cycle delay.

A port never accepts a transfer while the logic behind it is in reset. A
transfer that starts in the first cycle after the release is taken
(``axil_arready`` can be low in that cycle, and the address is then taken one
cycle later).

Rejected-record count
---------------------

From revision eco2 on, ``REJECTED_COUNT`` holds the number of records that
the last completed fit excluded (invalid, or with a confidence below
``CONF_THRESHOLD``), counted once a frame and saturating at 1,023. A frame
has 384 records, so the count never exceeds 384.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - ``REJECTED_COUNT``
   * - Fit completes, valid or with a failing solve
     - Takes that frame's count in the same ``clk`` cycle in which the fit result is passed to the result port, which is also the cycle in which ``FIT_BUSY`` falls.
   * - Frame with ``FIT_SKIPPED``, or abandoned by a framing error
     - Unchanged.
   * - ``rst_n`` alone
     - 0 from two ``clk`` cycles after ``rst_n`` falls until the first fit completes after the release. A read in the first cycle after the release returns 0.
   * - ``cfg_rst_n`` alone
     - Unchanged. A read after the release returns the count of the last completed fit.

A read returns the count as it stood just before the ``cfg_clk`` edge at
which the address is taken.

Failed-fit flag
---------------

From revision eco3 on, ``FIT_FAILED`` (``STATUS`` bit 6) is set by every fit
that completes with result bit 124 at 0, whatever the result's status field
holds. It is set at the ``cfg_clk`` edge that comes two or three ``clk``
cycles after the cycle in which the result is passed to the result port.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - ``FIT_FAILED``
   * - Fit completes with a valid result
     - Unchanged.
   * - Fit completes with status 1, 2 or 3 (pivot below its fraction, too few records, too few grid rows or patch columns)
     - Set.
   * - Frame with ``FIT_SKIPPED``, or abandoned by a framing error
     - Unchanged, since no fit completes for it.
   * - Write of 1 to ``STATUS`` bit 6
     - Cleared, unless an event is sampled at the same ``cfg_clk`` edge.
   * - ``rst_n`` alone
     - Unchanged. A fit that completes in the two ``clk`` cycles before the core's registers clear sets no bit. A read in the first cycle after the release returns the bit as it was.
   * - ``cfg_rst_n`` alone
     - Cleared and held at 0 until the release. An event sampled during the reset is lost. A read in the first cycle after the release returns 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Row write and array read of one band bank in one cycle (base)
     - The write goes first. The read is issued in a later cycle, and the array stalls for a cycle if a pixel window is not full at its patch-row boundary.
   * - Row write and array read of one band bank in one cycle (from eco1 on)
     - The read goes first and the write waits, while the right input buffer holds two words or fewer and for at most four cycles of the same word. Otherwise the write goes first and the read is retried as in the base. For the same inputs at the same cycles, records and results are those of the base. The cycle in which a frame completes can move, so an outcome that depends on it (``RESULT_OVERRUN``, ``FIT_SKIPPED``, a framing error close to a frame's end) can differ. ``isp_right_tready`` never falls at the full input rate because of a waiting write.
   * - Read of ``REJECTED_COUNT`` at the ``cfg_clk`` edge at which the fit completes (from eco2 on)
     - The read returns the previous fit's count, and the next read the new one.
   * - Record write and read-back of one record store
     - Writes and reads use separate ports. A read of the address being written returns the old or the new record, so use ``READBACK_HOLD`` to read a complete frame.
   * - Fit read and read-back read in one cycle
     - Read-back goes first and the fit waits one cycle, whichever stores the two reads address.
   * - Record read and a write that changes ``READBACK_HOLD`` in one cycle
     - The read can return the record of the store before or after the change.
   * - Register write in mid-frame
     - Takes effect at the next accepted frame. A write taken at or before the ``clk`` edge at which the later of the two start-of-frame beats is taken applies to that frame, and a later one to the next frame.
   * - Register write and read of one register in one cycle
     - The read returns the old value.
   * - W1C write and a status event in one cycle
     - The bit stays set. This holds for ``FIT_FAILED`` from eco3 on.
   * - ``FIT_FAILED`` event while ``rst_n`` or ``cfg_rst_n`` is asserted (from eco3 on)
     - The event is lost, as stated in `Failed-fit flag`_.
   * - New fit result while a result is offered
     - The offered result stays. The newest result waits behind it and replaces an older waiting one.
   * - Frame completes while the fit is running
     - The new frame gets no fit and ``FIT_SKIPPED`` is set.
