First synthesis: PE_COLUMNS
===========================

The first synthesis of the complete RTL decides ``PE_COLUMNS``: the width in
6 to 12 whose cell count comes nearest 32,000. Synthesis ran at 8, 7 and 6
columns with the slow Liberty, the technology LEF, registers kept by name and
the units kept apart for counting (``make synth PE_COLUMNS=N``).

Every width is more than twice the planned size, so the nearest is the
narrowest, 6. At 6 columns a patch takes ceil(24 / 6) x 128 = 512 cycles, and
a grid row 24 x 512 = 12,288 cycles plus stalls, within the 16,000 of its
band's residency.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10

   * - Unit
     - Plan
     - 8
     - 7
     - 6
   * - ``u_matcher.u_sad_array``
     - 13,000
     - 34,476
     - 31,729
     - 28,879
   * - ``u_fit_unit``
     - 8,000
     - 23,248
     - 22,927
     - 23,017
   * - ``u_matcher.u_band_read``
     - 3,500
     - 9,628
     - 9,672
     - 9,561
   * - stream inputs (both)
     - 1,200
     - 3,374
     - 3,359
     - 3,381
   * - ``u_matcher.u_band_scheduler``
     - 1,000
     - 3,006
     - 2,992
     - 3,069
   * - ``u_control_registers``
     - 1,800
     - 1,933
     - 1,892
     - 1,920
   * - ``u_minimum_search``
     - 1,600
     - 1,783
     - 1,772
     - 1,780
   * - ``u_frame_control``
     -
     - 1,230
     - 1,232
     - 1,232
   * - ``u_matcher.u_band_writer``
     - 800
     - 1,010
     - 1,012
     - 1,028
   * - ``u_result_port``
     -
     - 1,014
     - 1,012
     - 1,011
   * - ``u_record_stores``
     -
     - 420
     - 416
     - 417
   * - ``u_matcher.u_cost_writer``
     - 400
     - 325
     - 336
     - 333
   * - ``u_disparity_pipe``
     - 200
     - 198
     - 198
     - 198
   * - matcher, wrappers and top
     - 500
     - 410
     - 408
     - 404
   * - Total
     - 32,000
     - 82,055
     - 78,957
     - 76,230

Each column adds about 2,800 cells, and the array's fixed part (windows,
holding registers and broadcast) is about 12,000. The fit unit, the band read
registers, the scheduler and the stream inputs are each near three times
their estimates and set the size whatever the width.

Figures rest on the slow Liberty of the cells and of the SRAMs. Nothing was
laid out in this step. The layout of 8 columns is recorded in run 03.
