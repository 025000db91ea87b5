Run 29: eco1 and eco2 made again on release 1.4's base
======================================================

eco1, eco2 and eco3 were made again by their stages on run 28's base
(``make eco-eco1 eco-eco2 eco-eco3 THREADS=8``). eco1 and eco2 are built and
checked. eco3 is not: its proof from reset ends without an answer (below).
The record of the base, eco1 and eco2 was renewed at both grades with::

    signoff run signoff/NAME.toml --only bench,size,placement,routing,slack,constrained,exceptions,power,frozen,goals --record -j 4 --out ...

on the layouts of commit fa5dbe0 (record committed as eeccaa9).

eco1
----

The first patch search on the new base changed 394 cells, over the limit
of 300. The write request's root (``u_band_writer._0193_``, an ``a21o``)
now drives the bank-address select directly, and the copy behind its
inverter drives the arbiter. Driving the copy left the select on the old
function (89 inputs), and every other candidate was refused because a
clock gate's enable and ``pin_last`` already differed from the revised
netlist in a case that the random values missed::

    start net u_matcher.u_band_writer._0194_ driven with revised net u_matcher.u_band_writer._0064_ breaks an input in a rare case
    ECO eco1: 0 start nets driven anew, 120 changed inputs left
    ECO eco1: 394 logic cells and 3 registers to add, 212 nets taken from the start

The patch search now tries the root of an inverted copy first, driven
through a new inverter, and lets an input that differs before any net is
driven pass to the equivalence round. The new registers also found every
reset leaf of their peers at 8 loads, because the reset tree of this base
packs its clusters full, and now take the nearest leaf of the same reset
function with room::

    drive start net u_matcher.u_band_writer._0193_ with revised net eco1_drive_inverter_0_net (91 patterns differ): 119 changed inputs mended
    ECO eco1: 20 logic cells and 3 registers to add, 23 nets taken from the start

The layout of that patch read -0.393 ns at 133 MHz at the route step. The
defer logic joins the input buffer's level (right input, x = 1,205 um) with
the scheduler's pass (x = 2,295 um), so the patch had placed its gates
between them, and an ``a221oi_1`` drove 93 fF (1.6 ns). Buffering by the
repair added 752 buffers and was taken out again. The stage now gives a
new net that reaches over 200 um a ``sg13g2_buf_4`` at its driver, the spare
plan's reach rule (13 buffers), and the patch places a cell by the nearest
copy of each start net that it takes. The route step then read +0.088 ns,
and the sign-off slack check -0.107 ns at 133 MHz on
``frame_settings[53]`` to ``bank_address[2]``, through the new gates and
the start's ``nor2_1``, ``nand2_1`` and ``buf_1`` behind them. The first
repair stops at the start's worst slack (+0.181 ns) and sizes new cells
only. A second repair now frees the start's gates on the paths through new
cells and sizes them to the full ECO margin, with no cell moved except by
its new size. The route step then read +0.191 ns, the base's own worst
path.

eco2
----

eco2's patch is as on release 1.3's base, with 4 reach buffers: 264 cells
added and 87 removed by the patch, 16 start gates freed for sizing, +0.265 ns
at the route step's repair. It was proved equal to its revised netlist in
the first round.

eco3
----

eco3's patch maps onto 22 spares in the first round and 71 in the second,
with 374 nets routed on Metal2 to Metal4. Its equivalence from reset did
not end in either round::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 247 s;
      no-proof no relation between the registers was found; the reset leaves registers unset ...
    diagnosis: no trace: no run was found that reaches a case in which the designs part; 8401 registers of the golden stayed unknown

The cause has not been traced. The change from release 1.3, whose eco3
proof ended within 300 s, is that band read's read-data, rotation and later
tag registers, which have no reset, now load only behind a read, so after
the reset they hold unknown values until their first load. The same job was tried on the
second round's netlists with a wall budget of 1,500 s (its search share ran
out at 530 s) and of 3,300 s (at 1,993 s), with ``unset_registers`` set to ``chosen_after_reset`` and to
``coupled``, with ``test_mode`` held at 0 as well as ``scan_en``, with the
synthesis stages of eco3 as hints, and in the modes ``settled`` and
``replace``: none ended. With ``unseen`` the
checker showed a trace in which the golden alone differs from itself, at
the cost store's address, which unreset scheduler registers drive after the
reset. eco3 is therefore not built on release 1.4, and its configurations
keep release 1.3's record rows.

Checks
------

Own checks, all passed: on the base ``make scan-shift``, ``four-state``,
``four-state-netlist``, ``check-floorplan`` and ``check-clocks``; on eco1
and eco2 ``make eco-checks-eco1`` and ``eco-checks-eco2`` (scan shift,
frozen items, clocks, four-state on RTL and netlist, equivalence)::

    Clocks: slow corner, 16 SRAM clock pins, advance 0.875 to 1.007 ns     (base)
    Clocks: slow corner, 16 SRAM clock pins, advance 0.876 to 1.007 ns     (eco1, eco2)
    Frozen: clock tree: 3094 cells driving 3096 clock nets, 0 differences: PASS
    Frozen: spares untouched: 1278 spare cells, 2709 connected spare pins, 0 differences: PASS
    Gate channels: 0 gates drive registers of a pair channel and of another group

The base's setup at 133 MHz fell from +0.331 ns to +0.132 ns on the same
path class as in release 1.3, ``u_band_scheduler.current`` to a PE sum
register. The capture clock arrives as before (9.373 ns against 9.355 ns),
and the data path is 0.22 ns longer in the buffer tree that fans the window
select out from ``current`` to the 72 PEs (1.26 ns from the register to the
first array gate, against 1.01 ns), which the placement of the new base
built differently. The logic of the array is unchanged.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are its record rows (``runs/signoff.csv`` at commit
8c7d8cc, which run 26 met). Release 1.4's are this run's record runs. Setup
is at slow and hold at fast.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base 1.3 / 1.4
     - eco1 1.3 / 1.4
     - eco2 1.3 / 1.4
     - eco3 1.3 / 1.4
   * - Power at 120 MHz (mW)
     - 58.79 / 49.78
     - 58.80 / 49.79
     - 58.84 / 49.83
     - 58.85 / not built
   * - Power at 133 MHz (mW)
     - 65.33 / 55.31
     - 65.34 / 55.32
     - 65.39 / 55.36
     - 65.39 / not built
   * - Setup at 120 MHz (ns)
     - +1.076 / +0.965
     - +1.076 / +0.912
     - +0.917 / +0.904
     - +0.917 / not built
   * - Setup at 133 MHz (ns)
     - +0.331 / +0.132
     - +0.331 / +0.079
     - +0.084 / +0.071
     - +0.084 / not built
   * - Hold at fast (ns)
     - +0.027 / +0.088
     - +0.027 / +0.088
     - +0.028 / +0.088
     - +0.028 / not built
   * - Cells added, removed, moved
     - -
     - 22, -, 0 / 38, 1, 4
     - 286, -, 0 / 276, 87, 1
     - 0, 0 / not built
   * - Placed cells
     - - / 63,323
     - - / 63,360
     - - / 63,549
     - -
   * - Utilization
     - 45.5% / 45.6%
     - 45.5% / 45.6%
     - 45.5% / 45.6%
     - 45.5% / not built

The worst setup at 133 MHz of eco1 and eco2 lies on eco1's write-request
path (``bank arbiter`` class, ``grid_state[0]`` or ``frame_settings[53]`` to
``bank_address[56]``), through the defer logic and its buffers. No clock gate
takes an enable through the same cycle's grant: the 41 issue-edge tags of
band read stay ungated, and band read's and scheduler's classes keep
+0.128 ns or more.

The pictures ``runs/routed.png``, ``runs/routed_eco1.png`` and
``runs/routed_eco2.png`` are drawn from these layouts at 4 um a pixel.
``runs/routed_eco3.png`` is still release 1.3's eco3.

Not run here: the whole sign-off of each configuration (DRC, LVS, IR drop,
crossings, mutants and the rest), and eco3's layout and checks.
