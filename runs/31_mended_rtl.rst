Run 31: release 1.5, three faults mended and every level laid out again
=======================================================================

Release 1.5 is release 1.4 with three faults of the RTL mended, the
parasitics of each corner carried into the hand-off views and the clock
check, and every level laid out again from its first synthesis. The layout
scripts and settings are those of release 1.4 apart from the changes below.

Faults and mends
----------------

Each fault was shown by a run of the second testbench
(``tb/stereo_calibrator_extra_tb.sv``, ``make bench-extra``) that fails on
the RTL before its mend and passes after it::

    outside_last_row (RTL of 7b729f9):
      ERROR frame B (basic) never completed: isp_right_tready held low for 16000 cycles at line 44 beat 21
    busy_at_reset (RTL of 7b729f9):
      ERROR STATUS read at the edge after rst_n fell is 00000001 (... FIT_BUSY 0 ...), expected FIT_BUSY 1 and RECORDS_VALID 1
    left_ahead (RTL of fc9a89d, scheduler mended, band writer not):
      ERROR frame A (PATCH_X0 200, left stream ahead) never completed: isp_right_tready held low for 2083 cycles at line 404 beat 21

- Band scheduler. The flag that holds the next frame until the last record
  of the running one is written was cleared by the record's pulse and set at
  the end of grid row 15 further down the same block. When grid row 15 has
  no patch inside the image and the second pass is idle, both come in one
  cycle, the set won, and the next frame never began. The clear now has
  priority, and an assertion holds that the last record never comes before
  grid row 15 ends (commit 1ca3961).
- Fit unit. ``FIT_BUSY`` was read from a register on the asynchronous core
  reset, which the configuration domain samples. STATUS now reads a copy
  that is loaded as the busy flag is and cleared by the synchronous core
  reset (commit 1ca3961).
- Band writer. The same pattern, found by reading every flag that is set and
  cleared in one block: a left buffer's hold was set by the last word of a
  grid row and cleared by the release of the grid row two before it. The
  left stream waited only on patch words, so with no patch inside the image
  it could complete grid row g + 2 before grid row g ended, the set was lost
  under the old hold, and the late release then cleared it. The word that
  completes a grid row now waits for the buffer like a patch word (commit
  e685276).

No other flag of the RTL or of the revisions' patches was found with a set
and a clear that can meet in one cycle or come out of order, and no other
register that the other clock domain samples is cleared asynchronously.

Parasitics of each corner
-------------------------

``flow/extract.tcl`` now writes one SPEF a corner, with the capacitance
unit scaled as the sign-off extraction scales it (1.12 at slow, 0.88 at
fast), and the hand-off views, ``make check-clocks`` and the ECO stage's
start read their corner's file (commit 78b6b70). One net of the base,
``result_valid``, in the sign-off command's files and in the hand-off views'
files::

    sign-off  slow_1p08V_125C.spef: *C_UNIT 1.12 PF, D_NET total 0.00777786 -> 0.008711 pF
    sign-off  typ_1p20V_25C.spef:   *C_UNIT 1 PF,    D_NET total 0.00777786 -> 0.007778 pF
    sign-off  fast_1p32V_m40C.spef: *C_UNIT 0.88 PF, D_NET total 0.00777786 -> 0.006845 pF
    hand-off  extracted_slow.spef:  *C_UNIT 1.12 PF, D_NET total 0.00777786 -> 0.008711 pF
    hand-off  extracted_typ.spef:   *C_UNIT 1.0 PF,  D_NET total 0.00777786 -> 0.007778 pF
    hand-off  extracted_fast.spef:  *C_UNIT 0.88 PF, D_NET total 0.00777786 -> 0.006845 pF

The clock arrivals of ``make check-clocks`` equal the sign-off command's at
slow and fast to the picosecond (base: ``clk`` 1.828 and 0.829 ns,
``cfg_clk`` 1.908 and 0.832 ns).

Layout changes
--------------

- Clock tree. The first layout of the mended RTL failed the clock check:
  the two trees' mean arrivals were 0.169, 0.171 and 0.154 ns apart at
  slow, typical and fast once extracted (limit 0.15 ns), although the
  router's extraction read them 0.001 ns apart. The balance loops judge on
  estimates with the platform's 2 ohms a via, and the clk tree's leaves pass
  more via stacks at the LEF's 20 ohms a cut. With the LEF's via
  resistances in the estimates (``flow/via_estimates.tcl``, commit 183b585)
  the gaps are +0.080, +0.018 and +0.003 ns and the SRAM clocks lead their
  registers by 0.796 to 0.885 ns at slow.
- eco2 read ``REJECTED_COUNT`` in its read case, and on the new base its
  patch copied the read multiplexer of bits 9:0: 313 cells, over the 300
  that an ECO may add. It now selects the count after the case, where the
  base reads 0 at that address, and the patch takes 242 cells. Its new
  registers found every leaf of their gated clock full among the registers
  of their own reset tie, and now take the nearest leaf of the same clock
  with room (commit f3960ab).
- ECO estimates. eco1 made with the stage's nominal estimates kept
  +0.015 ns at 133 MHz at sign-off, where its own repair had reported
  +0.194 ns, on the path from the settings copy through eco1's defer logic
  to band read's ``pin_last`` (a start gate of the bank arbiter, an
  ``a21oi_1``, drove 84 fF with a 1.09 ns slew). The stage now estimates
  changed nets with each corner's capacitance scale and the LEF's via
  resistance (``flow/corner_estimates.tcl``, commit b7404d7): its repair sees
  -1.278 ns before and +0.075 ns after, and sign-off reads +0.091 ns on a
  trial build.

Results
-------

Every level was built with 8 threads from the sources of commit b7404d7
(the base from 183b585, whose layout b7404d7 leaves unchanged). Own checks,
all passed on all four levels: ``make bench-extra``, ``scan-shift``,
``four-state``, ``four-state-netlist``, ``check-floorplan`` and
``check-clocks`` on the base, and ``make eco-checks-eco1`` to ``-eco3``
(scan shift, frozen items, clocks, four-state on RTL and netlist, eco3's
masks, equivalence)::

    Clocks: slow corner, 16 SRAM clock pins, advance 0.796 to 0.885 ns
    Clocks: slow clk 1.828 ns, cfg_clk 1.908 ns, gap +0.080 ns pass
    Frozen: clock tree: 3086 cells driving 3088 clock nets, 0 differences: PASS
    ECO eco3: equivalent to the revised netlist after round 1      (24 spares)
    GDS layers: masks that change: Metal2, Metal3, Metal4, Via1, Via2, Via3
    Gate channels: 0 gates drive registers of a pair channel and of another group

The sign-off command ran with ``--record`` and 4 threads, two runs side by
side. The whole command ran on the base and eco1 at both grades and on eco2
and eco3 at 133 MHz, and the record checks (bench, size, placement,
routing, slack, constraints, exceptions, power, frozen items and goals) on
eco2 and eco3 at 120 MHz::

    SIGNOFF PASS stereo_calibrator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stereo_calibrator_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stereo_calibrator_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stereo_calibrator_eco1_133: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stereo_calibrator_eco2_133: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stereo_calibrator_eco3_133: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PARTIAL stereo_calibrator_eco2 (not signed off): 10 passed; not applicable: record; not run: ...
    SIGNOFF PARTIAL stereo_calibrator_eco3 (not signed off): 10 passed; not applicable: record; not run: ...

DRC found 0 violations and LVS passed on every whole run. The static IR
drop on the worse rail was 0.093% (base), 0.094% (eco1) at 120 MHz and
0.104% on every level at 133 MHz. Mutants were caught 29 of 30 on every
run, and 15 of 20 control mutants on the base, 16 of 20 on the revisions.

A first pair of whole runs of eco2 was lost when the machine ran out of
memory with four runs and a CI run at once, and the pair of eco1 runs of
the first eco1 layout was stopped when the ECO estimates changed. eco2 and
eco3 at 120 MHz have not had the whole command in this run: DRC, LVS and
the other layout checks ran on the same GDS at 133 MHz, and the static IR
drop at 120 MHz, at the lower power, was not measured on them.

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are run 29 and 30 (eco3 was not built). Setup is at
slow and hold at fast.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base 1.4 / 1.5
     - eco1 1.4 / 1.5
     - eco2 1.4 / 1.5
     - eco3 1.5
   * - Setup at 120 MHz (ns)
     - +0.965 / +1.242
     - +0.912 / +0.924
     - +0.904 / +0.922
     - +0.922
   * - Setup at 133 MHz (ns)
     - +0.132 / +0.409
     - +0.079 / +0.091
     - +0.071 / +0.089
     - +0.089
   * - Hold (ns)
     - +0.088 / +0.057
     - +0.088 / +0.057
     - +0.088 / +0.029
     - +0.029
   * - Power at 120 MHz (mW)
     - 49.78 / 49.29
     - 49.79 / 49.31
     - 49.83 / 49.36
     - 49.37
   * - Power at 133 MHz (mW)
     - 55.31 / 54.77
     - 55.32 / 54.79
     - 55.36 / 54.85
     - 54.85
   * - Static IR drop of 1.5, 120 / 133 MHz
     - 0.093% / 0.104%
     - 0.094% / 0.104%
     - not run / 0.104%
     - not run / 0.104%
   * - Cells added, removed, moved
     - -
     - 38, 1, 4 / 67, 0, 15
     - 276, 87, 1 / 288, 33, 0
     - 0, 0, 0 (24 spares)
   * - Mutants caught, all / control
     - 29 of 30, 15 of 20
     - 29 of 30, 16 of 20 (133 MHz run) / 29 of 30, 16 of 20
     - not run / 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The base's setup rose at both grades, and the hold slack at fast fell from
+0.088 to +0.057 ns on the base and eco1 and to +0.029 ns on eco2 and eco3,
above release 1.3's +0.027 ns. eco2's twenty new registers take leaves of
the fit unit's gated tree that arrive 0.45 ns before the mean at slow, which
widens ``clk``'s spread on eco2 and eco3 to 0.58 ns; the clock checks pass.
eco1's setup at 133 MHz stays below release 1.3's +0.331 ns, on the path
from the settings copy through eco1's defer logic to the band writer's
``bank_address[43]`` (+0.091 ns).

Not run in this record: a release run (``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone), which compares every figure
with the record rows written here.
