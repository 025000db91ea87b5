First placement
===============

The complete RTL was placed at 8 columns (82,055 cells) and then at 6 (76,230
cells), with scan flip-flops, clock gates, 5% derates and 0.25 ns uncertainty
at the slow corner, on wires estimated from the placement and ideal clocks.

At 8 columns the worst path ran from the scheduler's window select to the PE
sums, 73 endpoints down to -0.901 ns::

    u_matcher.u_band_scheduler.current$_DFFE_PN0P_/Q ->
        u_matcher.u_sad_array.g_row[4].u_row.g_pe[2].u_pe.sum[14]$_DFFE_PP_/D   -0.901

At 6 columns that path met, and the worst were the bank read paths::

    u_matcher.u_bank1.u_macro/A_DOUT[17]       6.846 (clock to output)
    max_cap12796/X (sg13g2_buf_1)               7.587
    rebuffer4366/X (sg13g2_buf_1)               8.184
    u_matcher.u_band_read.bank_word[1][17]/D    8.193   slack -0.510

The read-data register had been drawn about 700 um along its channel towards
the array, behind two buffers. The floorplan now fixes each register that an
SRAM output drives in the first free row outside the halo, under its pin (720
registers, 20 to 28 um from their pins). The read paths then met, and the
records region reached 50.2%, so the placement density target went from 0.50
to 0.47.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - 8 columns
     - 6 columns
     - registers fixed
     - density 0.47
   * - Worst setup slack
     - -0.901 ns
     - -0.510 ns
     - +0.073 ns
     - -0.152 ns
   * - Total negative setup slack
     - -26.76 ns
     - -4.38 ns
     - 0
     - -0.43 ns
   * - Worst hold slack
     - -0.524 ns
     - -0.441 ns
     - -0.535 ns
     - -0.503 ns
   * - Utilization
     - 57.8%
     - 56.1%
     - 56.1%
     - 56.2%
   * - Densest region
     - 46.6%
     - 44.6%
     - 50.2%
     - 45.1%

Hold is not repaired at placement, and the SRAM clocks are not yet advanced.
Global routing, and with it overflow and DRC, were not run.
