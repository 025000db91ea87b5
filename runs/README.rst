Runs
====

Each run that decided something has a record here. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty. Up to
run 04 it is on wires estimated from the placement with ideal clocks. From
run 06 on it is on the routed layout with propagated clocks, extracted by the
router's own rules for the route step, and by the sign-off command for run
08. Before commit 0b7647f the route step's report timed the global-route
estimate, because the extraction did not reach the timer. Hold is the worse of the slow and fast corners. Area is the area of the
standard cells, macros and fill excluded.

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 10 10 9 7 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 region fences, all units fenced (stand-ins)
     - placement
     - -8.219
     - -11,131
     - -0.520
     - not run
     - not run
     - 787,471
   * - 01 region fences, channels and stages only (stand-ins)
     - placement
     - -1.257
     - -41.5
     - -0.551
     - not run
     - not run
     - 756,336
   * - 02 first synthesis, 8, 7 and 6 columns
     - synthesis
     -
     -
     -
     -
     -
     -
   * - 03 first placement, 8 columns
     - placement
     - -0.901
     - -26.76
     - -0.524
     - not run
     - not run
     - 1,509,789
   * - 03 first placement, 6 columns
     - placement
     - -0.510
     - -4.38
     - -0.441
     - not run
     - not run
     - 1,407,581
   * - 03 read registers fixed, density 0.47
     - placement
     - -0.152
     - -0.43
     - -0.503
     - not run
     - not run
     - 1,413,646
   * - 04 functional-mode report, scan enable tree kept
     - placement
     - +0.519
     - 0
     - -0.447
     - not run
     - not run
     - 1,411,590
   * - 06 before the clock-tree fixes (commit a2bae94)
     - global route
     - -0.530
     - not reported
     - -0.817
     - 0
     - not run
     - 1,266,045
   * - 06 SRAM leaf buffers, trunks on Metal4 and Metal5
     - detailed route
     - +0.047
     - 0
     - -0.289
     - 0
     - 0
     - 1,281,157
   * - 06 ties split, fences dropped before the tree (commit 0b7647f)
     - detailed route
     - +0.767
     - 0
     - +0.035
     - 0
     - 0
     - 1,247,511
   * - 07 outline at 46%, port buffers (commit 1c5d39f)
     - detailed route
     - +0.696
     - 0
     - +0.074
     - 0
     - 0
     - 1,261,108
   * - 08 full sign-off of the run-07 layout (sign-off extraction)
     - GDS, sign-off
     - +0.637
     - 0
     - +0.079
     - 0
     - 0 (kit deck)
     - 1,261,108
   * - 09 base signed off, clean clone of commit 2e91e99 (sign-off extraction)
     - GDS, SIGNOFF PASS
     - +0.637
     - 0
     - +0.079
     - 0
     - 0 (kit deck)
     - 1,261,108
   * - 10 eco1 on the run-09 database (sign-off extraction, no decks)
     - detailed route, sign-off FAIL
     - -0.053
     - -0.053
     - +0.079
     - 0
     - 0 (router)
     - 1,261,900
   * - 11 eco1 layout D, start parasitics, sizing-only repair (sign-off extraction)
     - GDS, sign-off FAIL
     - -0.157
     - -0.281
     - +0.079
     - 0
     - 0 (kit deck)
     - 1,261,578
   * - 11 eco2 on layout D (sign-off extraction)
     - GDS, sign-off FAIL
     - -0.158
     - -0.284
     - +0.079
     - 0
     - 0 (kit deck)
     - 1,264,490
   * - 11 eco1 layout F, start from OpenROAD extraction (sign-off slack check)
     - detailed route, partial sign-off
     - +0.151
     - 0
     - +0.079
     - 0
     - 0 (router)
     - 1,261,583
   * - 11 eco2 on layout F (sign-off slack check)
     - detailed route, partial sign-off
     - +0.150
     - 0
     - +0.079
     - 0
     - 0 (router)
     - 1,264,495
   * - 12 release 1.0, base (sign-off extraction)
     - GDS, SIGNOFF PASS (release)
     - +0.637
     - 0
     - +0.079
     - 0
     - 0 (kit deck)
     - 1,261,108
   * - 12 release 1.0, eco1 layout F (sign-off extraction)
     - GDS, SIGNOFF PASS (release)
     - +0.151
     - 0
     - +0.079
     - 0
     - 0 (kit deck)
     - 1,261,583
   * - 12 release 1.0, eco2 (sign-off extraction)
     - GDS, SIGNOFF PASS (release)
     - +0.150
     - 0
     - +0.079
     - 0
     - 0 (kit deck)
     - 1,264,495
   * - 13 clock check on the release 1.0 layouts (sign-off style extraction)
     - check-clocks, no new layout
     - +0.637
     - 0
     - +0.079
     - 0
     - 0 (kit deck)
     - 1,261,108
   * - 14 gated base (sign-off extraction, slack, electrical, power and clocks)
     - GDS, partial sign-off
     - +0.948
     - 0
     - +0.047
     - 0
     - not run
     - 1,190,624
   * - 15 gated base, record run (sign-off extraction)
     - GDS, SIGNOFF PASS (record)
     - +0.948
     - 0
     - +0.047
     - 0
     - 0 (kit deck)
     - 1,190,624
   * - 15 gated eco1 (sign-off extraction)
     - GDS, SIGNOFF PASS (record)
     - +0.358
     - 0
     - +0.047
     - 0
     - 0 (kit deck)
     - 1,191,000
   * - 15 gated eco2 (sign-off extraction)
     - GDS, SIGNOFF PASS (record)
     - +0.358
     - 0
     - +0.047
     - 0
     - 0 (kit deck)
     - 1,193,900
   * - 16 release 1.1, base (sign-off extraction)
     - GDS, SIGNOFF PASS (release)
     - +0.948
     - 0
     - +0.047
     - 0
     - 0 (kit deck)
     - 1,190,624
   * - 16 release 1.1, eco1 (sign-off extraction)
     - GDS, SIGNOFF PASS (release)
     - +0.358
     - 0
     - +0.047
     - 0
     - 0 (kit deck)
     - 1,191,027
   * - 16 release 1.1, eco2 (sign-off extraction)
     - GDS, SIGNOFF PASS (release)
     - +0.358
     - 0
     - +0.047
     - 0
     - 0 (kit deck)
     - 1,193,859
   * - 17 A: gates without leaf buffers (sign-off extraction, partial)
     - GDS, clocks failed
     - +0.909
     - 0
     - +0.075
     - 0
     - not run
     - 1,179,932
   * - 17 B: tree of ``buf_2`` and ``buf_4`` only
     - global route, stopped
     - -0.659
     - not run
     - +0.101
     - 0
     - not run
     - 1,196,143
   * - 18 four-state runs of the run-16 netlists
     - simulation
     -
     -
     -
     -
     -
     -
   * - 19 spare islands in the base (release 1.2's base)
     - sign-off slack, electrical, power
     - +0.419
     - 0
     - +0.035
     - 0
     - 0
     - 1,208,280
   * - 20 eco3 on the spares, metal-only
     - routed, equivalence
     - +0.369 (router)
     - 0
     - +0.058 (router)
     - 0
     - 0
     - 1,211,486
   * - 21 release 1.2, base
     - sign-off, PASS
     - +0.419
     - 0
     - +0.035
     - 0
     - 0
     - 1,208,280
   * - 21 release 1.2, eco1 / eco2
     - sign-off, PASS
     - +0.087 / +0.086
     - 0
     - +0.035
     - 0
     - 0
     - 1,208,668 / 1,211,486
   * - 21 release 1.2, eco3
     - sign-off, FAIL (electrical, frozen layers)
     - +0.086
     - 0
     - +0.035
     - 0
     - 0
     - 1,211,486
   * - 22 eco3 with held wiring
     - sign-off, PASS
     - +0.080
     - 0
     - +0.035
     - 0
     - 0
     - 1,211,486
   * - 23 release 1.2, base / eco1 / eco2 / eco3
     - sign-off, release, PASS
     - +0.419 / +0.087 / +0.086 / +0.080
     - 0
     - +0.035
     - 0
     - 0
     - 1,208,280 / 1,208,668 / 1,211,486 / 1,211,486
   * - 24 release 1.2 at 133 MHz, base / eco1 / eco2 / eco3 (slack only)
     - sign-off slack, FAIL
     - -0.414 / -0.746 / -0.747 / -0.753
     - -8.4 / -20.3 / -20.3 / -21.0
     - +0.035
     - 0
     - not run
     - 1,208,280 / 1,208,668 / 1,211,486 / 1,211,486
   * - 25 built to 133 MHz, base / eco1 / eco2 / eco3, at 120 MHz
     - record checks, passed
     - +1.076 / +1.076 / +0.917 / +0.917
     - 0
     - +0.027
     - 0
     - 0 (router)
     - 1,213,220 / 1,213,590 / 1,216,440 / 1,216,440
   * - 25 the same layouts at 133 MHz
     - record checks, passed
     - +0.331 / +0.331 / +0.084 / +0.084
     - 0
     - +0.027
     - 0
     - 0 (router)
     - 1,213,220 / 1,213,590 / 1,216,440 / 1,216,440
   * - 26 release 1.3, base / eco1 / eco2 / eco3, 120 MHz and 133 MHz
     - sign-off, release, PASS (8 configurations)
     - +1.076 / +1.076 / +0.917 / +0.917 and +0.331 / +0.331 / +0.084 / +0.084
     - 0
     - +0.027
     - 0
     - 0
     - 1,213,220 / 1,213,590 / 1,216,440 / 1,216,440
   * - 27 release 1.3's base by power, both grades (no change)
     - sign-off power runs of run 26's record, read again
     - +1.076 and +0.331
     - 0
     - +0.027
     - 0
     - 0
     - 1,213,220
   * - 28 release 1.4's base, band read and settings gated, 120 MHz and 133 MHz
     - sign-off slack, electrical and power
     - +0.965 and +0.132
     - 0
     - +0.088
     - 0
     - 0
     - not read
   * - 29 eco1 and eco2 made again on release 1.4's base (eco3's proof did not end), 120 MHz and 133 MHz
     - record checks
     - eco1 +0.912 and +0.079, eco2 +0.904 and +0.071
     - 0
     - +0.088
     - 0
     - not run
     - 1,219,897 and 1,222,650
   * - 30 whole sign-off of release 1.4's base, 120 MHz and 133 MHz
     - GDS, SIGNOFF PASS at both grades
     - +0.965 and +0.132
     - 0
     - +0.088
     - 0
     - 0
     - 1,219,297
   * - 31 release 1.5: mended RTL, every level laid out again, whole sign-off of the base and eco1 at both grades and of eco2 and eco3 at 133 MHz
     - GDS, SIGNOFF PASS at every run (eco2 and eco3 at 120 MHz: record checks)
     - base +1.242 and +0.409, eco1 +0.924 and +0.091, eco2 and eco3 +0.922 and +0.089
     - 0
     - +0.029
     - 0
     - 0
     - 1,210,985
   * - 32 release 1.5, base / eco1 / eco2 / eco3, 120 MHz and 133 MHz
     - sign-off, release, PASS (8 configurations)
     - +1.242 / +0.924 / +0.922 / +0.922 and +0.409 / +0.091 / +0.089 / +0.089
     - 0
     - +0.029
     - 0
     - 0
     - 1,210,985 / 1,212,164 / 1,215,831 / 1,215,831

Run 05 records the equivalence jobs on the run-04 netlist. Runs 08, 09, 12,
15, 16, 21, 22, 23, 26, 30, 31 and 32 record the full sign-off runs, whose own figures are in ``runs/08_signoff.rst`` and
in ``runs/signoff.csv``, which the sign-off command writes (``--record``). From run 24
on, the same layouts are timed at both grades, 120 MHz and 133 MHz.

Hold before run 06 is not repaired, because placement does not repair hold.
The router's violations count its own checks after detailed routing; the
sign-off DRC of the kit's rule deck is given in run 08.
