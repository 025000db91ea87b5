Run 15: sign-off record of the gated design
===========================================

The gated base and both revisions of run 14 were run through the whole
sign-off command with ``--record``, each level with its own output folder
(the base by ``make signoff``, eco1 and eco2 side by side afterwards, 6
threads each), and through the project's own checks of each level (scan
shift through all eight chains, four-state run, floorplan and scan check,
clock check, frozen-item check and equivalence of each revision). Every own
check passed, and each level ended::

    SIGNOFF PASS stereo_calibrator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stereo_calibrator_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stereo_calibrator_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The first pass of eco1 and eco2 failed two checks, which led to the last
two ECO fixes of run 14::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst reset_0_buffer_0_12/X 9 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.091041 ns (at least 0), u_matcher.u_band_scheduler.grid_state[0]$_DFFE_PN0P_/Q to u_matcher.u_band_writer.bank_address[19]$_DFF_P_/D

eco1's patch had hung a new inverter on a reset tree leaf that already
drove 8 loads, and the ECO stage had read the grant path at +0.457 ns on its
estimates, 0.55 ns better than sign-off, so it sized nothing. The patch now
takes an equal start net with room for its new loads, and
``ECO_SETUP_MARGIN`` is 0.8 ns, with which the stage sized three new cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (release 1.0 in brackets)
     - Base
     - eco1
     - eco2
   * - Power at the workload (goal 59.8 mW)
     - 56.43 (70.44)
     - 56.45 (70.46)
     - 56.49 (70.50)
   * - Flip-flops, clock-tree cells and gates (mW)
     - 26.53, 13.96
     - 26.54, 13.97
     - 26.57, 13.98
   * - SRAMs, other logic (mW)
     - 11.20, 4.74
     - 11.19, 4.74
     - 11.19, 4.75
   * - Synthesized cells
     - 50,644 (60,267)
     - 50,959 (60,254)
     - 50,867 (60,601)
   * - Enable flip-flops on a hold multiplexer
     - 933 (7,049)
     - 933 (7,049)
     - 953 (7,069)
   * - Clock gates, registers behind inferred gates
     - 809, 6,116 (11, 0)
     - 809, 6,116
     - 809, 6,116
   * - Clock-tree cells, gates included
     - 2,790 (2,044)
     - 2,790
     - 2,790
   * - Standard-cell area (um2)
     - 1,190,624 (1,261,108)
     - 1,191,000 (1,261,583)
     - 1,193,900 (1,264,495)
   * - Setup, func, slow / typ / fast (ns)
     - +0.948 / +2.071 / +2.683
     - +0.358 / +2.071 / +2.683
     - +0.358 / +2.071 / +2.683
   * - Hold, func, slow / typ / fast (ns)
     - +0.217 / +0.124 / +0.047
     - +0.217 / +0.124 / +0.047
     - +0.217 / +0.125 / +0.047
   * - Setup, shift, slow / typ / fast (ns)
     - +12.333 / +15.258 / +16.896
     - +12.333 / +15.258 / +16.896
     - +11.986 / +15.062 / +16.781
   * - Hold, shift, slow / typ / fast (ns)
     - +0.239 / +0.124 / +0.047
     - +0.239 / +0.124 / +0.047
     - +0.240 / +0.125 / +0.047
   * - Cells added, removed, moved (goals 300, 1,232 moved)
     -
     - 26, 1, 0 (139, 102, 0)
     - 264, 65, 0 (219, 12, 0)
   * - Mutants caught, all and control
     - 29 of 30, 14 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - SRAM clock advance at slow (ns), gating checks setup slow / hold fast
     - 0.854 to 0.983, +1.789 / +0.164
     - 0.854 to 0.983, +1.406 / +0.164
     - 0.854 to 0.983, +1.407 / +0.132

Release 1.0's timing is in run 12. The revisions' standard-cell areas are the
command's rounded figures. The static IR drop reads 0.132% (1.588 mV) on the
base, against 0.084% in release 1.0, with the same grid. DRC found 0
violations and LVS passed on every level.

Not run: the release run (``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of the commit that holds this record), which makes the
release. The eco1 and eco2 levels here ran outside ``make signoff``, after
it had signed off the base, because their layouts changed after that run
began.
