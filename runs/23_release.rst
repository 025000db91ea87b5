Run 23: release 1.2, all four levels signed off
===============================================

eco3's record was renewed first, from its whole sign-off run on the layout of
run 22 (commit a58bbc3, ``SIGNOFF PASS``, 30 checks). Two runs from clean
clones followed, each with 8 threads and ``../shared`` beside it:

- Commit a58bbc3, ``make signoff SIGNOFF_FLAGS=--release
  LEVELS=stereo_calibrator_eco3``: every own check of the four levels (24)
  and the sign-off command on eco3 alone, in 37 min. eco3 ended
  ``SIGNOFF PASS`` with 31 checks, the record's 17 figures among them.
- Commit 02c7b75 (the same design, with the placement picture's rule
  mended), ``make signoff SIGNOFF_FLAGS=--release``: the release run of all
  four levels, in 1 h 37 min.

The routed DEFs of all four levels were the same, byte for byte, in both
clones. Those of the base, eco1 and eco2 were also those of a clone of commit
4bbefa8 (run 21) built with the same thread count, and eco3's was that of
run 22. The release run's last lines of each level::

    SIGNOFF PASS stereo_calibrator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco3: 31 passed; not applicable: rebuilt, levels, faults
    Signoff: every level passed

The own checks of every level passed, among them::

    Frozen: spare connections: 33 spares with 79 pins moved to another net, ... (eco3)
    Frozen: spares in place: 1278 spare cells, 2709 connected spare pins, 0 differences: PASS
    GDS layers: 326313 placed cells, 0 differ in cell or placement              (eco3)
    GDS layers: masks that change: Metal2, Metal3, Metal4, Via1, Via2, Via3

Release 1.1 (run 16) against release 1.2 (this run), from each level's
``report.json``. The base, eco1 and eco2 figures are run 21's, to the last
digit (``runs/21_release.rst`` has their revision table), and every level
had 0 DRC violations, LVS passed and an IR drop of 0.154%.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Base
     - Release 1.1
     - Release 1.2
   * - Placed instances as the sign-off command counts them, utilization
     - 61,626, 45.2%
     - 63,897, 45.4%
   * - Spare cells, area
     - none
     - 1,278, 19,106 um2 (1.7% of the cell area)
   * - Setup, func, slow / typ / fast (ns)
     - +0.948 / +2.071 / +2.683
     - +0.419 / +2.189 / +2.753
   * - Setup, shift, slow / typ / fast (ns)
     - +12.333 / +15.258 / +16.896
     - +13.052 / +15.698 / +17.158
   * - Hold, func, slow / typ / fast (ns)
     - +0.217 / +0.124 / +0.047
     - +0.257 / +0.124 / +0.035
   * - Hold, shift, slow / typ / fast (ns)
     - +0.239 / +0.124 / +0.047
     - +0.263 / +0.124 / +0.035
   * - Workload power (goal 59.8 mW)
     - 56.434 mW
     - 58.544 mW

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - eco3
     - Run 21
     - Run 23
   * - Cells added, moved
     - 0, 0
     - 0, 0
   * - Spares used
     - 21
     - 33 (21 and 12 ``buf_4``)
   * - Nets rerouted
     - 53 (stage report)
     - 158 as the sign-off command counts them (the stage: 74 changed, 87 moved aside)
   * - Masks changed from eco2
     - Metal2 to Metal5, Via1 to Via4
     - Metal2 to Metal4, Via1 to Via3
   * - Setup, func, slow / typ / fast (ns)
     - +0.086 at slow
     - +0.080 / +2.188 / +2.752
   * - Hold, func, slow / typ / fast (ns)
     - +0.259 slow, +0.035 fast
     - +0.265 / +0.125 / +0.035
   * - Workload power (mW)
     - 58.603
     - 58.610
   * - Sign-off
     - FAIL (electrical, frozen)
     - PASS

Release 1.1 had no eco3. eco3's worst setup slack at slow is 6 ps below
run 21's. Its paths were not compared with run 21's.
