Run 21: release 1.2
===================

The record was renewed first (commit cb8c902: sign-off runs of the bench,
size, slack, power, exceptions, constrained, placement and routing checks
with ``--record`` on each level). A clean clone of commit 4bbefa8 then ran
``make signoff SIGNOFF_FLAGS=--release`` with 8 threads and ``../shared``
beside it. It rebuilt the base with its spare cells, eco1 and eco2 as
placement ECOs and eco3 as a metal-only change, wrote the GDS and views of
each, and ran the project's own checks of every level. All of them passed,
among them::

    PASS spares inside regions: 0 of 1278 cells outside their island's region, in 0 islands []
    PASS spare reach: farthest point 337 um at (2169, 914) in east, limit 400 um
    Frozen: spares untouched: 1278 spare cells, 2709 connected spare pins, 0 differences: PASS   (eco1, eco2)
    Frozen: spare connections: 21 spares with 55 pins moved to another net ... (eco3)
    GDS layers: 326313 placed cells, 0 differ in cell or placement                              (eco3)
    GDS layers: masks that change: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

The run took 1 h 57 min. The sign-off command then ran on each level::

    SIGNOFF PASS stereo_calibrator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco2: 31 passed; not applicable: rebuilt, levels, faults
    FAIL  electrical   17 of 19 items passed                                          (eco3)
          fail slew/func/slow_1p08V_125C: 4 pins over; worst spare_records_23_8/A 4.238 ns (at most 2.507)
    FAIL  frozen       8 of 10 items passed                                           (eco3)
          fail layer/Metal5: 25 changes ... fail layer/Via4: 25 changes
    SIGNOFF FAIL stereo_calibrator_eco3 (not signed off): 29 passed; failed: frozen, electrical

eco3 is therefore not signed off. The slew miss came from the choice of a
spare: the result port's event gate took an ``or2_1`` in the ``records``
region, 1.5 mm from the net that feeds it, because the patch placed its
cells by a start net chosen elsewhere. Commit 472cd9e places each new cell
at the start nets it is wired to. On the rebuilt eco3 all 21 spares lie in
the ``east`` and ``records`` islands next to their nets, and
``signoff run --only electrical,slack`` passed (19 of 19, 39 of 39, setup
+0.086 ns, hold +0.035 ns). A whole sign-off of that eco3 was not run. The
held-layer items stay open after the three attempts of run 20.

Release 1.1 (run 16) against release 1.2 (this run), from each level's
``report.json``:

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
   * - IR drop, DRC, LVS
     - 0.132%, 0, pass
     - 0.154%, 0, pass

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Revisions
     - Release 1.1
     - Release 1.2
   * - eco1: cells added, removed, moved, nets rerouted
     - 26, 1, 0, 146
     - 25, 1, 0, 145
   * - eco1: setup func slow, hold func fast (ns)
     - +0.358, +0.047
     - +0.087, +0.035
   * - eco2: cells added, removed, moved, nets rerouted
     - 264, 65, 0, 705
     - 262, 65, 0, 683
   * - eco2: setup func slow, hold func fast (ns)
     - +0.358, +0.047
     - +0.086, +0.035
   * - eco3: cells added, moved, spares used, nets rerouted
     - no eco3
     - 0, 0, 21, 53 (stage report)
   * - eco3: masks changed from eco2
     - 
     - Metal2 to Metal5, Via1 to Via4
   * - eco3: setup func slow, hold func fast (ns)
     - 
     - +0.086, +0.035
   * - Workload power, eco1 / eco2 / eco3 (mW)
     - 56.449 / 56.486 / -
     - 58.561 / 58.599 / 58.603

The setup slack of the base fell by 0.53 ns and that of the revisions to
+0.086 ns, with no miss: the fixed islands changed the placement, and the
ECO repair sizes only new cells. Mutants and coverage are as in release
1.1. The spares add 2.1 mW, mostly the clock pins of their 138 flip-flops.
