Verification
============

The top-level testbench (``tb/``) drives the block through its ports only,
and checks every record and result against the reference model
(``model/``). The model is written from the specification and is bit-exact:
it computes the records and results from the same test images as the
testbench. Neither reads the RTL.

Test images
-----------

Images are not stored. The testbench and the model both compute each pixel
from a few parameters, so a case is a short file. All arithmetic is on
unsigned 32-bit values that wrap, and >> is a logical shift.

The texture value at column x and row y (any integers, taken modulo 2^32)
for a seed s is::

    h = (x * 73856093) ^ (y * 19349663) ^ (s * 83492791)
    h = h ^ (h >> 13)
    h = h * 1540483477
    h = h ^ (h >> 15)
    texture(x, y, s) = h & 255

The left image is L(x, y) = texture(x, y, seed). The right image is

    R(x, y) = texture(x + shift_x, y + shift_y(x, y), seed)

with the vertical shift field, in whole rows,

    shift_y(x, y) = floor((a0 + a1 u + a2 w + a3 floor(u w / 1024)) / 4096),
    u = x - 640, w = y - 480,

computed with signed 64-bit integers and floor toward minus infinity. A
right pixel that lies inside an outlier box (columns ``outlier_x0`` to
``outlier_x1`` and rows ``outlier_y0`` to ``outlier_y1``, inclusive) takes
texture(x, y, seed + 1) instead. A texture kind of 1 makes both images flat
at the value ``seed & 255``.

A texture kind of 2 gives a textured box on a flat image. Each pixel has a
source coordinate, which is (x, y) for the left image and
(x + shift_x, y + shift_y(x, y)) for the right image. A pixel whose source
coordinate lies inside the box (columns ``box_x0`` to ``box_x1`` and rows
``box_y0`` to ``box_y1``, inclusive) takes the texture at its source
coordinate, and any other pixel takes ``seed & 255``. The bounds of both boxes
are signed and are compared with signed coordinates. The outlier box is
applied to the right image last, whatever the texture kind.

Case files
----------

Each case is a folder ``tests/cases/NAME/``, which the model writes with
``model/make_cases.py``. The files are read with ``$readmemh``, one
hexadecimal word a line. Each file starts with a ``//`` comment line, which
``$readmemh`` skips.

``params.hex`` holds 32-bit words in this order:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Value
   * - 0
     - seed
   * - 1
     - texture kind: 0 hashed texture, 1 flat, 2 textured box
   * - 2
     - shift_x, signed
   * - 3 to 6
     - a0, a1, a2, a3, signed
   * - 7
     - ``GRID_Y0``
   * - 8
     - ``GRID_Y_STEP``
   * - 9
     - ``PATCH_X0``
   * - 10
     - ``PATCH_X_STEP``
   * - 11
     - ``CONF_THRESHOLD``
   * - 12
     - ``TUKEY_CUTOFF``
   * - 13
     - ``PIVOT_FRACTION``
   * - 14
     - ``MIN_RECORDS``
   * - 15 to 30
     - ``HBASE[0]`` to ``HBASE[15]``, signed
   * - 31
     - outlier box present (0 or 1)
   * - 32 to 35
     - ``outlier_x0``, ``outlier_x1``, ``outlier_y0``, ``outlier_y1``, signed
   * - 36 to 39
     - ``box_x0``, ``box_x1``, ``box_y0``, ``box_y1``, signed (0 when the texture kind is not 2)

The register values are the ones that the testbench writes before the frame;
the model applies the same clamps as the register file.

``records.hex`` holds the 384 expected records (32 bits each, address
order) and ``result.hex`` the expected 128-bit result, as four 32-bit words,
bits 31:0 first. The frame number field (bits 111:96) of ``result.hex`` is 0,
because the number depends on the frames that the testbench has sent before.
The testbench checks that field against its own count of accepted frames.

Runs
----

The bench has at most twelve runs, selected by plusargs, and all of them
together run in under 40 seconds in Verilator. Each run prints its progress,
ends with ``BENCH PASS`` or ``BENCH FAIL``, and has a watchdog. The runs and
the design-review findings that they cover are listed in
:doc:`design_review`.

Second bench
~~~~~~~~~~~~

A second testbench of the same top, ``stereo_calibrator_extra_tb`` in
``tb/stereo_calibrator_extra_tb.sv``, covers frame sequences and stream
timing that the runs above never reach. It generates the test images in the
same way and checks records and results against the same case files. You
build it and start its runs from the project root with::

    tests/extra/run.sh

The script builds the bench with Verilator, runs each test with its own log
in the build folder, and exits with 1 when any run fails. Arguments such as
``+period_ns=7.5`` are passed to every run. These environment variables
change what it does:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Variable
     - Default
     - Use
   * - ``RTL_DIR``
     - ``rtl``
     - Folder of the RTL that the bench is built against
   * - ``BUILD``
     - ``build/extra``
     - Folder of the build and the logs
   * - ``TESTS``
     - all four runs
     - Runs to start, separated by spaces
   * - ``TIMEOUT``
     - 300
     - Seconds after which a run is stopped

Unless a run says otherwise, lines follow each other back to back, the right
stream starts 3 cycles after the left one, ``result_ready`` is high and the
AXI4-Lite master adds no delays. A held beat waits for at most one grid row
whose band rows are all written, and such a grid row must finish within
16,000 cycles, so a beat that waits 16,000 cycles for ``isp_*_tready`` ends
the run with ``BENCH FAIL``. A hold is only timed while the other stream has
sent at least as many lines, because a stream that runs ahead can wait for
band rows that only the other stream completes. A right stream that is paced
at 60 frames a second (one line every 2,083 cycles) may be held for one line
period at most, the back-pressure that such a source must tolerate
(Interface, section ISP streams). A start of frame may be held for the skew
and 16 cycles more.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``outside_last_row``
     - Frame A (all 960 lines) runs on the reset values with ``PATCH_X0`` at 200, which puts every patch beyond column 1279. All its records must read ``0x04000000`` (reason 1), and its result must have status 2 and no solve. The reset values are written back while frame A is sent, and frame B (``basic``) starts right after the last line of frame A. Frame B stops after row 935, the last row that its grid row 15 reads, and its records and result must match the case.
   * - ``below_last_row``
     - The same with ``GRID_Y0`` at 949 in frame A, which puts every grid row below row 948.
   * - ``left_ahead``
     - The same as ``outside_last_row``, but both streams of frame A start together and the right stream is paced at 60 frames a second (640 beats back to back, then idle until the next line period). The left stream runs ahead at the full rate and is held for band residency, for up to about 87,000 cycles at a time. No left word has a patch to write, because no patch lies inside the image, but the left buffer of grid row g + 2 must still not be marked full before grid row g releases it. Otherwise the scheduler waits at grid row 6 and the right stream is held at line 404 for good.
   * - ``busy_at_reset``
     - Frame 0 (``basic_compact``, lines 0 to 165) completes and its fit starts. Once ``STATUS`` shows ``FIT_BUSY``, ``rst_n`` falls 1 ns before the ``cfg_clk`` edge that takes the address of a ``STATUS`` read, and the read must return ``FIT_BUSY`` and ``RECORDS_VALID`` at 1 (Interface, section Resets). A read while ``rst_n`` is still low and reads after the release must return both at 0, a record read after the release gets SLVERR, and the fit gives no result.

The four runs take about 35 seconds together, after a build of about 15
seconds.
