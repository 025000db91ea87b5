Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below shows a failing case of the plan as it stood. The fix
is in the specification, and the last column names the test, assertion or
run that covers it. Bench runs are named as in ``tb/README.rst`` (the
``+test=`` plusarg).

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
     - ``make test-columns`` (the bench at 10 columns against the same expected records), assertion on cost addresses below 216 per half
   * - R2
     - The next patch's running minimum starts while the previous patch's second pass still reads, so one set of best registers is overwritten.
     - serious
     - The best is handed to a separate second-pass engine when the patch's last cost is written.
     - every bench run that checks records (back-to-back patches with different minima), assertion on the 640-cycle bound
   * - R3
     - Read-back switches store when a frame completes, so a slow read-out returns records of two frames with nothing to show it.
     - serious
     - ``READBACK_HOLD``, ``READBACK_FRAME`` and ``HOLD_OVERWRITTEN``.
     - bench ``readback_hold``
   * - R4
     - A window left of column 0 or right of column 1279, or rows outside the image, reads another row's words and gives a valid-looking record.
     - serious
     - Geometry is checked per patch with the frame's settings. Such patches read nothing and give reason 1.
     - bench ``edges``
   * - R5
     - One unit-weight solve and three Tukey solves give three reweighted iterations, not four, and the cut-off had no scale.
     - serious
     - Five solves, a programmable cut-off in 1/32 pixel.
     - model and bench ``single_row`` (outliers), solve count in the result
   * - R6
     - A word FIFO between banks and PEs takes 7 to 17 cycles, against the bound of four.
     - serious
     - Two pixel windows per shift row, each word written four edges after its address.
     - RTL assertion on the four-cycle bound, bench ``workload``
   * - R7
     - The center channel held 56% to 78% of its area in cells where the read data and the broadcast meet.
     - serious
     - Only rotation, windows and the array stay in the center. Other units move to the south band, regions are held to 50%.
     - placement with the floorplan script's region-density report, congestion at global route
   * - R8
     - SRAM input hold of 0.75 to 1.05 ns at the slow corner fails by about 0.6 ns on about 860 pins when the macros share their registers' clock.
     - serious
     - Masks tied high, each macro's clock 0.6 to 1.0 ns ahead of its registers, hold repaired at slow and fast.
     - routed timing at both corners (first full pass)
   * - R9
     - Fourteen accumulators with parallel products need about 19 multipliers and put the block near 43,000 cells.
     - serious
     - A few pipelined multipliers and several passes per solve.
     - cell count by unit at the first synthesis
   * - R10
     - A core reset in mid-stream drops pass-through beats, although the stream has a fixed latency and no back-pressure.
     - serious
     - The pass-through stages have no reset.
     - bench pass-through checker in every run, ``reset_core``
   * - R11
     - A short frame, a start of frame in mid-line or a reset released in mid-frame either deadlocks the band guard or mixes rows of two frames.
     - serious
     - The input discards to the next start of frame, the grid row is abandoned and the fit skipped, with a status flag.
     - bench ``framing``, ``reset_core``
   * - R12
     - Records from one grid row make the system rank 2, and truncated sums give a wrong fit that is reported valid.
     - serious
     - Pivot fraction, least record count and coverage of two grid rows and three patch columns, exact accumulators.
     - bench ``single_row`` (status 3)
   * - R13
     - A minimum on the edge of the search is taken as valid, and a flat patch gives a zero denominator.
     - serious
     - Reason 2 at the edges, reason 4 for a second best of 0, ties to the smallest v then h, which also keeps the denominator at 1 or more. A flat patch gives reason 2.
     - bench ``flat_and_range``
   * - R14
     - A read in flight across a reset hangs the master or returns stale records with OKAY.
     - serious
     - ``RECORDS_VALID``, SLVERR until a frame completes, each side of the handshake reset in its own domain.
     - bench ``reset_core``, ``reset_cfg``
   * - R15
     - The ``cfg_clk`` tree is about 0.35 ns shorter than the ``clk`` tree at the fast corner and fails hold between the domains.
     - minor
     - Trees built to the same insertion delay, inter-clock uncertainty in the constraints and the integration notes.
     - routed timing, hold between ``cfg_clk`` and ``clk`` (first full pass)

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
   * - S1
     - New settings written during frame f load at the start of frame f + 1 while the fit of f, or its last grid row, still runs, so one frame uses two sets.
     - serious
     - Three copies: the frame control at frame acceptance, the matcher at the frame's first grid row, the fit at its start.
     - bench ``frames``
   * - S2
     - The streams have separate handshakes, so a reset released between their starts of frame pairs right frame N with left frame N + 1.
     - serious
     - A frame starts only when both starts of frame are present. The first is held for up to 4,096 cycles, then both frames are discarded. Every framing error applies to both streams.
     - bench ``framing``
   * - S3
     - After a skipped frame the next frame writes the store of the last completed frame while it is read back.
     - serious
     - The write store changes only when a frame completes.
     - bench ``skipped_store``
   * - S4
     - An asynchronous reset of one domain clears registers between the other domain's clock edges, so a frame can take a mixture of old and default settings.
     - serious
     - Registers that the other domain samples are cleared synchronously, two cycles after the reset port falls.
     - bench ``reset_cfg`` and ``reset_core``, structure of ``reset_synchronizer``
   * - S5
     - The plan gave no rule for a result that completes while the previous one is still offered.
     - serious
     - The offered result is held, the newest waits behind it and replaces an older waiting one, ``RESULT_OVERRUN`` is set, the fit never waits.
     - bench ``backpressure``
