Full sign-off runs
==================

Three full runs of ``make signoff`` were made. Each rebuilt the layout to GDS
and the views, ran the project's own checks and then every check of the
sign-off command in both modes (``func`` and ``shift``) at the slow, typical
and fast corners on its own extraction.

First run (layout of commit db185e9)
------------------------------------

The layout checks passed: placement, routing, antenna, grid, macros, IR drop,
LVS and DRC (0 violations), and setup and hold at every corner (setup slack
+0.756 ns, hold slack +0.062 ns). Seven checks could not read the netlist::

    ERROR rtl  yosys exited with 1: final.v:98081: ERROR: Cannot add cell
      `\sram_clock_leaf_0' because a signal with the same name was already created

and the electrical check failed on the SRAM masks::

    fail slew/func/slow_1p08V_125C: 142 pins over; worst
      u_matcher.u_bank0.u_macro/A_BM[3] 2.051 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst rebuffer3102/Y 412.8 fF

The clock tree step had named a leaf buffer and its net alike, and had built
a buffer tree for the tie net that holds the masks and about 10,800 reset
pins high. Both were fixed in the flow (run 06, changes 4 and 5), and global
route now repairs design rules before timing.

Second run (layout of commit 0b7647f)
-------------------------------------

The netlist checks now ran. Three new findings followed::

    ERROR rtl  matcher.sv:393:23: error: hierarchical reference across
      preserved module boundary
    fail port_buffers: 185 ports meet logic with no buffer or pad between
    fail unread_input: 27 unread inputs not listed under [[allow]]
    fail constant_output: 2 constant outputs not listed under [[allow]]

The four-cycle assertion of the matcher had its helper logic outside the
property, so the assertion now computes the shift row itself (commit
29ca5d8, the last RTL change). Placement buffers every signal port. The
unread AXI4-Lite bits and the constant bit 0 of both responses are listed
under ``[[allow]]`` with their reasons. The mutants check caught 14 of 20
control mutants, one more being proved equivalent. The run was stopped during
DRC, once the outline had been fixed (run 07).

Third run (layout of commit 1c5d39f, fixed outline)
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Check or figure
     - Result
     - Limit
   * - Setup slack, func, slow / typical / fast
     - +0.637 / +1.905 / +2.583 ns
     - 0
   * - Hold slack, func and shift, slow / typical / fast
     - +0.295 / +0.167 / +0.079 ns
     - 0
   * - Setup slack, shift, slow
     - +12.526 ns
     - 0
   * - Clock skew, port skew
     - 0.253 ns, 0.129 ns
     - clocks check passed
   * - Electrical (slew, capacitance, fanout, port buffers)
     - 19 of 19 passed
     -
   * - DRC (kit deck), LVS
     - 0 violations, passed
     -
   * - Static IR drop
     - 1.01 mV (0.08%)
     - 3%
   * - Synthesized cells
     - 60,267
     - 64,000
   * - Utilization, die area
     - 46.2%, 6,936,433 um2
     - goal 6,936,434 um2
   * - Coverage, lines / branches
     - 99.5% / 98.5%
     - 90%
   * - Mutants, all / control
     - 28 of 30 / 13 of 20
     - 26 / 14
   * - Power (workload activity)
     - 70.7 mW
     -

Every check passed but mutants, at 13 of 20 control mutants. Mutant 98
(``fit_unit`` ``frame_running`` stuck at 1 where ``cross_term`` is loaded)
was proved to change no output in the second run, in 0.54 s. In the third run
the same proof on the same fit unit did not end within the command's CPU
limit of 20 s, so it counts as a survivor. The miss stands in
``signoff/pending``. The other six survivors are described in
``tb/README.rst``.

The project's own checks passed: the scan shift through all eight chains of
the routed netlist (and its self-test), the four-state run (and its
self-test), the floorplan and scan check, and the clock check (SRAM clocks
0.892 to 0.964 ns ahead of their registers, insertion delay gaps +0.111 ns
slow and +0.001 ns fast).

Worst paths and congestion
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst ``clk`` paths of the routed layout still start at the scheduler's
window select and end at the PE sums, through a fanout tree of inverters to
every PE of the array::

    Startpoint: u_matcher.u_band_scheduler.current$_DFFE_PN0P_
    Endpoint: u_matcher.u_sad_array.g_row[5].u_row.g_pe[0].u_pe.sum[13]$_DFFE_PP_
    0.744   slack (MET)

With 0.64 to 0.74 ns to spare at the slow corner, this path calls for no RTL
change. The global route has no overflow. Its congestion report lists 24
gcell edges, each one track over the adjusted capacity of Metal2 and Metal3
but within the free tracks, all at the south mouth of the center channel and
the lower left corner of the east column (x 1,238 to 1,296 um, y 893 to
936 um), where the read data, the left broadcast and the scan enable tree
meet. That is the place to widen first if the ECOs add wires there.

``runs/signoff.csv`` holds the figures that this run recorded. The whole
``make signoff`` took 50 minutes on 8 threads, of which DRC took 47.
