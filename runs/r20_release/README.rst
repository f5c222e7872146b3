r20 Release 1.3 from a clean checkout
=====================================

Release 1.3 is ``tcf`` at 20 pads per lane with functional ECO 3 (run r19), signed off beside
``tcf28`` at release 2.0. This run made every release run in a fresh clone of commit 4622020
with an empty build folder (``/var/cache/rel13/tcf``), by shell commands outside the repository:
``make signoff RECORD=--record``, then ``signoff run signoff/tcf28.toml --release`` and ``make
tcf28-handoff tcf28-check-handoff`` once ``tcf28``'s part of ``make signoff`` had ended, then
``signoff run signoff/tcf_eco3.toml --release`` beside ``make handoff check-handoff``, and the
checksums of the routed DEFs. CI passed on a separate clean clone of the same commit with an
empty home folder (32 min 38 s, with the sign-offs running beside it).

.. image:: layout.png
   :width: 800

Release 1.3's routed layout as this run built it (``make build/eco3/tcf_top.png`` in the clone,
from the ECO 3 DEF, sha256 ``3414c0a76c11...``, byte for byte r19's). The ECO's cells lie beside
the run control in the lane band left of the middle; r19's picture shows them.

Runs
----

=============================================  ==============================================================  ==========
Run                                            Result                                                          Time
=============================================  ==============================================================  ==========
``make signoff``                               both blocks side by side, four sign-off cores each; exit 1      3 h 11 min
  ``tcf28``, ``signoff/tcf28.toml``            ``SIGNOFF FAIL tcf28: 27 passed; failed: rtl``; not
                                               applicable: lock, frozen, rebuilt, levels, faults, record
  ``tcf``, ``signoff/tcf_eco3.toml``           ``SIGNOFF FAIL tcf_eco3: 28 passed; failed: rtl``; not
                                               applicable: lock, rebuilt, levels, faults, record
  own checks of each block                     EM and taps, scan shift, four-state reset, BIST on the final
                                               netlist, hand-off views (``tcf``'s abstract pins equal to
                                               release 1.2's), floorplan placed and routed: all pass, and
                                               each fails on its bad input
``rtl`` group of ``tcf_eco3`` alone            ``PASS rtl 7 of 7 items passed``, same clone, right after the   6 min
(``--only rtl``)                               failure, with the other block's DRC still running
``signoff run signoff/tcf28.toml --release``   ``SIGNOFF PASS tcf28: 29 passed``, nothing open, ``record``     62 min
                                               compared (21 of 21)
release run of ``signoff/tcf_eco3.toml``       ``SIGNOFF PASS tcf_eco3: 30 passed``, nothing open,             53 min
                                               ``record`` compared (21 of 21), ``goals`` 11 of 11
``make handoff check-handoff``                 ``HANDOFF PASS``, abstract pins equal to release 1.2's          5 min
``make tcf28-handoff tcf28-check-handoff``     ``HANDOFF PASS``, after the release run                         6 min
=============================================  ==============================================================  ==========

The two full sign-offs failed on the ``rtl`` group alone, with every other group passing, the
kit's extra DRC rules included (862 rules, every part finished, no marker: ``drc 3 of 3`` after
10,272 s for ``tcf`` and 9,418 s for ``tcf28``). Both failures are those of review row C-1:
the next states of 1,828 registers of ``tcf`` (2,385 of ``tcf28``) differ, all through the 64
flops of the tracklet builder's ``oldest`` and ``write_pointer`` arrays, which the failing read
names after the submodule ports that they feed. Each failing folder holds a third read of the
RTL, ``read_slang-optimised``, which no passing run made; the group took 5,470 s and 7,890 s
against 2,293 s in r19a and 379 s alone. ``tcf``'s sign-off had started 16 minutes after
``tcf28``'s, when 35 GB were free because ``tcf28`` had not reached its peak, and CI ran on
another clone beside both for its first half hour, so the two sign-offs ran their heavy groups
together; the machine's memory peaked at 43.7 GiB of 47.2 (``build/signoff-mem.log``). A 16 GB
swap file was added at 20:02, when 4 GB were left, and was never used (a sample every 30 s to
the end). The layouts, sources and tools were the same as in the passing runs (``make
tool-versions``: all 9 tools as recorded), and the group alone passed in the same clone. The
release runs, which run every group but the kit's extra DRC rules, judged both blocks again.
Review row C-3 holds the finding; ``make signoff`` did not pass as a whole in this run. The release
runs ran afterwards with the two of them and the hand-off views beside each other and nothing
else, and both passed every group, ``rtl`` included (7 of 7 after 3,703 s for ``tcf28`` and
3,083 s for ``tcf``), with nothing open and ``record`` compared against the figures that
``make signoff`` had recorded. Tag ``v1.3`` was set on commit 4622020 once both had passed.

Excerpt of the release run of ``signoff/tcf_eco3.toml`` (``/var/cache/rel13/release_eco3.log``):

.. code-block:: text

    PASS  frozen       11 of 11 items passed, 732 s
    PASS  slack        63 of 63 items passed, 1106 s
    PASS  bench        16 of 16 items passed, 2211 s
    PASS  lvs          11 of 11 items passed, 2439 s
    PASS  ir           2 of 2 items passed, 2711 s
    PASS  rtl          7 of 7 items passed, 3083 s
    PASS  drc          3 of 3 items passed, 3150 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 3188 s
            note: survivor 106 (control): build/eco3/src/rtl/tcf_row_advancer.sv:55: ...
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tcf_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults

with the other 18 groups passing as in ``make signoff``.

The layouts came out byte for byte equal to the working build's:

==========================================  ================
DEF                                         sha256
==========================================  ================
release 1.0, routed (r08)                   ``8a1a3c98658a``
release 1.1, ECO 1 (r11)                    ``1730847707da``
release 1.2, ECO 2 (r13)                    ``a1b4817a54e3``
release 1.3, ECO 3 (r19)                    ``3414c0a76c11``
``tcf28``, routed (r16e)                    ``d5770d54553b``
==========================================  ================

Group lines of ``tcf``
----------------------

From ``build/signoff/full.log`` of the clone (group, items, seconds from the start):

.. code-block:: text

    PASS design 14/14 4     PASS size 2/2 24        PASS structure 7/7 98   PASS placement 3/3 212
    PASS antenna 1/1 355    PASS grid 7/7 370       PASS equiv 6/6 389      PASS crossings 4/4 397
    PASS bench 16/16 528    PASS coverage 3/3 867   PASS frozen 11/11 911   PASS macros 11/11 1583
    PASS power 4/4 2268     PASS lvs 11/11 2350     PASS routing 6/6 2583   PASS parasitics 3/3 2878
    PASS electrical 28/28   PASS corners 15/15      PASS slack 63/63 2885   PASS exceptions 3/3 3497
    PASS constrained 26/26  PASS clocks 24/24       PASS sdc 30/30 3499     PASS ir 2/2 5097
    PASS gatesim 24/24      PASS mutants 2/2 5411   FAIL rtl 5/6 5470       PASS drc 3/3 10272
    PASS goals 11/11
    SIGNOFF FAIL tcf_eco3 (not signed off): 28 passed; failed: rtl; not applicable: lock,
        rebuilt, levels, faults, record

Goals: ``cells_added`` 38 (at most 38), ``cells_removed`` 0, ``cells_moved`` 0,
``ir_drop_pct`` 0.7509 (at most 0.758), ``bench_tracklets_missed`` 0, ``bench_seeds_dropped`` 0,
``bench_tracklet_overflow`` 498. Figures: ``setup_slack_ns`` 0.059122, ``hold_slack_ns``
0.054684, ``power_mw`` 170.80, ``synth_cells`` 50,698, ``registers`` 16,958, utilization 64.9%,
cells and SRAMs 2.612 mm2, ``nets_rerouted`` 55. Coverage 99.2% of lines and 98.4% of branches by
the design's own bench (99.39% and 98.65% with the extra benches). Mutants: all 30 of 30, and 19
of 20 control mutants by the design's own bench; the survivor is 106, the row advancer's drop
handling, which only the extra bench's stall past the limit reaches, and 107 was judged
equivalent (r19 says why). ``runs/signoff.csv`` holds the recorded figures of this run
(``tcf_eco3`` rows added by ``--record``; copied from the clone).

Timing, drop, EM and taps of ``tcf``
------------------------------------

Timing by mode and corner is r19's to the picosecond (``setup_slack_ns=0.059122``,
``hold_slack_ns=0.054684``), which are also r14's for release 1.2, with the same worst setup path
(stage 3's state to the seed loader's clock gate) and the worst hold on a map bank's read
register into the cluster queue; r19 gives the table. From ``build/checks/em/report.txt`` of the
clone, EM and taps at 1.25 times the workload's 170.8 mW:

==========================  ====================  ====================
Figure                      r14 (release 1.2)     r20 (release 1.3)
==========================  ====================  ====================
Drop at the workload        8.70 / 9.01 mV        8.70 / 9.01 mV
Drop at 1.25 times          0.91% / 0.94%         0.91% / 0.94%
Worst EM element            0.651 (Via4 array)    0.651 (Via4 array)
Via1 to Via3 stack          0.649                 0.649
Taps, both rails            25.9 to 33.9 mA       25.9 to 33.95 mA
Current a rail              177.9 / 177.8 mA      177.9 / 177.9 mA
==========================  ====================  ====================

Not run or not met
------------------

- ``make signoff`` did not give ``SIGNOFF PASS`` for either block in this run: the ``rtl`` group
  failed under load as above (review row C-3, open), and ``make signoff`` was not run again; the
  release runs passed every group on the same layouts. ``tcf28``'s ``rtl`` group was not run alone.
- ``lock`` and ``record`` are N/A in ``make signoff``: the clone has no lock folder beside it,
  and ``--record`` writes the figures instead of comparing them.
- The release runs leave the kit's extra DRC rules out, as the command does for a release of
  over 10,000 cells; ``make signoff`` ran them on both blocks.
