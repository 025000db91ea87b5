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
