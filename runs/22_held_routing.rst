Run 22: eco3 routed with every other wire held
==============================================

Run 20 left Metal5 and Via4 open for eco3: in each of three attempts the
router in the patched database changed them on the rerouted nets. This run
routes the changed nets in a second session from the patched DEF, in which
every other net is special and its shapes are special wires, and splices
their wiring into the patched DEF (``doc/eco.rst``, section Metal-only
revision eco3). It was worked out on eco2 as built from commit 0c95a07.

Steps to the final stage
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - Every changed net rerouted, all other nets held
     - The router found no access to ``spare_east_47_7/X``: a Metal2 wire of
       ``u_control_registers._0501_``, a net with Metal5 wiring, runs over the
       pin. Spares under such wiring are no longer taken (171 of 1,278), and
       nets without Metal5 near a used spare pin are routed again (57).
       Then 0 router and 0 antenna violations, but 29 Metal5 shapes and 25
       Via4 cuts removed: the old wiring of the 7 changed nets that only gain
       a pin ran on Metal5.
   * - Such nets kept, routed with a Metal4 top layer
     - The router reroutes every net with wire above its top layer, so their
       Metal5 went again.
   * - Kept nets routed on the full stack, with Metal5 and Via4 blocked along
       the guides except at the shapes there
     - The kept nets were rerouted with new Metal5 (215 changes), and 6,144
       violations against the blockages.
   * - Kept nets' old wiring held as their own special wiring, old pins taken
       off, a tap pin on the old wiring
     - 139 violations, all between held wiring and the old pins; with Metal1
       and Via1 at those pins held as blockages, 0. Metal5 and Via4 unchanged.
       One antenna violation (ratio 617 at Metal4) on a tap that no pin
       joined on the lower layers, and the sign-off extraction found
       ``net2900`` open where a branch met a segment between its nodes.
   * - Kept only for nets with Metal5, tap at a segment end joined to an old
       pin
     - Parasitics complete. ``electrical`` failed: 4 pins over the slew limit
       (2.97 ns, limit 2.51 ns) on ``_0980_``, a ``nor3_1`` with a 1.1 mm
       branch on Metal2 to Metal4.
   * - Spare gate placed at the middle of its points' extent
     - Worse: 7 pins over, 4.00 ns. Taken back.
   * - New loads over 200 um from a drive-1 source driven by the island
       ``buf_4`` at the source
     - 12 buffers. Min area on Metal1 at 5 buffer inputs: the router had
       cured antennas with diodes in the routing session, which the splice
       left out, with their wires.
   * - Antennas cured by bridges only, the session fails on a new cell
     - The stage below.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 21 (full-stack routing)
     - Run 22 (held wiring)
   * - Cells added, cells moved, placed cells differing in the GDS
     - 0, 0, 0
     - 0, 0, 0
   * - Spares used
     - 21
     - 33 (21 and 12 ``buf_4``)
   * - Changed nets, of them kept with a branch, nets moved aside
     - 53, 0, none
     - 74, 8, 87
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Setup at slow, hold at fast, stage's extraction
     - +0.369 ns, +0.058 ns
     - +0.364 ns, +0.057 ns
   * - Masks that change from eco2
     - Metal2 to Metal5, Via1 to Via4
     - Metal2 to Metal4, Via1 to Via3
   * - Sign-off ``electrical``, ``frozen``
     - failed (slew on 4 pins), failed (Metal5, Via4)
     - passed, passed

The GDS comparison of the stage's result with eco2::

    Via1           changes     365 vias removed or added
    Via2           changes    1012 vias removed or added
    Via3           changes     423 vias removed or added
    Metal2         changes     832 shapes removed,    683 added
    Metal3         changes     414 shapes removed,    950 added
    Metal4         changes      18 shapes removed,    298 added
    GDS layers: masks that change: Metal2, Metal3, Metal4, Via1, Via2, Via3

On this layout the sign-off checks ``parasitics`` (3 of 3), ``electrical``
(19 of 19), ``slack`` (39 of 39) and ``routing`` (6 of 6) passed, and
``frozen`` passed both layer items, so the two rows of ``signoff/pending``
were removed.

Not covered by the stage's own count: the routing session leaves out the
violations whose only sources are a kept net and its own old pins (139 in the
fourth step, none in the final one). A real violation of that kind would be
left out too, and only the sign-off ``routing`` and ``drc`` checks would show
it.
