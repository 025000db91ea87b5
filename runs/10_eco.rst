ECO revisions on the routed base
================================

Run 10 is the first layout of both ECO revisions with ``make
build/eco2/flow/route/route.def`` (commit 46ce78a plus the pending list),
each on its start's routed database: eco1 on the base of run 09, eco2 on
eco1. Neither revision is signed off yet.

Finding the patch
-----------------

``scripts/eco_patch.py`` simulates the start's routed netlist and the
revised synthesized netlist with the same random values on every register,
port and macro output, and compares the register inputs. The first attempt
copied the changed registers' whole fan-in cones, which took 378 cells for
eco1, because every register behind ``write_grant`` changes. The present
method first looks for start nets that can be driven with the revised logic
instead. For eco1 one net does it: the band writer's old ``write_request``
net, which the base used as the grant, mends 166 of 175 changed inputs.

Random patterns miss rare differences, and three rounds of changes followed
from what the equivalence check found:

- eqcheck found ``right_rows`` of the band writer different, where a word is
  deferred in the last beat of a row. Registers that new registers reach are
  now taken as changed unless they lie behind a driven net with no other copy
  of its old function, and no patch input is taken from a net behind a
  driven net.
- eco2 found no change at ``axil_rdata`` at all, because one register
  address in 1,024 is met too rarely. Input buses now count through all
  their values in 4,096 of the 9,216 patterns, and the patterns come in
  groups of different densities of ones.
- ``tools/eco_layout.sh`` now runs the ECO stage in rounds: after each
  layout, eqcheck compares the routed netlist with the revised one, and the
  register inputs and nets that it names join the next round's patch.

eco1
----

The second round was equal to the revised netlist. eqcheck proved the routed
netlist equal to the revised synthesized netlist (registers free, because
synthesis may drop unused registers) and that netlist equal to the revised
RTL. The sign-off command ran every check but the decks, power, IR drop,
gate simulation, mutants and coverage (``--only``, about 4 minutes):

::

    PASS  equiv        6 of 6 items passed, 84 s
    FAIL  parasitics   0 of 3 items passed, 118 s
        fail slow_1p08V_125C: 14 of 72606 loaded nets have no or partial parasitics (unrouted or open?):
          clknet_leaf_132_clk, clknet_leaf_422_clk, clknet_leaf_685_clk, eco1_net_61, eco1_net_62 and 9 more
    FAIL  slack        38 of 39 items passed, 121 s
        fail setup/func/slow_1p08V_125C: -0.053302 ns (at least 0), u_matcher.u_band_scheduler.grid_state[1]$_DFFE_PN0P_/Q
          to u_matcher.u_band_writer.bank_address[55]$_DFF_P_/D; 1 of 23069 endpoints miss
    PASS  frozen       6 of 6 items passed, 134 s
    PASS  routing      6 of 6 items passed, 369 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL stereo_calibrator_eco1 (not signed off): 19 passed; failed: parasitics, slack, clocks
    FAIL  clocks       14 of 16 items passed, 234 s
        fail slew/func/typ_1p20V_25C: 151.31 ps (at most 150), u_matcher.u_band_read.buffer_word[1][33]$_DFF_P_/CLK; 3 of 11080 pins over

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (run 09)
     - eco1 (run 10)
   * - Cells added by the patch, removed as dead
     -
     - 135 (131 logic, 3 flip-flops, 1 scan enable buffer), 102
   * - Cells added by timing repair, resized
     -
     - 47 new or resized
   * - Setup, slow, route step's extraction
     - +0.696 ns
     - +0.287 ns
   * - Setup, slow, sign-off extraction
     - +0.637 ns
     - -0.053 ns (bank address through the new grant)
   * - Hold, sign-off extraction
     - +0.079 ns
     - +0.079 ns
   * - ``clk`` arrival spread, slow
     - 0.244 ns
     - 0.400 ns
   * - Frozen items (ports, pins, pin order, outline, clock tree)
     -
     - unchanged, three sinks added to existing leaves
   * - ``scripts/check_frozen.py`` (macros, grid, tree cells, pass-through)
     -
     - pass
   * - Scan shift on the routed netlist, chains traced
     - pass
     - pass, 11,080 flip-flops in 8 chains
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The scan shift, frozen-item, clock and four-state checks ran on the
previous build of the same two rounds, which the equivalence step of ``make
eco-checks-eco1`` then rebuilt once more by the same steps before the
sign-off command ran, so they were not repeated on the final files. The
three misses are listed in ``signoff/pending``. The sign-off routing check passes (6 of 6), and the goals
``cells_added`` (at most 300) and ``cells_moved`` (at most 1,433) pass, but
the extraction finds no or partial parasitics on 14 of the nets whose wires
the ECO stage destroyed and rerouted, among them three clock leaves that took
the new flip-flops. The cause was not found in this run. The setup
miss runs through the new grant logic placed at the old driver, and the
clock slew rises on a leaf that gained a sink. DRC, LVS, power, IR drop,
gate simulation, mutants and coverage were not run on eco1.

eco2
----

Eight start nets of the read data multiplexer were driven with the revised
logic, and 228 cells were added. After four rounds eqcheck still finds
``axil_rdata[0]`` different from the revised netlist, and names a net that a
driven net feeds and the patch reuses. eco2 was therefore not routed to
sign-off, and its configuration was only run for the design and bench
checks, which pass. The revised synthesis also drops four copies of
``hbase[0]`` in the band scheduler as unused, which the start keeps, so
eqcheck compares eco2 with free registers.

Both patched benches pass their nine runs on the revised RTL (about 22 s
each), and ``make ci`` runs them.
