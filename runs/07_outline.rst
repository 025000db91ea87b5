Outline at 46% utilization
==========================

The outline is fixed at RTL freeze from 46% utilization. The last layout of
run 06 (commit 0b7647f, core 6,188 sites by 524 rows) had these areas after
detailed routing, fill cells excluded::

    cell_area_um2 1247511        (standard cells, taps, tie cells)
    macro area    1890806 um2    (13 SRAMs)
    utilization_pct 53.3

At 46% the core must be (1,247,511 + 1,890,806) / 0.46 = 6,822,428 um2,
which at 3:2 is 3,199.0 x 2,132.7 um. On the site (0.48 um) and row
(3.78 um) grid that is 6,665 sites by 564 rows, 3,199.20 x 2,131.92 um. The
die, with its margins of 21 sites and 3 rows, is 3,219.36 x 2,154.60 um
(6,936,433 um2).

The floorplan script places everything from the core's size, so only
``CORE_SITES`` and ``CORE_ROWS`` changed. The columns stay against the north
edge, so the south band grows from 751 to 902 um, and the east region from
811 to 1,040 um. The pins move with the south band.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (routed, extracted)
     - Old core
     - New core
     - New core, port buffers
   * - Utilization
     - 53.3%
     - 46.1%
     - 46.2%
   * - Setup, slow (ns)
     - +0.767
     - +0.714
     - +0.696
   * - Hold, slow / fast (ns)
     - +0.197 / +0.035
     - +0.222 / +0.054
     - +0.236 / +0.074
   * - ``clk`` spread, slow (ns)
     - 0.223
     - 0.268
     - 0.244
   * - ``clk`` / ``cfg_clk`` mean, slow (ns)
     - 1.884 / 1.891
     - 1.872 / 1.988
     - 1.960 / 2.071
   * - SRAM clock advance, slow (ns)
     - 0.713 to 0.921
     - 0.813 to 0.909
     - 0.892 to 0.964
   * - Densest region after placement
     - 41.2%
     - 41.1%
     - 41.1%
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

The last column is the layout of commit 1c5d39f, which also buffers every
signal port (186 input and 277 output buffers) after the sign-off electrical
check of the second full run had found 185 ports that met logic directly.
The die area of this outline, 6,936,433 um2, stands as the goal
``die_area_um2`` (at most 6,936,434 um2) in the specification's limits,
``signoff/stereo_calibrator.limits.toml``.
