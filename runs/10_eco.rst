ECO revisions on the routed base
================================

Run 10 covers the layouts of both ECO revisions with ``make
build/eco2/flow/route/route.def``, each on its start's routed database: eco1
on the base of run 09, eco2 on eco1. The last eco1 layout is that of commit
917ce33. Neither revision is signed off yet.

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

Each layout of eco1 took two rounds to be equal to the revised netlist.
eqcheck proved the routed netlist equal to the revised synthesized netlist
(registers free, because synthesis may drop unused registers) and that
netlist equal to the revised RTL. The sign-off command was run on three
successive layouts, each time on every check but the decks, power, IR drop,
gate simulation, mutants and coverage (``--only``, about 6 minutes):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - A: first
     - B: escaped names, 0.4 ns ECO setup margin
     - C: nearest clock leaf
   * - Parasitics
     - 14 nets with none or partial
     - pass
     - pass
   * - Setup, slow (sign-off)
     - -0.053 ns
     - pass
     - +0.549 ns
   * - Clock slew at typical
     - 151.3 ps (limit 150)
     - 192.4 ps on a new flip-flop
     - pass
   * - Cells added (goal 300)
     - 182
     - not reached
     - 374
   * - Verdict of the checks run
     - FAIL: parasitics, slack, clocks
     - FAIL: clocks
     - FAIL: goals (and the pending rows of A, now removed)

The causes and fixes, one a layout:

- The new flip-flops were created with plain brackets in their names, while
  synthesis's names keep them escaped in the database, so the DEF gave them
  as bus bits and the extraction found none of their pins: 14 nets touching
  them had no or partial parasitics although the routing check passed. The
  ECO stage now escapes the brackets of every name it creates.
- The setup miss ran through the new grant logic. The ECO stage repairs on
  global-route estimates, which read 0.33 ns better than the sign-off
  extraction on these paths, so it now repairs to a 0.4 ns setup margin
  (``ECO_SETUP_MARGIN``).
- The clock slew rose on leaves that gained a far sink. A new flip-flop now
  takes the leaf whose buffer is nearest and has a free load, and is placed
  towards that buffer.

The repair at 0.4 ns buffered far more than the changed paths needed: layout
C adds 135 cells of the patch and 239 buffers, 374 against the goal of 300,
with +0.549 ns of setup slack left. That miss is listed in
``signoff/pending``. A margin nearer the measured 0.33 ns is the next step.

::

    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  slack        39 of 39 items passed, 104 s
    PASS  frozen       6 of 6 items passed, 129 s
    PASS  routing      6 of 6 items passed, 346 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail cells_added: 374 (at most 300)
    figures: ... setup_slack_ns=0.54912 hold_slack_ns=0.079418 ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (run 09)
     - eco1, layout C
   * - Cells added by the patch, removed as dead
     -
     - 135 (131 logic, 3 flip-flops, 1 scan enable buffer), 102
   * - Cells added by timing repair
     -
     - 239 (sign-off count of all added: 374)
   * - Setup, slow, sign-off extraction
     - +0.637 ns
     - +0.549 ns
   * - Hold, sign-off extraction
     - +0.079 ns
     - +0.079 ns
   * - ``clk`` arrival spread, slow, route step's extraction
     - 0.244 ns
     - 0.245 ns
   * - Frozen items (ports, pins, pin order, outline, clock tree)
     -
     - unchanged but three sinks added to existing leaves
   * - ``scripts/check_frozen.py`` (macros, grid, tree cells, pass-through)
     -
     - pass
   * - Scan shift on the routed netlist, chains traced; four-state run
     - pass
     - pass, 11,080 flip-flops in 8 chains
   * - Equivalence (eqcheck, layout and RTL jobs)
     - pass
     - pass
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

A second partial run on layout C took the remaining checks but DRC
(``--only coverage,mutants,gatesim,rtl,power,ir,lvs``, 13 minutes), and all
passed::

    PASS  coverage     3 of 3 items passed, 195 s
    PASS  power        4 of 4 items passed, 436 s
    PASS  gatesim      18 of 18 items passed, 454 s
    PASS  rtl          7 of 7 items passed, 501 s
    PASS  ir           2 of 2 items passed, 620 s
    PASS  mutants      2 of 2 items passed, 648 s
    PASS  lvs          12 of 12 items passed, 768 s
    figures: power_mw=70.466

Coverage is 99.5% of lines and 98.5% of branches, the mutants check catches
28 of 30 and 15 of 20 control mutants, and the IR drop is 0.066% on VDD and
0.084% on VSS. The project's own checks (``make eco-checks-eco1``) and both
partial runs used layout C. DRC was not run on any eco1 layout, and no whole
sign-off run of eco1 was made, so the record check has no eco1 row yet.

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
