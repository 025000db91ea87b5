Run 24: release 1.2's layouts timed at 133 MHz
===============================================

Before any change for the 133 MHz grade, the four layouts of release 1.2
(commit 741599d, built again from that commit with 8 threads) were timed
against the new configurations with the sign-off command's slack check
alone, each with its own output folder::

    signoff run signoff/stereo_calibrator_133.toml --only slack -j 3 --out ...

The constraints were those of commit e10eeab (the grade's file and the one
body). The failing endpoints were grouped by class with
``scripts/slack_classes.py`` from each run's ``sta.tsv``. Every level
failed setup at the slow corner in functional mode and nothing else::

    fail setup/func/slow_1p08V_125C: -0.41381 ns (at least 0), u_matcher.u_band_scheduler.current$_DFFE_PN0P_/Q to
         u_matcher.u_sad_array.g_row[4].u_row.g_pe[3].u_pe.sum[14]$_DFFE_PP_/D; 76 of 23999 endpoints miss, by 8.441 ns in all
    fail setup/func/slow_1p08V_125C: -0.74647 ns (at least 0), u_matcher.u_band_scheduler.grid_state[1]$_DFFE_PN0P_/Q to
         u_matcher.u_band_writer.bank_address[19]$_DFF_P_/D; 128 of 24005 endpoints miss, by 20.33 ns in all      (eco1)

Setup at the slow corner by class, worst slack in ns and failing endpoints.
A class with no failing endpoint gives its worst slack.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Base
     - eco1 / eco2
     - eco3
   * - SAD array and left-pixel broadcast
     - -0.414, 69
     - -0.415, 69
     - -0.420, 74
   * - Fit and solver (the two-cycle multiply)
     - -0.172, 5
     - -0.172, 5
     - -0.172, 5
   * - Bank arbiter (eco1's grant path), ending in the writer's bank address
     - +0.205
     - -0.746, 36
     - -0.753, 37
   * - eco1's grant path, ending in the band read and scheduler
     - +0.444
     - -0.455, 5
     - -0.456, 5
   * - Input stage (frame control to read pointer; eco1's grant path to the buffer level)
     - -0.219, 2
     - -0.341, 13
     - -0.348, 13
   * - Minimum search
     - +0.413
     - +0.413
     - +0.412
   * - SRAM read data
     - +0.827
     - +0.827
     - +0.832
   * - SRAM inputs
     - +1.394
     - +1.394
     - +1.388
   * - Ports (worst: the ``rst_n`` bound)
     - +0.774
     - +0.774
     - +0.773
   * - Register file (``cfg_clk``)
     - +3.575
     - +3.574 / +3.387
     - +3.381
   * - Paths that start or end at a spare flip-flop
     - +5.572
     - +5.567
     - +2.243

Worst setup slack of each port group at the slow corner on the base (ns):
``isp_*_tvalid`` +1.399, ``isp_*_tdata`` +1.707, ``result_ready`` +1.709,
``scan_out`` +1.715, ``disparity_in_*`` +1.759, ``isp_*_tready`` +2.513,
``disparity_out_*`` +2.539, result outputs +2.622, ``axil_*`` +3.198,
``cfg_rst_n`` +0.985 and ``rst_n`` +0.774. No port misses.

Hold passed on every level in both modes at every corner. The worst was
+0.035 ns at the fast corner, from ``scan_in[6]``, as at 120 MHz. Shift mode
passed with +12.70 ns of setup or more.

SRAM pins of the base at 7.5 ns, worst slack by macro type (ns). The
advance of each macro's clock over its registers was read by
``make check-clocks`` on the same layout: 0.870 to 0.906 ns at the banks,
0.915 and 1.040 ns at the left buffers, 0.989 and 0.990 ns at the record
stores, and 0.909 ns at the cost store.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - Read-data setup, slow
     - Input setup, slow
     - Input hold, slow
     - Read-data hold, fast
   * - 512x64 banks
     - +0.830
     - +2.080
     - +0.278
     - +1.689
   * - 512x64 left buffers
     - +0.889
     - +1.394
     - +0.332
     - +1.693
   * - 512x16 cost store
     - +1.007
     - +4.298
     - +0.362
     - +1.716
   * - 512x32 record stores
     - +0.827
     - +3.321
     - +0.257
     - +1.683

Causes, read from the worst paths of each class:

- The SAD array paths start at the scheduler's window select (``current``),
  which reaches every PE's window multiplexer across the center channel,
  and end at the PE sums after the adder. The layout was repaired for
  8.333 ns, so the broadcast and the adders were left at the sizes that
  period needed.
- The multiply path is the 32 x 32 product in two cycles, 15.0 ns less the
  overhead, and was repaired for 16.666 ns.
- eco1's grant path runs from the scheduler's grid state through the band
  guard into the write request, through the new arbiter into the grant,
  and on through the start's cells into the bank address. Two of those
  start cells are ``inv_1`` on 214 fF and 82 fF, which take 1.08 ns and
  0.55 ns, because the base had no reason to size them, and the ECO stage
  sizes only new cells.

The fix of each class is planned in ``doc/physical.rst``, section The 133 MHz
grade.
