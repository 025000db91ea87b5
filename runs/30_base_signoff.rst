Run 30: whole sign-off of release 1.4's base
============================================

The sign-off command ran every check on release 1.4's base (the layout of
run 28, unchanged since) at both grades, one run after the other, with the
record of run 29 (commit eeccaa9)::

    signoff run signoff/stereo_calibrator.toml -j 8 --out build/signoff/...
    signoff run signoff/stereo_calibrator_133.toml -j 8 --out build/signoff/...

The first attempt failed its lock check, because two locked bench patches
of the revisions (``eco/eco1/bench.patch``, ``eco/eco2/bench.patch``) had
been written again against the new sources. They were put back as locked
(commit c469a99), and the runs were started again::

    FAIL  lock         2 of 3 items passed, 1 s
            fail files: 2 of 66 locked files are missing or changed: eco/eco1/bench.patch, eco/eco2/bench.patch

At 120 MHz::

    PASS  drc          3 of 3 items passed, 3594 s
    SIGNOFF PASS stereo_calibrator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 1 h 0 min, most of it in the extra rule deck of the DRC.
DRC found 0 violations, LVS passed, and the static IR drop was 0.093%
(1.12 mV) on the worse rail, against 0.098% in release 1.3 at the lower
power. Mutants were caught 29 of 30 and 15 of 20 control mutants (14 in
release 1.3). The survivors are the ``sad_row`` sum bit and the control
mutants ``row_before``, ``left_first``, ``unfit_seen``, ``shift < 24`` and
``pin_left``, which the unit bench of band read catches
(``tests/units/read/run.sh``).

At 133 MHz::

    PASS  drc          3 of 3 items passed, 3418 s
    SIGNOFF PASS stereo_calibrator_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 57 min. DRC found 0 violations, LVS passed, and the static IR
drop was 0.104% (1.25 mV), against 0.109% in release 1.3. Setup was
+0.132 ns, hold +0.088 ns and the workload power 55.31 mW, as in run 29.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Base
     - Release 1.3, 120 MHz
     - Release 1.4, 120 MHz
     - Release 1.3, 133 MHz
     - Release 1.4, 133 MHz
   * - Verdict
     - PASS (run 26)
     - PASS
     - PASS (run 26)
     - PASS
   * - DRC violations, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - Static IR drop, worse rail
     - 0.098%
     - 0.093%
     - 0.109%
     - 0.104%
   * - Mutants, all and control
     - 29 of 30, 14 of 20
     - 29 of 30, 15 of 20
     - 29 of 30, 14 of 20
     - 29 of 30, 15 of 20

Slack of the base in every mode and corner, release 1.3 (run 26) against
release 1.4 (this run), slow / typical / fast, in ns. Shift mode is the
same at both grades. Power by group is in run 28.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Base
     - 1.3 at 120 MHz
     - 1.4 at 120 MHz
     - 1.3 at 133 MHz
     - 1.4 at 133 MHz
   * - Setup, func
     - +1.076 / +2.129 / +2.727
     - +0.965 / +2.185 / +2.763
     - +0.331 / +1.729 / +2.327
     - +0.132 / +1.785 / +2.363
   * - Hold, func
     - +0.232 / +0.122 / +0.027
     - +0.255 / +0.151 / +0.088
     - +0.232 / +0.122 / +0.027
     - +0.255 / +0.151 / +0.088
   * - Setup, shift
     - +12.831 / +15.352 / +16.821
     - +12.199 / +15.313 / +17.014
     - +12.831 / +15.352 / +16.821
     - +12.199 / +15.313 / +17.014
   * - Hold, shift
     - +0.251 / +0.122 / +0.027
     - +0.255 / +0.151 / +0.088
     - +0.251 / +0.122 / +0.027
     - +0.255 / +0.151 / +0.088

eco1 at 133 MHz was run the same way after the base (57 min)::

    SIGNOFF PASS stereo_calibrator_eco1_133: 31 passed; not applicable: rebuilt, levels, faults

DRC found 0 violations, LVS passed, the IR drop was 0.104%, setup +0.079 ns,
38 cells added and 4 moved, and the mutants were caught 29 of 30 and 16 of
20 control mutants.

Not run: the whole sign-off of eco1 at 120 MHz and of eco2 (their record
checks passed in run 29), and anything on eco3, which is not built on
release 1.4.
