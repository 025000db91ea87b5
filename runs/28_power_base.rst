Run 28: release 1.4's base
==========================

The base was built again with the measures of the plan (Physical design,
section Power recovery): band read loads its read data, rotation registers
and later tags only behind a read, the settings copy of frame control and the
register file take a clock gate each, and the floorplan fences the 64 gates of
the read-data registers into their pair channels. The layout was built to the
133 MHz constraints with 8 threads (``make gds THREADS=8``, the sources of
commit 3dfa3de), then judged by the sign-off command
at both grades with its own output folder each::

    signoff run signoff/stereo_calibrator.toml --only slack,electrical,power -j 4 --out ...
    signoff run signoff/stereo_calibrator_133.toml --only slack,electrical,power -j 4 --out ...

Both passed all three groups. The first floorplan run stopped in the scan
swap, because synthesis drove the test enable of the two gates that the RTL
places through an inverter pair from ``scan_en``. The scan swap now follows
buffers and inverter pairs back to ``scan_en``.

Synthesis infers 183 gates in band read over 1,394 registers, and 981 gates in
all (809 before). The 41 tags at the bank pins stay ungated. The floorplan
fences 64 gates with their registers::

    Floorplan: 64 clock gates fenced with their registers in pair channels
    Scan swap: 981 clock gates take their test enable from scan_en, 140 buffers and tie cells removed
    PASS  power        4 of 4 items passed, 306 s
    figures: power_mw=49.776 period_ns=8.333 setup_slack_ns=0.9645 hold_slack_ns=0.087788
    figures: power_mw=55.308 period_ns=7.5 setup_slack_ns=0.13151 hold_slack_ns=0.087788

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 1.3, 120 MHz
     - Release 1.4, 120 MHz
     - Release 1.3, 133 MHz
     - Release 1.4, 133 MHz
   * - Workload power (mW)
     - 58.79
     - 49.78
     - 65.33
     - 55.31
   * - Flip-flops (mW)
     - 27.21
     - 20.29
     - 30.24
     - 22.54
   * - Clock-tree cells and gates (mW)
     - 15.68
     - 13.54
     - 17.42
     - 15.05
   * - SRAMs (mW)
     - 11.20
     - 11.20
     - 12.44
     - 12.44
   * - Other logic (mW)
     - 4.70
     - 4.75
     - 5.23
     - 5.28
   * - Band read (mW)
     - 7.69
     - 3.19
     -
     -
   * - Clock-tree buffers (mW)
     - 14.37
     - 11.73
     -
     -
   * - Frame control and register file (mW)
     - 2.30
     - 0.38
     -
     -
   * - Worst setup at slow (ns)
     - +1.076
     - +0.965
     - +0.331
     - +0.132
   * - Worst hold at fast (ns)
     - +0.027
     - +0.088
     - +0.027
     - +0.088
   * - Clock-tree cells and gates
     - 4,096
     - 3,094
     - 4,096
     - 3,094

Both goals are met on the base, 3.2 mW under 53.0 mW and 3.6 mW under
58.9 mW. The saving (9.0 mW at 120 MHz) is larger than the plan's 6.5 to
7.5 mW, because band read's data-side power also fell: its rotation registers
no longer follow the banks' outputs on idle cycles. The ungated registers fell
from 2,861 to 978, and the tree buffers that serve only them from 511 to 166.

Setup at slow fell by 0.11 ns at 120 MHz and 0.20 ns at 133 MHz, on the same
class as release 1.3's worst path, the SAD array's window select
(``u_band_scheduler.current`` to a PE sum register). The cause was not
analysed in this run. Hold at fast rose from +0.027 to +0.088 ns.

Not run on this layout: the other sign-off groups, ``make check-clocks``
(SRAM advance), the scan shift and four-state simulations, and the three
revisions, which are not yet made again on this base.
