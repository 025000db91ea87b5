Run 32: release 1.5, all four levels signed off at both grades
===============================================================

Run 31 laid out release 1.5 and renewed the record, but the whole sign-off
command had not run on eco2 and eco3 at 120 MHz. This run closes that with
a release run. A clean clone of commit 0d347f6, with an empty ``HOME``, ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=2 SIGNOFF_THREADS=4 THREADS=8

in 3 h 19 min (198 min 35 s). The build of the four levels and every own
check took 25 min. The eight sign-off runs followed in four pairs, each
pair about 55 min (the eco2 pair 33 min), and the machine's memory in use
stayed at or below 32.3 of its 47 GB, sampled once a minute. The routed DEFs of
all four levels were the same, byte for byte, as run 31's.

Own checks, all passed: ``bench-extra`` (four runs, ``BENCH PASS``),
``scan-shift``, ``four-state``, ``four-state-netlist``, ``check-floorplan``
and ``check-clocks`` on the base, and ``eco-checks-eco1`` to ``-eco3``
(scan shift, frozen items, clocks, four-state on RTL and netlist, eco3's
masks, equivalence)::

    Clocks: slow corner, 16 SRAM clock pins, advance 0.796 to 0.885 ns
    Clocks: slow clk 1.828 ns, cfg_clk 1.908 ns, gap +0.080 ns pass       (base, eco1)
    Clocks: slow clk 1.830 ns, cfg_clk 1.910 ns, gap +0.080 ns pass       (eco2, eco3)
    Frozen: spare connections: 24 spares with 62 pins moved to another net, ... (eco3)
    GDS layers: masks that change: Metal2, Metal3, Metal4, Via1, Via2, Via3     (eco3)
    ECO eco3: equivalent to the revised netlist after round 1

The last lines of the sign-off command::

    SIGNOFF PASS stereo_calibrator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco1_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco2_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco3_133: 31 passed; not applicable: rebuilt, levels, faults
    Signoff: every level passed

Every level had 0 DRC violations and LVS passed. Mutants were caught 29 of
30 on every level, and 15 of 20 control mutants on the base and 16 of 20 on
the revisions. The record check passed 17 of 17 items on each
configuration, so every figure below equals run 31's record.

Figures
-------

From each configuration's ``report.json``. Setup and hold are of the
``func`` mode. eco2 and eco3 at 120 MHz are new in this run (run 31 ran
only the record checks on them).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Base
     - eco1
     - eco2
     - eco3
   * - Setup at 120 MHz, slow / typ / fast (ns)
     - +1.242 / +2.368 / +2.876
     - +0.924 / +2.368 / +2.876
     - +0.922 / +2.367 / +2.875
     - +0.922 / +2.367 / +2.875
   * - Setup at 133 MHz, slow / typ / fast (ns)
     - +0.409 / +1.968 / +2.476
     - +0.091 / +1.968 / +2.476
     - +0.089 / +1.967 / +2.475
     - +0.089 / +1.967 / +2.475
   * - Hold, slow / typ / fast (ns), both grades
     - +0.258 / +0.150 / +0.057
     - +0.258 / +0.150 / +0.057
     - +0.174 / +0.086 / +0.029
     - +0.174 / +0.086 / +0.029
   * - Shift mode, setup at slow, worst hold (ns)
     - +13.478, +0.057
     - +13.478, +0.057
     - +12.411, +0.029
     - +12.419, +0.029
   * - Workload power, 120 / 133 MHz (mW)
     - 49.29 / 54.77
     - 49.31 / 54.79
     - 49.36 / 54.85
     - 49.37 / 54.85
   * - Static IR drop, worse rail, 120 / 133 MHz
     - 0.093% / 0.104%
     - 0.094% / 0.104%
     - 0.094% / 0.104%
     - 0.094% / 0.104%
   * - Cells added, removed, moved
     - -
     - 67, 0, 15
     - 288, 33, 0
     - 0, 0, 0 (24 spares)
   * - Placed instances, cell area (um2)
     - 63,045, 1,210,985
     - 63,114, 1,212,164
     - 63,369, 1,215,831
     - 63,369, 1,215,831
   * - Synthesized cells, grid row (cycles)
     - 50,811, 12,599
     - 50,772, 12,599
     - 50,621, 12,599
     - 50,681, 12,599

The IR drop of eco1 to eco3 at 120 MHz reads 0.0935% in the reports, and
the base's 0.09325%.

What this run does not change: the known limits of run 31 stand. eco1's
setup at 133 MHz (+0.091 ns) stays below release 1.3's +0.331 ns, and hold
at fast on eco2 and eco3 (+0.029 ns) lies just above release 1.3's
+0.027 ns. The route step's own reports still use the router's nominal
extraction.
