Run 25: the four layouts built to the 133 MHz constraints
=========================================================

The base was built again to ``flow/constraints/grade_133.sdc`` with no other
change (``CLOCK_GRADE`` = 133, 8 threads), and eco1, eco2 and eco3 were made
again on it by their stages. Each level was then timed at both grades with
``signoff run --only slack,electrical,frozen``, and the record's figures of
all eight configurations were renewed by
``signoff run --only bench,size,placement,routing,slack,constrained,exceptions,power,frozen,goals --record``
on the layouts of commit 21d9255 (record committed as fef93b4).

Base
----

The route step reported setup +0.360 ns at slow and hold +0.063 ns at fast
on its own extraction, and the sign-off command read::

    figures: period_ns=8.333 setup_slack_ns=1.0763 hold_slack_ns=0.027347     (stereo_calibrator)
    figures: period_ns=7.5 setup_slack_ns=0.33087 hold_slack_ns=0.027347      (stereo_calibrator_133)

Every class of run 24 passes at 7.5 ns. The SAD array keeps +0.331 ns, the
fit and solver +0.480 ns (the two-cycle product +0.453 ns), the writer's
bank address +0.803 ns, the SRAM read data +0.790 ns and the ports +0.676 ns
(the ``rst_n`` bound). The SRAM clocks lead their registers by 0.898 to
0.958 ns at slow (``make check-clocks``, against 0.870 to 1.040 ns in
release 1.2), inside the window of 0.6 to 1.1 ns.

eco1
----

The first eco1 on this base added 385 cells and read -3.1 ns at the route
step. Repair at 7.5 ns had split the writer's write request into copies,
one behind an inverter pair and two more behind single inverters, and the
patch search drove the first copy by name, which left the others on the old
function (116 of 120 changed register inputs left, 350 start cells
removed). Trying the equally near copy nearest the root first
(``scripts/eco_patch.py``, commits 73922a0 and f8a7320) drives the inverter
pair's input net, which mends 119 inputs, as on release 1.2's base::

    drive start net net7415 with revised net u_matcher.u_band_writer._0255_ (91 patterns differ): 119 changed inputs mended
    ECO: 22 cells added, 1 removed

The grant path keeps +0.381 ns at 133 MHz, against -0.746 ns for release
1.2's eco1 at 7.5 ns (run 24), and eco1's worst path is the base's.

eco2 and eco3
-------------

eco2 adds 282 cells by the stage's count and 286 by the sign-off count
(goal 300), and its worst path is the rejected-record count at +0.084 ns at
133 MHz. eco3 went through three layouts:

- The first took 27 spares. One start net of the register file took a ninth
  load, which failed the fanout limit of 8 in every mode and corner.
- The second handed the new load and the nearest old load of that net to a
  spare ``buf_4`` (``flow/eco_metal.tcl``). The net runs on Metal5, so it lost
  its kept wiring, and the frozen check found one Via4 gone
  (``layer/Metal5`` and ``layer/Via4``).
- The third does not take a gate output that already has 8 loads in a
  metal-only patch, and the cone goes on behind it (3 more spares). A whole
  sign-off run of the 133 MHz configuration then found two kept nets with
  partial parasitics (``net3075``, ``net32``): their branches had been
  spliced from a new pin, so the extraction saw two separate trees. The
  splice now orders each branch to start on the kept wiring, and joins a
  start that lies inside the tap's pin by a straight piece of wire inside it
  (``scripts/splice_def.py``). ``parasitics`` then passed on 3 of 3 items.

The final eco3 uses 31 spares (22 for the logic, 9 ``buf_4``), adds and moves
no cell, and changes Metal2 to Metal4 and Via1 to Via3 only.

Figures
-------

From the record runs (``runs/signoff.csv``), with the worst of each mode and
corner in ``runs/26_release.rst``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base
     - eco1
     - eco2
     - eco3
   * - Setup at 120 MHz, slow (ns)
     - +1.076
     - +1.076
     - +0.917
     - +0.917
   * - Setup at 133 MHz, slow (ns)
     - +0.331
     - +0.331
     - +0.084
     - +0.084
   * - Hold, fast (ns)
     - +0.027
     - +0.027
     - +0.028
     - +0.028
   * - Power at 120 / 133 MHz (mW)
     - 58.79 / 65.33
     - 58.80 / 65.33
     - 58.84 / 65.39
     - 58.85 / 65.39
   * - Cells added, moved
     - -
     - 22, 0
     - 286, 0
     - 0, 0 (128 nets rerouted)

Hold at fast fell from +0.035 ns to +0.027 ns. The worst endpoint is a scan
input into its chain's first flip-flop (``scan_in[5]``), as in release 1.2
(``scan_in[6]``), where the route step's repair, on its own extraction, saw
+0.063 ns. Power at 120 MHz rose by 0.25 mW for the larger repair of the
7.5 ns layout.
