r23 Wider TopMetal2 straps of tcf and the release run of 1.4 and 2.1
=====================================================================

In r22 ``tcf``'s release 1.4 layout passed sign-off, but the own EM check failed: a Metal1 ``VSS`` rail read 0.964
of the LEF limit at 1.25 times the peak, on the 1.4 um of rail between the supply pins of two flops at x = 3,221 um,
y = 442 um (review row A-6). This run widens ``tcf``'s TopMetal2 straps and then makes the release run of both
blocks. The layout figures come from the working build at commit 66fc419 and the release run from a clean clone of
commit cc0b0ea.

.. image:: layout.png
   :width: 800

``tcf``'s routed layout with the wider straps (``make picture``; the straps themselves are not drawn).

Cause
-----

No cell near the rail draws more than 0.09 mA at 1.25 times (the largest standard cell of the block, a clock buffer,
draws 0.088 mW at the workload), yet the segment carried 0.42 mA. The sign-off's drop analysis writes the rail's
voltage flat under each cell and in steps between cells: the ``VSS`` node voltages were 5.416 mV left of the segment
and 5.285 mV right of it, and the rail segments on either side carried about 1 uA. The solver joins the rail nodes
under each cell's supply pin, so a run of abutting cells forms a near-zero path along the rail, and the short gaps
between cell pins take the whole voltage step. The step comes from the grid: along y = 442 um the ``VSS`` rail fell
from 6.44 mV at x = 2,917 um to 3.63 mV at x = 3,500 um, the fall of the TopMetal2 strap below it (two bars of
23.5 um carrying about 15 mA there), which the TopMetal1 stacks pass to the rail every 100 um. The rail's figure
therefore grows with the fall along the straps, and its place depends on the placement. ``tcf28``, with 99 um
straps, read 0.412 in r17 and 0.345 in r22.

Fix
---

Each TopMetal2 strap of ``tcf`` is now 99 um, three bars of 29 um with 6 um slits, as in ``tcf28``. The taps stay
53 um wide at release 1.3's places, which the chip's integration reads, and each strap keeps its tap's centre
(``flow/pdn.tcl``, ``tm2_tap_width``). ``tcf28`` sets its tap width to its strap width, and its layout is unchanged:
its routed DEF is ``5fa8822f842b...`` before and after. The placement of ``tcf`` changed with the grid (routed DEF
``ab24fa74e006...``, the same in the working build and the clean clone).

=================================  ========================  ========================
Figure (``tcf``, 1.25 times)       53 um straps, r22         99 um straps, r23
=================================  ========================  ========================
Metal1 rails                       0.964                     0.476
Worst element                      0.964 (Metal1)            0.642 (a bank's Via4)
Via1 to Via3 stacks                0.511                     0.484
TopMetal2                          0.255                     0.050
Drop, VDD and VSS                  0.92%, 0.93%              0.57%, 0.59%
Tap currents                       26.1 to 34.9 mA           26.2 to 36.9 mA
Setup, hold                        +0.030 ns, +0.139 ns      +0.224 ns, +0.072 ns
Power at the peak                  174.0 mW                  179.5 mW
Cell area                          1.692 mm2                 1.760 mm2
=================================  ========================  ========================

The new placement took more repair buffers and decap cells (1.760 mm2 of cells against 1.692), and its power at
the peak is 3% higher. Setup is better: the worst path is now a reset
recovery into lane 1's ``bin_count[11]`` (+0.224 ns), and the worst ``clk_core`` data path has +0.259 ns. Hold is
least in ``shift``, the removal of ``rst_axi_n`` at ``u_axi_slave.req_valid`` (+0.072 ns at the fast corner); in
``func`` it is +0.131 ns.

Lines of ``build/checks/em/report.txt`` of the release run (``tcf``), the taps' totals only::

    Supply grid at 1.25 times the current of the workload (+test=peak_eco3, 179.5 mW) in build/signoff/full
    
    Current density, worst segment per layer (fails above 0.70 of the LEF limit)
    layer        ratio       limit  worst
    Metal1       0.476     0.44 mA        VSS: 0.2096 mA across 0.44 um at x = 3230.33, y 442.04 to 442.48
    Via1         0.484   0.0144 mA a cut  VDD: 0.006987 mA a cut of 0.0361 um2, 29 cuts at (785.08, 446.04)
    Via4         0.642   0.0144 mA a cut  VDD: 0.009272 mA a cut of 0.0361 um2, 84 cuts at (2986.55, 638.67)
    TopMetal2    0.050      192 mA        VDD: 9.514 mA across 12 um at y = 198.375, x 0 to 12
    TopMetal2 taps
    VDD                 total   186.941
    VSS                 total   186.935
    VDD      5.46 mV at the workload,    6.83 mV (0.57%) at 1.25 times, worst at rebuffer5055 (1849.07, 438.148)
    VSS      5.63 mV at the workload,    7.03 mV (0.59%) at 1.25 times, worst at u_corrector.point\[1\]\[20\]$_DFF_P_ (2111.46, 615.837)
    EM PASS: every supply wire and via at or below 0.70 of the LEF limit

Runs
----

r23a, in the working build: ``signoff run signoff/tcf.toml --only grid,power,slack,electrical,clocks`` and ``--only
ir`` (separate ``--out``), then ``scripts/check_em.py`` on the ir run, ``EM PASS``. The figures that moved were then
recorded with ``--record --only size,bench,structure,placement,routing,slack,power,exceptions,corners,record`` and
committed (cc0b0ea).

r23, the release run: ``make signoff RECORD=--release`` in a clean clone of cc0b0ea placed next to the project so
that the lock is compared. Layouts of both blocks in 4 minutes, then ``tcf28``'s sign-off and own checks, then
``tcf``'s, 77 minutes in all, with a peak of 25.8 GiB of memory (``build/signoff-mem.log``). Both gave ``SIGNOFF
PASS``, 30 passed, and every own check passed on each: EM and taps, scan shift, four-state reset and BIST on the final
netlist, the hand-off views (``HANDOFF PASS``), the floorplan checks on the placed and the routed layout, and each
check failing on its bad input. ``make handoff`` and ``make tcf28-handoff`` then built the remaining views in the
same clone, from which ``scripts/handoff_tables.py`` printed the tables of the integration notes. Both blocks' own
bench kept the survivors of r22: ``tcf``'s mutant 12, and ``tcf28``'s control mutants 90, 97 and 108.

An earlier release run of ``tcf28`` alone, in a clone of commit 19998b1 outside the project's folder, also passed
(29 passed, the lock not compared for want of the locked limits beside the clone).

The release bars leave the kit's extra DRC rules out at this size. They ran on ``tcf``'s new layout in the working
build (``signoff run signoff/tcf.toml --only drc``): ``PASS  drc  3 of 3 items passed, 8602 s``, with only the
notes that the SRAMs are black boxes and density was not checked. On ``tcf28``'s layout, the same DEF, they passed in
r22.

``tcf``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  placement    3 of 3 items passed, 57 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  antenna      1 of 1 items passed, 161 s
    PASS  crossings    4 of 4 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 346 s
    PASS  macros       11 of 11 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 540 s
    PASS  electrical   28 of 28 items passed, 541 s
    PASS  corners      15 of 15 items passed, 549 s
    PASS  slack        63 of 63 items passed, 551 s
    PASS  exceptions   3 of 3 items passed, 871 s
    PASS  constrained  26 of 26 items passed, 872 s
    PASS  clocks       24 of 24 items passed, 872 s
    PASS  sdc          30 of 30 items passed, 874 s
    PASS  routing      6 of 6 items passed, 1125 s
    PASS  gatesim      24 of 24 items passed, 1194 s
    PASS  power        4 of 4 items passed, 1225 s
    PASS  rtl          7 of 7 items passed, 1290 s
    PASS  ir           2 of 2 items passed, 1462 s
    PASS  mutants      2 of 2 items passed, 1499 s
    PASS  lvs          11 of 11 items passed, 1563 s
    PASS  drc          3 of 3 items passed, 1807 s
    N/A   levels       no macro is a hardened block with a gds and no netlis
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tcf: 30 passed; not applicable: frozen, rebuilt, levels, fa

``tcf28``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  placement    3 of 3 items passed, 89 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 203 s
    PASS  grid         7 of 7 items passed, 209 s
    PASS  crossings    4 of 4 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  parasitics   3 of 3 items passed, 642 s
    PASS  electrical   28 of 28 items passed, 643 s
    PASS  corners      15 of 15 items passed, 653 s
    PASS  slack        63 of 63 items passed, 655 s
    PASS  gatesim      24 of 24 items passed, 951 s
    PASS  exceptions   3 of 3 items passed, 977 s
    PASS  constrained  26 of 26 items passed, 979 s
    PASS  clocks       24 of 24 items passed, 980 s
    PASS  sdc          30 of 30 items passed, 981 s
    PASS  power        4 of 4 items passed, 1056 s
    PASS  macros       11 of 11 items passed, 1086 s
    PASS  rtl          7 of 7 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 1391 s
    PASS  routing      6 of 6 items passed, 1416 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  lvs          11 of 11 items passed, 1909 s
    PASS  drc          3 of 3 items passed, 2094 s
    N/A   levels       no macro is a hardened block with a gds and no netlis
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tcf28: 30 passed; not applicable: frozen, rebuilt, levels, 

Not done
--------

No test for ``tcf``'s surviving mutant 12 was written. The kit's density rules and the stricter antenna deck were
not run. ``make signoff`` without ``RECORD=--release``, which runs the extra DRC rules in each sign-off, was not run
as one command on these layouts.
