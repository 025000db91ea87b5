ECO revisions with proved reuse and start parasitics
====================================================

Run 11 lays out both revisions again with ``make
build/eco2/flow/route/route.def``: eco1 on the base database of run 09, and
eco2 on the new eco1. It removes both misses of run 10, eco1's 374 added
cells and eco2's difference at ``axil_rdata[0]``.

Why eco2 stayed different
-------------------------

``scripts/eco_patch.py`` ends each copied cone at a start net whose random
values equal those of the revised net. For ``axil_rdata[0]`` that was wrong
in three places. Each of the three start nets differs from its revised net
only when the read address is ``REJECTED_COUNT`` and a few control bits line
up, which one pattern in several thousand meets. eqcheck named the copied
nets next to them (``the golden's _1578_``, ``_1605_`` and ``_1611_``), but
leaving those nets uncut moved the fault one level down, round after round.

The patch search now proves each reuse. Two cones are compared over every
value of their sources where there are at most 20 sources, and otherwise by
the SMT solver z3 on a miter of the two cones. A start net that is not
proved equal is not reused, and the revised logic is copied instead. The
same proof runs on every register input behind a start net that is driven
with new logic, and an input that differs is copied as well::

    ECO eco2: 8 start nets driven anew, 1 changed inputs left
    ECO eco2: 8 inputs behind driven nets compared in full: 8 equal, 0 different, 0 undecided
    ECO eco2: start nets compared in full: 248 equal, 3 different, 0 undecided, taken by their random values
    ECO eco2: 185 logic cells and 20 registers to add, 141 nets taken from the start

For eco1 the proof behind the driven grant net finds the ten ``right_rows``
inputs that eqcheck found in run 10's second round, so eco1 now needs one
round instead of two::

    ECO eco1: 223 inputs behind driven nets compared in full: 213 equal, 10 different, 0 undecided
    ECO eco1: start nets compared in full: 324 equal, 0 different, 0 undecided, taken by their random values

Both revisions are equal to their revised netlists after the first round,
and the refuted nets show that the proof does reject a wrong reuse.

Why eco1 added 374 cells
------------------------

The ECO stage timed the whole database on global-route estimates. On those,
paths of the start that met timing by 0.6 ns once extracted looked short, so
the repair at a 0.4 ns margin buffered them (239 cells). The stage now reads
the start's extracted parasitics for every net that the patch left alone
(224 changed nets of eco1 are estimated), and the setup margin never
exceeds the start's own worst slack. Three layouts of eco1 followed, each
equal to the revised netlist after one round:

- Layout D took the start's hand-off SPEF. Its first try still added 482
  cells. Setup repair put 115 buffers on the start's long nets behind three
  endpoints of the new grant logic, so it now sizes cells and adds no
  buffers. Hold repair at any margin of zero or more pads every endpoint of
  the start that meets hold narrowly (363 buffers, some ahead of the
  pass-through flip-flops), so it now repairs only missed hold, at a margin
  just below zero. Layout D then added 139 cells, and the route step's
  extraction read +0.192 ns of setup.
- The sign-off command, run whole on layout D and on the eco2 built on it,
  failed setup on both by -0.157 ns on the grant path, from the band
  scheduler's ``grid_state[1]`` through the new logic to
  ``bank_address[55]``. The router's timer reads the same -0.16 ns from the
  sign-off SPEF and +0.14 ns from its own extraction, so the extraction
  differs, not the timer. Sign-off extracts in OpenROAD with the LEF's cut
  resistances, where the platform's RC settings give every cut 2 ohms; the
  cut resistances alone moved the router's figure by 0.05 ns only.
  ``flow/extract.tcl`` now extracts a routed DEF in OpenROAD, with the LEF's
  cut resistances, for the ECO stage's start and for the hand-off views.
  The new ECO cells were also locked during repair, which is why sizing had
  done nothing; they are now left free.
- Layout E: setup repair sized one new cell and ended at +0.525 ns on the
  stage's parasitics. The sign-off command's slack check gave +0.147 ns.
  The stage's own route report also took the LEF's cut resistances there,
  which moved the SRAM clock advance of ``make check-clocks`` to 0.973 to
  1.014 ns, over the 1.0 ns of R8, where the base's route report, with the
  platform's cut resistances, reads 0.892 to 0.964 ns. The advance was not
  measured on the base with the LEF's cut resistances.
- Layout F: the stage's route report is back on the platform's cut
  resistances, as the base's is, so the reports of all revisions compare.
  The estimates moved by 2 ps. Setup repair again sized one new cell, the
  route report reads +0.474 ns and 0.891 to 0.961 ns of SRAM clock advance,
  and the sign-off slack check gives +0.151 ns. Layout F is the one
  released.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - eco1 figure
     - Run 10, layout C
     - Layout D
     - Layout F
   * - Patch cells added, start cells removed
     - 135, 102
     - 135, 102
     - 135, 102
   * - Repair cells added
     - 239
     - 4 (fanout)
     - 4 (fanout), one cell sized
   * - Sign-off ``cells_added``
     - 374
     - 139
     - 139
   * - Setup, slow, sign-off extraction
     - +0.549 ns
     - -0.157 ns
     - +0.151 ns
   * - Setup, slow, route step's extraction
     - not recorded
     - +0.192 ns
     - +0.474 ns
   * - Hold, sign-off extraction
     - +0.079 ns
     - +0.079 ns
     - +0.079 ns
   * - ECO rounds to equivalence
     - 2
     - 1
     - 1

eco2 on layout F adds 211 cells of the patch (185 logic cells, 20
flip-flops, three scan enable buffers and tie cells) and 8 fanout buffers,
219 in all, and removes 12. Setup (+0.150 ns) and hold (+0.079 ns) are
eco1's paths. On layout D's eco2 the electrical check also failed
``port_buffers``: the patch took ``axil_araddr[4]`` and ``[5]`` from their
port nets ahead of the input buffers. A port's own net is now never taken,
and the new eco2 passes the check.

Sign-off
--------

The whole command ran on layout D and its eco2, two runs side by side with 5
threads each (58 and 49 minutes, the rule decks most of it). During the
rule decks the two took 45 of the machine's 47 GB, so ``make signoff`` now
runs the levels one after another. Every check that does not depend on the
layout's timing passed on both, DRC included (0 violations), LVS, IR drop
(0.084%), power (70.5 mW), coverage, gate simulation and mutants (28 of 30,
15 of 20 control). The failures::

    eco1  FAIL  slack   setup/func/slow_1p08V_125C: -0.15732 ns ... grid_state[1]$_DFFE_PN0P_/Q
                        to ... bank_address[55]$_DFF_P_/D; 3 of 23069 endpoints miss
          FAIL  goals   pending/cells_added: nothing fails under the pending row
    eco2  FAIL  electrical  port_buffers: 2 ports meet logic with no buffer or pad between:
                        axil_araddr[4], axil_araddr[5]
          FAIL  equiv   pending/*: nothing fails under the pending row stereo_calibrator_eco2:equiv
    both  ERROR record  runs/signoff.csv has no row

On layout F and its eco2, partial runs passed slack, electrical, frozen and
equivalence, and gave the size figures (eco1 139 cells added, eco2 219, none
moved)::

    eco1  PASS  frozen, equiv, electrical, slack
          figures: setup_slack_ns=0.15108 hold_slack_ns=0.079418
    eco2  PASS  frozen, equiv, electrical, slack
          figures: setup_slack_ns=0.1496 hold_slack_ns=0.079418
    eco2  cells_added 219, cells_removed 12, cells_moved 0

Both rows of ``signoff/pending`` were removed. The project's own checks
(``make eco-checks-eco1`` and ``eco-checks-eco2``: scan shift on the
netlist with traced chains, frozen items, clocks, four-state run,
equivalence) passed on layout D and its eco2. The whole command on layout F
is the release run (``runs/12_release.rst``).

Not checked: the rule decks and LVS were not run on layout F before the
release run; it differs from layout D by one sized cell and the reroute of
its nets.
