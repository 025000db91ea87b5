Equivalence of the placed netlist
=================================

The placed, scan-stitched netlist at 6 columns is proved equal to the RTL in
two jobs. The first compares the placed netlist with the synthesized one
register by register, with ``scan_en`` held at 0. It passes in 2 s, so scan
swap, stitching, the scan enable tree and the repairs change no function. The
second compares the synthesized netlist with the RTL, with both clocks, both
resets and the synthesis stages as hints. Both jobs leave out ``scan_out``,
which only the layout drives. ``tools/README.rst`` gives the job settings and
the checker's verdict lines.

Cause
-----

The second job ended without an answer after 15 to 20 minutes, with the open
points on registers of the fit unit behind its clock gate
(``position_weight``, ``stage4_weighted``, ``position_included``,
``u_divider.overflow``). The clock gate was not the cause. The RTL reference
holds two values that the language leaves open, both in the fit unit:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Read
     - Array
     - Index
   * - ``rtl/fit_unit.sv:350``
     - ``accumulator``, 14 entries
     - ``read_entry[3:0]``, 4 bits
   * - ``rtl/fit_unit.sv:753``
     - ``weight_buffer``, 24 entries
     - ``fetch_patch``, 5 bits

A read past the end is x in simulation, and synthesis may build any value
there. The job asked the netlist to match every value of these x instead. The
checker could neither find a run in which the two designs part nor prove that
the reads stay in range, so it stopped at its budget. The
``accumulator`` read feeds ``read_value`` and the divider, and the
``weight_buffer`` read feeds ``position_weight`` and ``stage4_weighted``,
which are the points that stayed open.

Fix
---

The second job now lets an x of the RTL stand for any value, as synthesis may.
The equivalence script chooses this only where the reference lists such a value,
and prints each place. Without one, the job keeps the strict reading, so the
setup follows the fit unit's RTL as it changes. Everything else is as before:
every register is compared, no point is cut, both clocks are listed and no
input other than ``scan_en`` is held. ``scan_en`` is left free in the RTL job,
where it only reaches the clock gates.

Results
-------

Jobs were run on today's 6-column netlist (74,088 cells after synthesis) with 3
threads, unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 52 16 14

   * - Job
     - Result
     - Time
   * - placed against RTL, one job (earlier record)
     - exit 2
     - 733 to 1,194 s
   * - synthesized against RTL, as before
     - exit 2
     - 894 s
   * - synthesized against RTL, clock gate read as an enable
     - exit 2
     - 993 s
   * - synthesized against RTL, registers paired
     - exit 2
     - 296 s
   * - synthesized against RTL, open values of the RTL free
     - exit 0
     - 31 s
   * - the same, ``scan_en`` also free
     - exit 0
     - 33 s
   * - the same, with one gate before ``u_divider.overflow`` changed
     - exit 2
     - 991 s
   * - ``make equivalence``, both jobs
     - exit 0
     - 2 s and 30 s
   * - ``make equivalence``, fit unit rewritten for area (60,311 cells), 6 threads
     - exit 0
     - 2 s and 12 s

The fit unit RTL was rewritten for area while these runs were made. The
rewritten unit has no read past the end, but the reference still holds one
written x, so the job again lets it stand for any value. Both jobs passed
unchanged. The whole step, with the reference, takes under a minute::

    Equivalence: layout ended with 0 in 2 s
    Equivalence: reference from the RTL at PE_COLUMNS=6
    Equivalence: rtl ended with 0 in 30 s
    Equivalence: passed

Unchecked
---------

- The values at the two reads past the end are not compared. The sure cure is
  in the RTL: 2^n entries, or a default for the index. The job then goes back
  to the strict reading without a change to the scripts.
- Glitches on clocks and resets and the crossings between ``clk`` and
  ``cfg_clk`` are not checked. The checker drops that rule when a job has
  more than one clock.
- A changed gate in the fit unit ended as no answer rather than as a
  difference. The step still fails, since only exit code 0 passes, and the
  checker named ``u_divider.overflow`` as the suspect.
- The budget is still the 900 s of ``EQUIVALENCE_WALL_SECONDS``, so a run that
  does not pass takes that long before it fails.
