r24 The lane's own bin start: releases 1.5 and 2.2
==================================================

A stop written while the front end was silent counted a bin error in every lane of both blocks (review row A-7). This
run mends the lane in the RTL that both blocks share, lays both blocks out anew with the flow, records their figures
and signs them off in one release run. The layouts and recorded figures come from the working build at commit
bddd133 (the mend) and e04852d (the records), the release run from a clean clone of commit e04852d.

.. image:: layout.png
   :width: 800

``tcf``'s routed layout of release 1.5 (``make picture``; the straps themselves are not drawn).

Cause
-----

After 256 cycles without a sample a stopping lane takes a bin start of its own (``quiet_start``), which enters the
input register as a zero sample with the bin start flag. The pad counter then set the count to 1, as for a bin start
of the front end, and the bin-length check runs while the lane is stopped. The front end's next ``bin_start`` sample
therefore found a bin of 1 sample after whole bins, or of 1 + P - m samples after a cut at m, and counted it short.

Mend
----

The input register carries a flag of its own, ``in_own``, set with the lane's own bin start, and the pad count goes
to P + 1 after it, the value with which it waits for a bin start after reset. The samples after it are then neither
counted nor checked until the front end's next ``bin_start`` sample, which starts a bin and is not an error. A bin
that the stop cut still counts once, at the lane's own bin start, as the specification states. Nothing else of the
lane changes: the stop bound, the bins evaluated at a stop, the restart at the next frame's bin 0 and ``TIME_BIN``
(which counts the lane's own bin start). The change is the ``tcf_lane.sv`` part of ``fix/10-rtl.patch``; it adds one
register to each lane, four to each block (17,101 registers in ``tcf``, 19,753 in ``tcf28``).

The bench
---------

Two runs of the builder bench (``tb/builder``) give the two inputs with exact counts of ``BIN_ERROR_0`` to ``_3``.
``stop_whole_bins`` sends four frames of eight whole bins, a single sample of 400 in bin 3 of each lane, each followed
by silence with run = 0 written 100 cycles into it; run = 1 is written 200 cycles before the first frame and 1, 200
and 500 cycles before the next three. Each count must read 0 after every frame, ``TIME_BIN`` 8 less the run's first
frame bin, the clusters and the tracklet of each frame must be right, and a frame that comes 150 cycles or more after
run = 1 must start its run at its bin 0. ``stop_mid_bin`` sends whole bins 0 to 5, the first m samples of bin 6 and
700 cycles of silence with run = 0 written 100 cycles into it, then the rest of bin 6 and bins 7 and 8, at m = 3, P/2
and P - 4; each round must add exactly 1 to each count, read once the lanes have stopped and again after the last bin.

On the RTL of releases 1.4 and 2.1 (commit 5ecf2b7, before the mend), ``make sim-builder
BUILDER_RUNS="stop_whole_bins stop_mid_bin silent_stop"`` gave on both blocks::

    stop_whole_bins_tcf: BENCH FAIL stop_whole_bins: BIN_ERROR_0 reads 1 after frame 1 and its stop, expected 0 (0 s)
    stop_mid_bin_tcf: BENCH FAIL stop_mid_bin: BIN_ERROR_0 reads 2 after the rest of the cut bin and two whole bins, m = 3, expected 1 (1 s)
    silent_stop_tcf: BENCH PASS (0 s)
    stop_whole_bins_tcf28: BENCH FAIL stop_whole_bins: BIN_ERROR_0 reads 1 after frame 1 and its stop, expected 0 (0 s)
    stop_mid_bin_tcf28: BENCH FAIL stop_mid_bin: BIN_ERROR_0 reads 2 after the rest of the cut bin and two whole bins, m = 3, expected 1 (0 s)
    silent_stop_tcf28: BENCH PASS (1 s)

With the mend (commit bddd133) all seven runs of ``make sim-builder`` pass on both blocks::

    stop_whole_bins: BIN_ERROR_0 to _3 read 0 after each of 4 frames, run = 1 written 200, 1, 200 and 500 cycles before them; runs from frame bins 0, 1, 0, 0
    stop_mid_bin: BIN_ERROR_0 to _3 read 1, 2 and 3 after the rounds at m = 3, 10 and 16, both once stopped and after the next bins, every tracklet right
    stop_mid_bin: BIN_ERROR_0 to _3 read 1, 2 and 3 after the rounds at m = 3, 14 and 24, both once stopped and after the next bins, every tracklet right

(the last line is ``tcf28``'s). ``make sim-builder-bad`` still sees every run fail on the sources without ``fix/``;
the two new runs fail there because the stop in the silence never completes (``STATUS`` not idle 377 cycles after
the last sample).

Layouts
-------

Both blocks were laid out by ``make tcf-gds`` and ``make BLOCK=tcf tcf28-gds`` side by side from an empty build
folder in the working build, in about 2 minutes each, with the settings of releases 1.4 and 2.1. The router left no
violation and no antenna violation on either. The routed DEFs were ``5fec90856171...`` (``tcf``) and
``d7027660dd03...`` (``tcf28``), the same in the clean clone of the release run.

================================  =======================  =======================
Figure (r24a ``tcf``, r24b        ``tcf`` 1.5              ``tcf28`` 2.2
``tcf28``, r24 release run)
================================  =======================  =======================
Setup, ``clk_core`` (slow)        +0.341 ns                +0.109 ns
Hold (fast)                       +0.129 ns                +0.131 ns
Worst setup path                  lane 3's valid count     lane 3's history into
                                  into its window gate     its window gate
Setup, ``clk_axi`` (slow)         +1.366 ns                +1.410 ns
Synthesized cells, registers      52,216, 17,101           59,210, 19,753
Cell area                         1.713 mm2                1.928 mm2
Placed, routed utilization        61.5%, 66.2%             54.7%, 58.6%
Power at the peak                 174.5 mW                 184.6 mW
Drop at 1.25 times, VDD and VSS   0.53%, 0.59%             0.66%, 0.63%
Worst element, Metal1 rails       0.644 (Via4), 0.352      0.633 (Via4), 0.572
Clock insertion, slow, mean       2.90 ns                  2.92 ns
================================  =======================  =======================

Releases 1.4 and 2.1 had +0.224 and +0.262 ns of setup, 179.5 and 183.1 mW, and Metal1 rails at 0.476 and 0.345.
``tcf28``'s setup margin is smaller on a path of high fanout in lane 3 and its rails read higher, with the same
grid, since the figure follows the placement (row A-6); both pass.

Runs
----

r24a and r24b, in the working build: ``signoff run signoff/tcf.toml --record --only
size,bench,structure,placement,routing,slack,power,exceptions,corners,record`` and the same on ``signoff/tcf28.toml``,
one after the other at ``-j 6`` (separate ``--out``), all nine groups passing on each; the figures were committed
(e04852d).

r24, the release run: ``make signoff RECORD=--release`` in a clean clone of e04852d placed next to the project so
that the lock is compared. Layouts of both blocks in 2 minutes, then ``tcf28``'s sign-off and own checks, then
``tcf``'s, 50 minutes in all; the memory log read a peak of 43.3 GiB on the machine and 25.3 GiB for the sign-offs,
since the DRC with the kit's extra rules ran in the working build at the same time. Both gave ``SIGNOFF PASS``, 30
passed, and every own check passed on each: EM and taps, scan shift, four-state reset and BIST on the final netlist,
the hand-off views (``HANDOFF PASS``), the floorplan checks on the placed and the routed layout, and each check
failing on its bad input. ``make handoff`` and ``make tcf28-handoff`` then built the remaining views in the same
clone, from which ``scripts/handoff_tables.py`` printed the tables of the integration notes. The own bench kept the
survivors of releases 1.4 and 2.1: ``tcf``'s mutant 12, and ``tcf28``'s control mutants 90, 97 and 108. Sign-off's
coverage, from the own bench, reads 99.2% of lines and 98.0% of branches on both; the lane's own bin start and the
pad count after it are among the branches that the own bench does not reach.

The release bars leave the kit's extra DRC rules out at this size. In the working build, ``signoff run
signoff/tcf.toml -j 4 --only drc`` gave ``PASS  drc  3 of 3 items passed, 4492 s``, with only the notes that the
SRAMs are black boxes and density was not checked. ``signoff run signoff/tcf28.toml -j 4 --only drc``, started once the release run's layouts were done,
gave ``PASS  drc  3 of 3 items passed, 5589 s`` with the same notes.

``tcf``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  crossings    4 of 4 items passed, 142 s
    PASS  grid         7 of 7 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  parasitics   3 of 3 items passed, 338 s
    PASS  electrical   28 of 28 items passed, 340 s
    PASS  corners      15 of 15 items passed, 343 s
    PASS  macros       11 of 11 items passed, 345 s
    PASS  slack        63 of 63 items passed, 352 s
    PASS  power        4 of 4 items passed, 450 s
    PASS  gatesim      24 of 24 items passed, 530 s
    PASS  exceptions   3 of 3 items passed, 580 s
    PASS  constrained  26 of 26 items passed, 580 s
    PASS  clocks       24 of 24 items passed, 581 s
    PASS  sdc          30 of 30 items passed, 582 s
    PASS  routing      6 of 6 items passed, 620 s
    PASS  rtl          7 of 7 items passed, 637 s
    PASS  ir           2 of 2 items passed, 800 s
    PASS  mutants      2 of 2 items passed, 864 s
    PASS  lvs          11 of 11 items passed, 952 s
    PASS  drc          3 of 3 items passed, 1060 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tcf: 30 passed; not applicable: frozen, rebuilt, levels, faults

``tcf28``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  crossings    4 of 4 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  macros       11 of 11 items passed, 390 s
    PASS  parasitics   3 of 3 items passed, 564 s
    PASS  electrical   28 of 28 items passed, 564 s
    PASS  corners      15 of 15 items passed, 572 s
    PASS  slack        63 of 63 items passed, 574 s
    PASS  power        4 of 4 items passed, 583 s
    PASS  rtl          7 of 7 items passed, 683 s
    PASS  gatesim      24 of 24 items passed, 759 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  exceptions   3 of 3 items passed, 1047 s
    PASS  clocks       24 of 24 items passed, 1049 s
    PASS  constrained  26 of 26 items passed, 1049 s
    PASS  sdc          30 of 30 items passed, 1050 s
    PASS  lvs          11 of 11 items passed, 1210 s
    PASS  routing      6 of 6 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  mutants      2 of 2 items passed, 1484 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tcf28: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lines of ``build/checks/em/report.txt`` of the release run, ``tcf``::

    Supply grid at 1.25 times the current of the workload (+test=peak_eco3, 174.5 mW) in build/signoff/full

    layer        ratio       limit  worst
    Metal1       0.352     0.44 mA        VDD: 0.155 mA across 0.44 um at x = 491.93, y 400.46 to 400.9
    Via1         0.448   0.0144 mA a cut  VSS: 0.006471 mA a cut of 0.0361 um2, 29 cuts at (1135.08, 601.02)
    Via4         0.644   0.0144 mA a cut  VDD: 0.0093 mA a cut of 0.0361 um2, 84 cuts at (2986.55, 638.67)
    TopMetal2    0.047      192 mA        VDD: 9.049 mA across 12 um at y = 198.375, x 0 to 12
    TopMetal2 taps
    net        x um      y um        mA
    VDD        5.00    233.38    35.240
    VDD        5.00    564.75    33.533
    VDD        5.00    896.13    29.219
    VDD     4062.52    233.38    28.752
    VDD     4062.52    564.75    28.303
    VDD     4062.52    896.13    26.781
    VDD                 total   181.828
    VSS        5.00     67.69    29.394
    VSS        5.00    399.06    33.931
    VSS        5.00    730.45    34.675
    VSS     4062.52     67.69    25.650
    VSS     4062.52    399.06    28.115
    VSS     4062.52    730.45    30.054
    VSS                 total   181.819
    VDD      5.13 mV at the workload,    6.41 mV (0.53%) at 1.25 times, worst at u_map.g_bank\[4\].u_bank.u_sram (2432.32, 398.692)
    VSS      5.66 mV at the workload,    7.08 mV (0.59%) at 1.25 times, worst at u_map.g_bank\[3\].u_bank.read_data\[34\]$_DFF_P_ (1952.1, 630.957)

``tcf28``::

    Supply grid at 1.25 times the current of the workload (+test=peak_p28, 184.6 mW) in build/tcf28/signoff/full

    layer        ratio       limit  worst
    Metal1       0.572     0.44 mA        VDD: 0.2519 mA across 0.44 um at x = 3369.53, y 491.18 to 491.62
    Via1         0.512   0.0144 mA a cut  VSS: 0.007398 mA a cut of 0.0361 um2, 29 cuts at (2835.08, 487.62)
    Via4         0.633   0.0144 mA a cut  VSS: 0.009146 mA a cut of 0.0361 um2, 84 cuts at (2635.8, 759.33)
    TopMetal2    0.052      192 mA        VDD: 10.05 mA across 12 um at y = 236.835, x 0 to 12
    TopMetal2 taps
    net        x um      y um        mA
    VDD        5.00    236.84    39.175
    VDD        5.00    603.50    37.001
    VDD        5.00    970.15    30.446
    VDD     4485.40    236.84    28.616
    VDD     4485.40    603.50    28.937
    VDD     4485.40    970.15    28.134
    VDD                 total   192.310
    VSS        5.00     53.51    33.383
    VSS        5.00    420.17    37.781
    VSS        5.00    786.83    36.341
    VSS     4485.40     53.51    26.104
    VSS     4485.40    420.17    28.361
    VSS     4485.40    786.83    30.331
    VSS                 total   192.302
    VDD      6.36 mV at the workload,    7.96 mV (0.66%) at 1.25 times, worst at u_tcf.u_centroid.u_time_divider.held_remainder\[4\]\[10\]$_DFF_P_ (1854.77, 121.451)
    VSS      6.07 mV at the workload,    7.59 mV (0.63%) at 1.25 times, worst at rebuffer14632 (2386.54, 578.01)
