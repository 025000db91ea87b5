Base layout signed off
======================

Run 09 is ``make signoff`` from a clean clone of commit 2e91e99, on 8
threads. It rebuilt the base from synthesis to GDS and the views, ran the
project's own checks and then every check of the sign-off command with
``--record``. It ended in ``SIGNOFF PASS stereo_calibrator`` after 50
minutes, 47 of them in the DRC deck. The layout is the one of run 08: the
RTL, the constraints and the layout scripts did not change in between, so
synthesis, placement and routing gave the same database.

::

    PASS  mutants      2 of 2 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 2841 s
    figures: bench_grid_row_cycles=12599 synth_cells=60267 die_area_um2=6.9364e+06 ...
        power_mw=70.444 period_ns=8.333 setup_slack_ns=0.63701 hold_slack_ns=0.079434
    SIGNOFF PASS stereo_calibrator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    Signoff: scan-shift passed
    Signoff: four-state passed
    Signoff: check-floorplan passed
    Signoff: check-clocks passed

Control mutants
---------------

Run 08 caught 13 of 20 control mutants, one under the bar. Three attempts
were made on the survivors that change an output:

- Mutant 98 (``fit_unit``, ``frame_running`` stuck at 1): ``patience = 3``
  in the configuration did not let its proof end. The proof runs under a
  fixed CPU limit of 20 s that ``patience`` does not scale (it multiplies
  the wall-clock time-outs of whole tool runs). The line was taken out again,
  and the mutant stays a survivor.
- ``band_writer`` ``row_before`` stuck at 0: no legal register setting
  reaches it. The wrapped 11-bit difference falls below 8 only when the grid
  row's y0 is at least 2,041 rows above the left row, and y0 is at most 2,031
  (and left words are only written for y0 from 4 to 948). ``tb/README.rst``
  gives the derivation.
- ``band_scheduler`` ``next_full`` (a window swap one cycle late): the
  result of the ``workload`` run comes one cycle later (cycle 465,094
  against 465,093). The run now checks that the result is offered exactly
  134,279 cycles after the last beat of right row 165, with no record read
  in between. That catches the mutant, and also mutant 19 of the others
  (the fit clock gate's test enable inverted, ten cycles early).

The counts are now 14 of 20 control mutants and 29 of 30 others. The row of
``signoff/pending`` was removed, and the file is empty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 08 (commit 1c5d39f)
     - Run 09 (commit 2e91e99)
   * - Verdict
     - OPEN, control mutants
     - PASS
   * - Control mutants, others
     - 13 of 20, 28 of 30
     - 14 of 20, 29 of 30
   * - Setup, slow
     - +0.637 ns
     - +0.637 ns
   * - Hold, fast and slow
     - +0.079 ns, +0.295 ns
     - +0.079 ns, +0.295 ns
   * - DRC, LVS, IR drop
     - 0, pass, 0.08%
     - 0, pass, 0.084% (VSS), 0.066% (VDD)
   * - Power, workload at typical
     - 70.7 mW
     - 70.4 mW
   * - Coverage, lines and branches
     - 99.5%, 98.5%
     - 99.5%, 98.5%

The matcher unit bench now runs at every width from 6 to 12 columns. Every
width passed, with 35,858 costs checked and no shift of 24 or more written.

Thinnest hold margins
---------------------

The ECO routes will disturb the fast-corner hold, which has the least margin.
These are the ten worst hold endpoints of the routed base at the fast corner
in mode ``func``, from the route step's own extraction (the sign-off
extraction gives +0.079 ns for the first):

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Slack (ns)
     - Class
     - Endpoint
   * - 0.074
     - clk to cfg_clk
     - ``u_control_registers.status_sticky[5]``
   * - 0.080
     - clk to cfg_clk
     - ``u_control_registers.status_sticky[2]``
   * - 0.087
     - clk to cfg_clk
     - ``u_control_registers.status_sticky[3]``
   * - 0.089
     - clk to cfg_clk
     - ``u_control_registers.status_sticky[1]``
   * - 0.092
     - scan
     - ``u_matcher.u_band_read.buffer_word[1][7]/SCD``
   * - 0.094
     - scan
     - ``u_minimum_search.u_second_pass.store_read_address[6]/SCD``
   * - 0.095
     - clk to cfg_clk
     - ``u_control_registers.status_sticky[4]``
   * - 0.096
     - scan
     - ``u_minimum_search.record_data[24]/SCD``
   * - 0.099
     - other (output port)
     - ``result_data[15]``
   * - 0.102
     - scan
     - ``u_matcher.u_sad_array.g_row[2].u_row.g_pe[2].u_pe.holding[10]/SCD``

No SRAM pin is among them: the macros' clock advance leaves their inputs
over 0.1 ns of hold margin. Five are the status events sampled by
``cfg_clk``, four are scan paths between neighbouring flip-flops and one is
an output port.

Congestion at the center channel's south mouth
----------------------------------------------

Global routing of the base leaves five gcell edges one track over their
adjusted capacity at x 1,238 to 1,296 um, y 893 to 936 um, and one more at
the east edge of the bank 4 and 5 pair (2,081, 1,426 um); the detailed
router clears all of them (0 violations). The five sit at the lower left
corner of left buffer 1, whose pins face down there, where the corner cuts
the vertical capacity of the gcells that it overlaps and 171 SAD array cells
fill the channel's corner. The nets through them are the array's window and
read-data nets, the scan enable and the clock. The first ECO's arbiter is
not there: ``bank_arbiter`` lies at x 2,183 to 2,251 um, y 1,361 to
1,489 um, and its changed nets run in the east region. The mouth was
therefore left as it is, and the base layout is frozen as run 09 built it.
