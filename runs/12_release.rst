Release 1.0
===========

Run 12 is the release run. A clean clone of commit 0616317 built the base,
eco1 and eco2 to GDS and the views with ``make signoff``. Its first sign-off
call stopped at once, because a release run compares its figures with
``runs/signoff.csv`` and may not write it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The revisions' rows were then written by partial runs with ``--record`` on
the same layouts in the working tree (equal DEFs, checked by checksum), and
committed as 1f5ef73, which changes only ``runs/signoff.csv``. The clone was
brought to 1f5ef73 and ``make signoff SIGNOFF_FLAGS=--release`` ran again on
its build, which no input had changed, so nothing was rebuilt. It ran the
project's own checks of every level and then the command on each level in
turn, with 8 threads.

Verdicts
--------

::

    SIGNOFF PASS stereo_calibrator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stereo_calibrator_eco2: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks passed on all three levels before the command ran:
scan shift through all eight chains of each routed netlist (chains traced
from the netlist for the revisions), the four-state run, the floorplan and
scan check, the clock check, the frozen-item check of each revision with
its self-test, and the equivalence of each revision's routed netlist with
its revised synthesis and RTL.

Each level took about 20 minutes with 8 threads on this run's machine, the
rule decks 16 of them. The time depends on the machine: with 5 threads and
two levels side by side (run 11) the decks took 49 to 58 minutes, and a
later ``make signoff`` of the same commit with 8 threads took 2 h 43 min for
the three levels, most of it in the rule decks.

Timing by mode and corner
-------------------------

Worst setup and hold slack in ns, from the sign-off extraction with 5% OCV
and the specification's uncertainties (``setup / hold``):

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 23 23

   * - Mode
     - Corner
     - Base
     - eco1
     - eco2
   * - ``func``
     - slow, 1.08 V, 125 C
     - +0.637 / +0.295
     - +0.151 / +0.295
     - +0.150 / +0.295
   * - ``func``
     - typical, 1.20 V, 25 C
     - +1.905 / +0.167
     - +1.905 / +0.167
     - +1.905 / +0.167
   * - ``func``
     - fast, 1.32 V, -40 C
     - +2.583 / +0.079
     - +2.583 / +0.079
     - +2.582 / +0.079
   * - ``shift``
     - slow, 1.08 V, 125 C
     - +12.526 / +0.295
     - +12.524 / +0.295
     - +12.253 / +0.295
   * - ``shift``
     - typical, 1.20 V, 25 C
     - +15.382 / +0.167
     - +15.381 / +0.167
     - +15.256 / +0.167
   * - ``shift``
     - fast, 1.32 V, -40 C
     - +16.988 / +0.079
     - +16.987 / +0.079
     - +16.933 / +0.079

The worst setup path of the base runs from the band scheduler's ``current``
register to the sum register of a PE (+0.637 ns). In both revisions it is
the grant path of eco1, from ``u_band_scheduler.grid_state[1]`` through the
new bank arbitration to ``u_band_writer.bank_address[55]``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - eco1
     - eco2
   * - Setup slack (ns)
     - +0.637
     - +0.151
     - +0.150
   * - Hold slack (ns)
     - +0.079
     - +0.079
     - +0.079
   * - Cells added, removed
     - not an ECO
     - 139, 102
     - 219, 12
   * - Synthesized cells
     - 60,267
     - 60,254
     - 60,601
   * - Cell area (um2)
     - 1,261,108
     - 1,261,583
     - 1,264,495
   * - Wire length (um)
     - 5,626,478
     - 5,640,349
     - 5,673,183
   * - Power at the workload, typical (mW)
     - 70.4
     - 70.5
     - 70.5
   * - Static IR drop, worse rail
     - 0.084%
     - 0.084%
     - 0.084%
   * - DRC violations (kit deck)
     - 0
     - 0
     - 0
   * - Coverage, lines and branches
     - 99.5%, 98.5%
     - 99.5%, 98.5%
     - 99.5%, 98.5%
   * - Mutants caught, all and control
     - 29 of 30, 14 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Grid row (cycles)
     - 12,599
     - 12,599
     - 12,599

The cell counts are the command's: cells added and removed against the
start of each revision, and moved cells of the start (none). Two control
mutants of eco1's bank arbiter that survived in run 11 (no deferral, and a
defer counter with bit 1 stuck at 0) are caught since commit 0616317 by the
``frames`` run's exact result cycle, so the revisions catch 16 of 20
control mutants where the base catches 14. The mutants reports give seven
survivors in the base (``sad_row``'s inverted sum bit among the 30, and six
control mutants) and five in each revision (the same ``sad_row`` mutant and
four control mutants). All lie in logic that the revisions do not change,
and ``tb/README.rst`` discusses each.

Layout pictures of the released revisions, drawn by ``flow/picture.tcl`` at
4 um a pixel, are ``runs/routed.png`` (base), ``runs/routed_eco1.png`` and
``runs/routed_eco2.png``. The changes of the revisions are too small to
show at that scale.
