Release 1.1
===========

Run 16 is the release run of release 1.1. A clean clone of commit ab4793d,
which holds run 15's record rows in ``runs/signoff.csv``, ran ``make signoff
SIGNOFF_FLAGS=--release`` with 8 threads. It synthesized and laid out the
base, made both ECO revisions, wrote the GDS and views, ran the project's
own checks of every level and then the command on each level in turn. The
whole run took 1 h 04 min on this run's machine, about 17 minutes a level
in the command, and used at most 10.6 GB.

The routed DEFs of the base, eco1 and eco2 came out byte-identical to run
15's. The GDS has the same size and differs in 3,402 bytes, all of them in
the date fields of the library and structure records.

Verdicts
--------

::

    SIGNOFF PASS stereo_calibrator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco2: 31 passed; not applicable: rebuilt, levels, faults
    Signoff: every level passed

Each level's ``record`` check compared its figures with run 15's rows and
passed (17 of 17 items), and each ``goals`` check passed, the power goal of
59.8 mW included. The project's own checks passed on all three levels
before the command ran: scan shift through all eight chains, the four-state
run, the floorplan and scan check, the clock check, and for each revision
the frozen-item check and the equivalence of its routed netlist with its
revised synthesis and RTL.

Figures
-------

Worst setup and hold slack in ns from the sign-off extraction with 5% OCV
and the specification's uncertainties (``setup / hold``), and the other
figures of each level's report:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - eco1
     - eco2
   * - ``func``, slow, 1.08 V, 125 C
     - +0.948 / +0.217
     - +0.358 / +0.217
     - +0.358 / +0.217
   * - ``func``, typical, 1.20 V, 25 C
     - +2.071 / +0.124
     - +2.071 / +0.124
     - +2.071 / +0.125
   * - ``func``, fast, 1.32 V, -40 C
     - +2.683 / +0.047
     - +2.683 / +0.047
     - +2.683 / +0.047
   * - ``shift``, slow
     - +12.333 / +0.239
     - +12.333 / +0.239
     - +11.986 / +0.240
   * - ``shift``, typical
     - +15.258 / +0.124
     - +15.258 / +0.124
     - +15.062 / +0.125
   * - ``shift``, fast
     - +16.896 / +0.047
     - +16.896 / +0.047
     - +16.781 / +0.047
   * - Power at the workload (mW, goal 59.8)
     - 56.434
     - 56.449
     - 56.486
   * - Standard-cell area (um2)
     - 1,190,624
     - 1,191,027
     - 1,193,859
   * - Cells added, removed, moved
     -
     - 26, 1, 0
     - 264, 65, 0
   * - Clock skew, port skew (ns), clock-pin slew (ps)
     - 0.220, 0.075, 62.3
     - 0.220, 0.075, 68.4
     - 0.221, 0.075, 68.4
   * - Static IR drop, DRC, LVS
     - 0.132%, 0, pass
     - 0.132%, 0, pass
     - 0.132%, 0, pass

Run 15 has the before-and-after tables against release 1.0. Not run here:
the four-state simulation of the gated netlists (it runs on the RTL), and
the strict antenna deck of the kit, which the command does not run.
