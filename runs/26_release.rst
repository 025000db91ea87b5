Run 26: release 1.3, all four levels signed off at both grades
==============================================================

The record had been renewed on commit fef93b4 (run 25). A clean clone of
commit 8c7d8cc, with ``../shared`` beside it and an empty ``HOME``, ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

in 3 h 26 min: the build of the four levels, every own check of each level
(scan shift, four-state on RTL and netlist, floorplan and spare check, clock
check, frozen-item check, eco3's mask comparison, equivalence), then the
sign-off command on eight configurations, one after another. The routed
DEFs of all four levels were the same, byte for byte, as those of run 25.
The last lines::

    SIGNOFF PASS stereo_calibrator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco1_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco2_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco3_133: 31 passed; not applicable: rebuilt, levels, faults
    Signoff: every level passed

Among the own checks::

    Clocks: slow corner, 16 SRAM clock pins, advance 0.898 to 0.958 ns          (base)
    Frozen: spare connections: 31 spares with 76 pins moved to another net, ... (eco3)
    GDS layers: masks that change: Metal2, Metal3, Metal4, Via1, Via2, Via3     (eco3)

Every level had 0 DRC violations and LVS passed. The static IR drop was
0.098% at 120 MHz and 0.109% at 133 MHz on every level (0.154% in release
1.2). Mutants were caught 29 of 30 on every level, and 14 of 20 control
mutants on the base and 16 of 20 on the revisions, as in release 1.2.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures at 120 MHz are its release run's (run 23). At 133 MHz
they are run 24's slack runs and a power run of the same layouts
(``signoff run --only bench,power,placement``). Release 1.3's are this
run's ``report.json``. The SRAM clock advance at slow was 0.870 to 1.040 ns
on release 1.2's base and is 0.898 to 0.958 ns on release 1.3's base, and
0.898 to 0.956 ns on its revisions.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Base
     - 1.2 at 120 MHz
     - 1.3 at 120 MHz
     - 1.2 at 133 MHz
     - 1.3 at 133 MHz
   * - Setup, func, slow / typ / fast (ns)
     - +0.419 / +2.189 / +2.753
     - +1.076 / +2.129 / +2.727
     - -0.414 / +1.789 / +2.353
     - +0.331 / +1.729 / +2.327
   * - Hold, func, slow / typ / fast (ns)
     - +0.257 / +0.124 / +0.035
     - +0.232 / +0.122 / +0.027
     - +0.257 / +0.124 / +0.035
     - +0.232 / +0.122 / +0.027
   * - Setup, shift, slow / typ / fast (ns)
     - +13.052 / +15.698 / +17.158
     - +12.831 / +15.352 / +16.821
     - +13.052 / +15.698 / +17.158
     - +12.831 / +15.352 / +16.821
   * - Hold, shift, slow / typ / fast (ns)
     - +0.263 / +0.124 / +0.035
     - +0.251 / +0.122 / +0.027
     - +0.263 / +0.124 / +0.035
     - +0.251 / +0.122 / +0.027
   * - Workload power (mW)
     - 58.544
     - 58.793
     - 65.052
     - 65.329
   * - Placed instances, utilization
     - 63,897, 45.4%
     - 64,602, 45.5%
     - as at 120 MHz
     - as at 120 MHz

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - eco1
     - 1.2 at 120 MHz
     - 1.3 at 120 MHz
     - 1.2 at 133 MHz
     - 1.3 at 133 MHz
   * - Setup, func, slow / typ / fast (ns)
     - +0.087 / +2.189 / +2.753
     - +1.076 / +2.129 / +2.726
     - -0.746 / +1.789 / +2.353
     - +0.331 / +1.729 / +2.326
   * - Hold, func, slow / typ / fast (ns)
     - +0.257 / +0.124 / +0.035
     - +0.234 / +0.122 / +0.027
     - +0.257 / +0.124 / +0.035
     - +0.234 / +0.122 / +0.027
   * - Setup, shift, slow / typ / fast (ns)
     - +13.051 / +15.698 / +17.158
     - +12.839 / +15.360 / +16.828
     - +13.051 / +15.698 / +17.158
     - +12.839 / +15.360 / +16.828
   * - Hold, shift, slow / typ / fast (ns)
     - +0.263 / +0.124 / +0.035
     - +0.252 / +0.122 / +0.027
     - +0.263 / +0.124 / +0.035
     - +0.252 / +0.122 / +0.027
   * - Workload power (mW)
     - 58.561
     - 58.798
     - 65.071
     - 65.334
   * - Placed instances, utilization
     - 63,921, 45.4%
     - 64,624, 45.5%
     - as at 120 MHz
     - as at 120 MHz
   * - Cells added, moved; nets rerouted
     - 25, 0; 145
     - 22, 0; 134
     - as at 120 MHz
     - as at 120 MHz

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - eco2
     - 1.2 at 120 MHz
     - 1.3 at 120 MHz
     - 1.2 at 133 MHz
     - 1.3 at 133 MHz
   * - Setup, func, slow / typ / fast (ns)
     - +0.086 / +2.189 / +2.753
     - +0.917 / +2.129 / +2.726
     - -0.747 / +1.789 / +2.353
     - +0.084 / +1.729 / +2.326
   * - Hold, func, slow / typ / fast (ns)
     - +0.257 / +0.124 / +0.035
     - +0.234 / +0.122 / +0.028
     - +0.257 / +0.124 / +0.035
     - +0.234 / +0.122 / +0.028
   * - Setup, shift, slow / typ / fast (ns)
     - +12.746 / +15.522 / +17.056
     - +12.516 / +15.354 / +16.823
     - +12.746 / +15.522 / +17.056
     - +12.516 / +15.354 / +16.823
   * - Hold, shift, slow / typ / fast (ns)
     - +0.264 / +0.124 / +0.035
     - +0.252 / +0.122 / +0.028
     - +0.264 / +0.124 / +0.035
     - +0.252 / +0.122 / +0.028
   * - Workload power (mW)
     - 58.599
     - 58.844
     - 65.113
     - 65.385
   * - Placed instances, utilization
     - 64,118, 45.5%
     - 64,821, 45.6%
     - as at 120 MHz
     - as at 120 MHz
   * - Cells added, moved; nets rerouted
     - 262, 0; 683
     - 286, 0; 783
     - as at 120 MHz
     - as at 120 MHz

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - eco3
     - 1.2 at 120 MHz
     - 1.3 at 120 MHz
     - 1.2 at 133 MHz
     - 1.3 at 133 MHz
   * - Setup, func, slow / typ / fast (ns)
     - +0.080 / +2.188 / +2.752
     - +0.917 / +2.128 / +2.726
     - -0.753 / +1.788 / +2.352
     - +0.084 / +1.728 / +2.326
   * - Hold, func, slow / typ / fast (ns)
     - +0.265 / +0.125 / +0.035
     - +0.234 / +0.123 / +0.028
     - +0.265 / +0.125 / +0.035
     - +0.234 / +0.123 / +0.028
   * - Setup, shift, slow / typ / fast (ns)
     - +12.702 / +15.503 / +17.039
     - +12.176 / +15.271 / +16.823
     - +12.702 / +15.503 / +17.039
     - +12.176 / +15.271 / +16.823
   * - Hold, shift, slow / typ / fast (ns)
     - +0.265 / +0.125 / +0.035
     - +0.252 / +0.123 / +0.028
     - +0.265 / +0.125 / +0.035
     - +0.252 / +0.123 / +0.028
   * - Workload power (mW)
     - 58.610
     - 58.850
     - 65.125
     - 65.391
   * - Placed instances, utilization
     - 64,118, 45.5%
     - 64,821, 45.6%
     - as at 120 MHz
     - as at 120 MHz
   * - Cells added, moved; nets rerouted
     - 0, 0; 158
     - 0, 0; 128
     - as at 120 MHz
     - as at 120 MHz

ECO sizes: eco1 added 25 cells in release 1.2 and adds 22 in release 1.3,
eco2 262 and 286, and no level moves a cell. eco3 used 33 spares (21 and 12
``buf_4``) in release 1.2 and uses 31 (22 and 9 ``buf_4``), with 128 nets
rerouted as the sign-off command counts them (158 before). Both change
Metal2 to Metal4 and Via1 to Via3 only.

At 120 MHz the worst setup slack rose on every level (+0.419 to +1.076 ns
on the base, +0.080 to +0.917 ns on eco3). Setup at the typical and fast
corners fell by 0.03 to 0.06 ns, hold at fast by about 8 ps (+0.035 to
+0.027 ns, a scan input), and power rose by 0.25 mW, all from the heavier
repair of a layout built to 7.5 ns. No target was missed.
