r07 The grouped tracklet search laid out in the frozen outline
==============================================================

The tracklet builder was redesigned after the freeze (review row I-1): seeds of one bin are
searched as a group, with ten slots in each of three pipelined row stages, from the seed's own
bin. Synthesis counts 50,435 cells, 49,133 without buffers and ties, with 16,950 registers,
against 40,333 and 13,997 at the freeze. The builder alone grew from 3,821 to 13,893 cells.
The outline, pin sides, taps and macro places stayed as frozen. ``make all`` took the design
from synthesis to the merged GDS in about 8 minutes on 8 threads.

Three layouts decided this closure. Each is the flow of the commit named, from the same RTL
(commit 0aa591a).

r07a, the first layout (commit 0902383)
---------------------------------------

The placed design fills 60.9% of the core (52.0% at the freeze), and the floorplan check now
allows up to 65%. Global route left no overflow and detailed route no marker. A full
sign-off with ``--record`` judged every layout group and passed them all:

.. code-block:: text

    PASS  slack        63 of 63 items passed, 814 s
    PASS  electrical   28 of 28 items passed, 783 s
    PASS  power        4 of 4 items passed, 1488 s
    PASS  ir           2 of 2 items passed, 1943 s
    PASS  lvs          11 of 11 items passed, 2105 s
    PASS  drc          3 of 3 items passed, 2608 s
    figures: setup_slack_ns=0.315486 hold_slack_ns=0.09967 power_mw=168.813

Bench, coverage and mutants failed only on rows of the old pending list, which the new builder
had emptied, and the gate-level run of ``core_reset`` read a case that was being regenerated
at the same time. Both were cleared before the next run.

The project's EM check then failed. The peak workload is now judged over its steady state
only (from 219,949 to 241,375 ns), so its power rose from 54.7 mW, which r05 averaged over a
run that mostly loaded the map, to 168.8 mW:

.. code-block:: text

    Via4         1.347   0.0144 mA a cut  VDD: 0.01945 mA a cut of 0.0361 um2, 90 cuts at (3584.55, 884.37)
    EM FAIL: Via4 above 0.70 of the LEF limit

The Via4 arrays between the SRAMs' Metal5 straps and their Metal4 supply pins carried it. In
the point buffer row they carried 91 mA in all, where the four buffers draw about 6.5 mA. The
drop analysis takes each macro's pins as one node, and every TopMetal1 strap over a macro
joined its Metal5 straps, so the grid's own current ran from one TopMetal1 strap through the
SRAM to the next.

r07b, one feed per SRAM (commit d664490)
----------------------------------------

``flow/pdn.tcl`` now keeps the TopVia1 cuts of each rail under the one TopMetal1 strap
nearest each SRAM's middle and removes the others (20 to 24 arrays a macro). Sign-off's power
and ir groups on the new layout, and the EM check on them:

.. code-block:: text

    Via4         0.871   0.0144 mA a cut  VDD: 0.01257 mA a cut of 0.0361 um2, 60 cuts at (2986.55, 638.67)
    TopVia1      0.158    0.247 mA a cut  VDD: 0.03892 mA a cut of 0.1764 um2, 55 cuts at (1085.08, 638.67)
    VDD      7.03 mV at the workload,    8.79 mV (0.73%) at 1.25 times

The through current was gone, and the worst array was now a bank's, on the pin right under
its feed, which takes most of the bank's own 5.5 mA at 1.25 times.

r07c, wider Metal5 straps over the SRAMs
----------------------------------------

Metal5 straps over the SRAMs went from 5 to 7 um, which gives each array 1.4 times the cuts
and keeps Metal5 over the SRAMs at 56%, under the kit's density limit of 60%. This layout
is the one that run r08 signed off, and its figures below are r08's.

============================  =========  =========  =========
Figure                        r07a       r07b       r07c
============================  =========  =========  =========
Setup slack, slow (ns)        +0.315     n/a        +0.393
Hold slack, fast (ns)         +0.100     n/a        +0.055
Power, steady peak (mW)       168.8      168.7      170.7
Via4, share of LEF limit      1.347      0.871      0.652
Static drop at 1.25 x         0.69%      0.77%      0.77%
============================  =========  =========  =========

Not run in r07b: every sign-off group but power and ir.
