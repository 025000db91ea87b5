Equivalence of the placed netlist
=================================

The placed, scan-stitched netlist at 6 columns was compared with the RTL in one
job: the RTL reference without the scan outputs, the netlist without them,
both clocks, ``control_rule: off``, ``scan_en`` held at 0 and the synthesis
stages as hints. It ran to its 1,200 s budget twice, once without and once
with the resets named, and ended without an answer both times::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end
    of its wall budget; no-proof no relation between the registers was found;
    the reset leaves registers unset, so it may hold with unset_registers:
    chosen_after_reset

The points left open all lie in the fit unit (``position_weight`` and the
gates before it), next to golden registers that found no partner.

The proof is now split in two. The placed netlist against the synthesized one,
register by register with ``scan_en`` held at 0, is equivalent in 2 s, so
scan swap, stitching, the scan enable tree and the repairs change no function.
The synthesized netlist against the RTL is the part that stays open.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Job
     - Result
     - Time
   * - placed against RTL, no reset named
     - exit 2
     - 733 s
   * - placed against RTL, resets named
     - exit 2
     - 1,194 s
   * - placed against synthesized, paired
     - exit 0
     - 2 s
   * - synthesized against RTL, resets named, unset registers chosen after reset
     - exit 2
     - 895 s

The synthesized netlist against the RTL leaves the same points open: registers
of the fit unit on its gated clock ``u_fit_unit.fit_clk`` (such as
``stage4_weighted``, ``position_included`` and ``u_divider.overflow``) that the
checker pairs with no register of the netlist. The equivalence step therefore
fails until that part is proved, and its 900 s budget is most of the time that
CI allows. Nothing else about the layout was changed for this record.
