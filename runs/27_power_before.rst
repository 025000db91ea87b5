Run 27: release 1.3's base taken apart by power
================================================

Before any change for release 1.4, the power of release 1.3's base was broken
down at both grades from the sign-off command's own power runs of run 26's
record (the layouts of commit 8c7d8cc, DEFs byte-equal to the release run).
``scripts/power_breakdown.py`` reads each run's ``power/instances.tsv``, its
``activity/activity.tcl`` and the routed DEF::

    python3 scripts/power_breakdown.py build/signoff/NAME/power \
        build/signoff/NAME/activity/activity.tcl build/signoff/NAME/layout/final.def

The workload is the locked bench's, at the typical corner, as the sign-off
power check computes it. Nothing was changed or rebuilt for this run.

Power by group
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - Cells
     - 120 MHz (mW)
     - 133 MHz (mW)
   * - Flip-flops
     - 11,215
     - 27.21
     - 30.24
   * - Clock-tree cells and gates
     - 4,096
     - 15.68
     - 17.42
   * - SRAMs
     - 13
     - 11.20
     - 12.44
   * - Other logic
     - 311,076
     - 4.70
     - 5.23
   * - Total
     - 326,400
     - 58.79
     - 65.33

The goals of release 1.4 (53.0 and 58.9 mW) need 5.8 mW at 120 MHz and
6.4 mW at 133 MHz. The rest of this record gives the 120 MHz figures; the
133 MHz figures are 1.11 times as large within 0.01 mW, except leakage.

Power by unit
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Unit
     - Flip-flops
     - Clock cells
     - SRAMs and logic
     - Total (mW)
   * - Clock-tree buffers (all units)
     - 0.00
     - 14.37
     - 0.00
     - 14.37
   * - SAD array
     - 9.69
     - 0.84
     - 1.96
     - 12.50
   * - Band read
     - 7.16
     - 0.00
     - 0.53
     - 7.69
   * - Eight right-band banks
     - 0.00
     - 0.00
     - 9.17
     - 9.17
   * - Fit unit
     - 2.20
     - 0.03
     - 0.25
     - 2.48
   * - Top level (ports, ties, reset trees)
     - 0.00
     - 0.00
     - 1.79
     - 1.79
   * - Frame control
     - 1.53
     - 0.01
     - 0.00
     - 1.55
   * - Pass-through
     - 1.33
     - 0.00
     - 0.00
     - 1.33
   * - Band writer
     - 1.22
     - 0.01
     - 0.05
     - 1.28
   * - Cost store, record stores, left buffers
     - 0.65
     - 0.01
     - 2.03
     - 2.69
   * - Register file (``cfg_clk``)
     - 0.75
     - 0.00
     - 0.00
     - 0.75
   * - Spare cells
     - 0.66
     - 0.00
     - 0.00
     - 0.66
   * - Inputs, scheduler, cost writer, minimum search, result port, resets
     - 2.00
     - 0.42
     - 0.11
     - 2.53

Ungated registers and spares
----------------------------

A register counts as ungated when no clock gate stands between it and the
clock port in the routed DEF. Its clock-pin power is estimated as the median
power of the registers of the same cell whose output never toggled in the
workload (2.39 uW for ``sg13g2_sdfrbpq_1``, from 1,527 registers).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Set
     - Registers
     - Power (mW)
     - Clock pins (mW)
   * - Ungated registers, spares excluded
     - 2,861
     - 13.66
     - 7.01
   * - of them band read
     - 1,476
     - 7.16
     - 3.53
   * - of them frame control
     - 297
     - 1.53
     - 0.71
   * - of them the register file
     - 291
     - 0.75
     - 0.35
   * - of them the pass-through
     - 198
     - 1.33
     - 0.47
   * - Spare flip-flops
     - 138
     - 0.66
     - 0.33

The tree buffers that serve only ungated registers are 511 cells with
4.63 mW, and 56 leaf buffers (0.88 mW) serve ungated registers together with
others. Only 28 buffers (0.12 mW) serve spare flip-flops alone, and the
spares share the same 56 leaf buffers. The spares' share of the clock power is
therefore about 0.45 mW, well below the 2.1 mW that run 19 gave as the
difference between two whole layouts.

Within band read, the read-data registers take 2.54 mW (514), the rotation
registers 2.77 mW (576), the left-buffer data 0.82 mW (192) and the tags about
1.0 mW. In the workload a bank read lands in 11.8% of the cycles, a shift row
is valid in 10.5% and a left-buffer word in 5.2%.

Behind the 809 gates stand 2,372 tree buffers (4.28 mW), two inverters behind
each inferred gate in most cases. Most of that power is the switching of the
register clock nets, which stays whatever drives them.

SRAM enables and the array
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 14

   * - Macro
     - Enable high (share of the run)
     - Power (mW)
   * - Each right-band bank
     - 12.5%
     - 1.146 to 1.149
   * - Each left-patch buffer
     - 3.3%
     - 0.388
   * - Cost store
     - 17.7% (write), 17.7% (read)
     - 1.003
   * - Record store 0
     - 0.1% (write), 0.5% (read)
     - 0.130
   * - Record store 1
     - 0.0%, 0.0%
     - 0.105

The macros' Liberty gives no clock energy with the enable low, so their power
follows the enable rate, and the banks are enabled only for the reads and
writes that the function makes. Window fills are issued in 41.8% of the run
(``walk_more``), and the scheduler is in its run state for about 42%.

What this decided
-----------------

Band read's registers are the largest source that the function does not need,
about 6 mW of register power that switches in the 88% of cycles in which no
read lands. The settings copy of frame control and the register file add about
2 mW. The spares' clock power is too small to pay for a gate on every island
and a new eco3. The SRAMs and the clock-tree buffers behind the gates are not
sources. The plan (Physical design, section Power recovery) is built on these
figures.
