Run 14: register clock gating
=============================

Release 1.0 gated clocks only at unit level. Its power report at the
workload (typical corner) gave 70.4 mW, of which the flip-flops took 37.2 mW
and the clock-tree cells 16.6 mW, while 7,049 of the 11,077 flip-flops held
their value through a recirculating multiplexer. This run gates the enable
register sets by synthesis inference (``doc/physical.rst``, section Register
clock gating) and lays out the base and both revisions again.

Synthesis
---------

With ``set_clock_gating`` alone synthesis gated 50 bits. The reset ports'
4.0 ns bound, which it follows through the clear pin of every register with
an asynchronous reset, kept nearly every enable on its multiplexer as an
exception path (``tools/README.rst`` has both log lines). With the bound
left to the layout, 798 gates hold 6,116 bits::

    Note: [SEQ-011] ... 798 clock gates for 6116 bits, of which 0 keep a multiplexer;
    no gate for 61 bits in small sets and 63 with a late or untimed enable

The inferred gates' test enables come tied low. The scan swap moves them to
``scan_en`` (798 gates, 113 tie cells and buffers removed), so every gate is
open in shift mode, and the scan shift simulation passed through all eight
chains of the gated base in 17 s. ``make equivalence`` proved the placed,
gated netlist equal to the RTL.

Base, before and after
----------------------

Release 1.0 figures are run 12's. The gated base's come from ``signoff run
--only slack,electrical,power,clocks`` on its routed layout (all passed),
``make check-clocks`` (passed) and ``scripts/gating_counts.py`` and
``scripts/power_groups.py`` on its netlist and power report.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Gated base
   * - Synthesized cells (synthesis count)
     - 60,280
     - 50,657
   * - Enable flip-flops on a hold multiplexer
     - 7,049
     - 933
   * - Clock gates, registers behind inferred gates
     - 11, 0
     - 809, 6,116
   * - Clock-tree cells, gates included
     - 2,044
     - 2,790
   * - Standard-cell area (um2)
     - 1,261,108
     - 1,190,624
   * - Setup, func, slow / typical / fast (ns)
     - +0.637 / +1.905 / +2.583
     - +0.948 / +2.071 / +2.683
   * - Hold, func, slow / typical / fast (ns)
     - +0.295 / +0.167 / +0.079
     - +0.217 / +0.124 / +0.047
   * - Setup, shift, slow / typical / fast (ns)
     - +12.526 / +15.382 / +16.988
     - +12.333 / +15.258 / +16.896
   * - Hold, shift, slow / typical / fast (ns)
     - +0.295 / +0.167 / +0.079
     - +0.239 / +0.124 / +0.047
   * - Power at the workload (mW)
     - 70.44
     - 56.43
   * - Flip-flops (mW)
     - 37.18
     - 26.53
   * - Clock-tree cells and gates (mW)
     - 16.57
     - 13.96
   * - SRAMs (mW)
     - 11.20
     - 11.20
   * - Other logic (mW)
     - 5.49
     - 4.74
   * - SRAM clock advance at slow, sign-off style extraction (ns)
     - 0.959 to 1.006
     - 0.854 to 0.983
   * - Gating checks, setup at slow / hold at fast (ns)
     - not reported
     - +1.789 / +0.164

The power goal of 59.8 mW is met on the base by 3.4 mW. The gates per unit
are in ``doc/physical.rst``. The worst hold, +0.047 ns at fast, is an input
path (``isp_right_tdata[0]`` into the skid register), 32 ps below release
1.0's, and still met. The tree has 52 fewer buffers, and 1,371 of them stand
behind inferred gates, because ``sg13g2_slgcp_1`` is the kit's only gate with
a test enable. A lighter tree was not tried.

Revisions
---------

Both revisions were made again on the gated base by the ECO scripts. The
first attempt of eco2 stopped, because its revised synthesis gave its new
counters gates of their own and renumbered the fit unit's gates::

    ECO: register u_record_stores.fit_stage[3]$_DFF_PN0_ feeds the patch but differs in value

Its revised synthesis now keeps the registers that a revision adds out of
gating, and the patch search pairs each revised gate with the start's gate
that clocks the same registers (design review G2)::

    ECO eco2: 809 clock gates paired with the start's by their registers, 8 of them renamed
    ECO eco2: 229 logic cells and 20 registers to add, 202 nets taken from the start
    ECO eco2: equivalent to the revised netlist after round 1

The ECO stage added 25 cells for eco1 (131 logic cells in release 1.0) and
255 for eco2 (211). Both were proved equal to their revised netlists after
one round. Their first sign-off (run 15) found a reset leaf at a fanout of 9
and eco1's grant path at -0.091 ns. The patch now takes an equal start net
with room for its new loads, and ``ECO_SETUP_MARGIN`` went from 0.4 to
0.8 ns, after which both revisions read +0.358 ns with every electrical
check met. The base's layout is the same under both settings.

The four-state run is on the RTL, as in release 1.0. The whole sign-off of
every level is run 15.
