r14 Release 1.2 from a clean checkout
=====================================

The release runs were made on commit 90ca127 in a fresh clone with an empty build folder
(``/var/cache/tcf-rel12/repo``), away from the working build. Later commits change only
documents and run records.

Three earlier clones did not finish. A clone of commit 914ed23 was stopped eight minutes in,
when CI on another clean clone of that commit stopped at once on a prerequisite that
``ci.mk`` named before ``eco.mk`` had set it; fcb9478 mends only that line of ``ci.mk``. A
clone of fcb9478 had given ``SIGNOFF PASS`` on ``signoff/tcf_eco2.toml --release`` (30
passed, nothing open, 31 minutes) and had all checks of its full sign-off passed but DRC when
its machine was shut down, which ended every run; its logs were lost with the machine, so its
figures are not used here. A second clone of fcb9478 was stopped a few minutes into its full sign-off,
once the floorplan check, tried on that clone's routed and ECO 2 DEFs, stopped every scan
chain at the first hold delay cell (564 of 16,950 flops found). Commit 90ca127 lets the chain
trace pass delay cells and adds the check on the release's routed layout to ``make
signoff``; nothing that builds the layout changed.

``signoff run signoff/tcf_eco2.toml --release``
-----------------------------------------------

Started at 15:00 UTC with its own output folder (``build/signoff/release``) and eight cores,
once the full sign-off beside it had finished LVS and its mutants, with a watch that would have
stopped it below 3 GB of free memory (the least seen was 3.3 GB, while the full run's DRC
parts were loaded). It took 22 minutes (1,333 s) and gave ``SIGNOFF PASS`` with nothing open
(there is no pending list). Excerpt of its log:

.. code-block:: text

    signoff 1.6d: tcf_eco2 (block, ihp-sg13g2); logs in build/signoff/release
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  slack        63 of 63 items passed, 362 s
    PASS  frozen       11 of 11 items passed, 407 s
            note: placement: frozen.except allows 12 changes
    PASS  ir           2 of 2 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1064 s
            note: survivor 106 (control): build/eco2/src/rtl/tcf_row_advancer.sv:55: ... '!captured' ...
    PASS  rtl          7 of 7 items passed, 1158 s
            note: not a full proof: 337 of 53999 compare points rest on 20000 random cycles ...
    PASS  lvs          11 of 11 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 1320 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... bench_seeds_dropped=0 bench_tracklets_missed=0 bench_tracklet_overflow=498
             synth_cells=50733 power_mw=170.74 setup_slack_ns=0.059122 hold_slack_ns=0.054684 ...
    SIGNOFF PASS tcf_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` has nothing to compare in a clone outside the project's folder. At a release the
extra benches do not count, so the advancer's control mutant survives there: 19 of 20, where
the bar is 14. The 337 compare points of ``rtl`` that rest on random cycles are the same as
in r13; ``equiv`` proves the ECO netlist against the patched copy's synthesis. The extra
rules ran in ``make signoff`` below.

``make signoff``
----------------

Started at 14:19 UTC with six cores for the sign-off command (``SIGNOFF_CORES``), it finished
at 16:11 with exit status 0 after 1 h 52 min (6,700 s). The build from the RTL to ECO 2's
merged GDS took four minutes, the sign-off command 1 h 44 min, and the own checks with the
hand-off views eight minutes. Every database came out byte for byte equal to the working
build's: release 1.0's routed DEF (sha256 ``8a1a3c98658a...``, as in r08, r10 and r12), ECO
1's DEF (``1730847707da...``, as in r11 and r12), the patched copy's synthesis
(``48905b27ef24...``) and ECO 2's DEF (``a1b4817a54e3...``, as in r13).

.. image:: layout.png
   :width: 800

ECO 2's routed layout as this run built it (``make build/eco2/tcf_top.png`` in the clone;
supply nets hidden). The ECO's cells beside stage 3 are shown in r13's pictures.

The sign-off command on ``signoff/tcf_eco2.toml`` with the kit's extra rules (excerpt of
``build/signoff/full.log``):

.. code-block:: text

    signoff 1.6d: tcf_eco2 (block, ihp-sg13g2); logs in build/signoff/full
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  frozen       11 of 11 items passed, 560 s
            note: placement: frozen.except allows 12 changes
    PASS  slack        63 of 63 items passed, 560 s
    PASS  coverage     3 of 3 items passed, 593 s
            note: lines: 99.4% by the design's own bench alone, which is what binds at a release
            note: branches: 98.6% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 1068 s
    PASS  rtl          7 of 7 items passed, 1423 s
    PASS  lvs          11 of 11 items passed, 1600 s
    PASS  mutants      2 of 2 items passed, 1710 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 6252 s
            note: density was not checked
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tcf_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The deck ran 862 rules with the extra rules on and found no marker; every part finished. The
parts, from the logs and report files of ``build/signoff/full/drc`` (start and end in UTC):

==========  ========  ========  =========  =======
Part        Start     End       Minutes    Markers
==========  ========  ========  =========  =======
extra0      14:36     16:08     92         0
extra1      14:36     14:47     11         0
extra2      14:36     15:06     30         0
extra4      14:36     15:24     48         0
wells       14:47     14:55     8          0
front       14:55     15:06     11         0
back        15:06     15:17     11         0
extra5      15:06     15:22     16         0
extra3      15:17     15:40     22         0
==========  ========  ========  =========  =======

``extra0`` holds the kit's front-end rules (194 of the rules that its log names) and runs on
one core; it took 90 minutes (5,419 s by its log) against 2 h 42 min (9,726 s) in r12. The
largest process of ``make signoff`` held 11.0 GB.

The own checks that ``make signoff`` runs after the command, on the same layout and the ECO 2
netlist, all passed (excerpt of the clone's log):

.. code-block:: text

    EM PASS: every supply wire and via at or below 0.70 of the LEF limit
    VDD      8.70 mV at the workload,   10.88 mV (0.91%) at 1.25 times, worst at u_map.g_bank\[4\].u_bank.u_sram
    VSS      9.01 mV at the workload,   11.26 mV (0.94%) at 1.25 times, worst at rebuffer18265
    netlist build/eco2/tcf_top.v
    SCAN SHIFT PASS: 8 chains
    XPROP PASS
    MBIST PASS: 12 SRAMs written and read
    HANDOFF PASS: abstract, Liberty views and port arcs agree with the routed block
    build/checks/em_bad/check.log: fails as it should (EM FAIL: TopMetal1 above 0.70 of the LEF limit)
    build/checks/scan_bad/sim.log: fails as it should (SCAN SHIFT FAIL: 1 of 8 chains)
    PASS  scan chains: [2119, 2119, 2119, 2119, 2119, 2119, 2119, 2117] flops, 1 lockup latches
    PASS: 0 of 9 checks failed on build/place/tcf_top.def
    PASS  utilization 64.9% (cells 1659102 um2, macros 951866 um2, core 4023642 um2)
    PASS  scan chains: [2119, 2119, 2119, 2119, 2119, 2119, 2119, 2117] flops, 1 lockup latches
    PASS: 0 of 9 checks failed on build/eco2/tcf_top.def

Tap currents at 1.25 times the peak run from 25.9 to 33.9 mA, 177.9 and 177.8 mA per rail, and
the worst current density is 0.651 of the LEF limit on a Via4 array, with the Via1 to Via3
stack under the first ``VDD`` strap at 0.649: the figures of release 1.1 (r11) and of r13.

``make handoff`` and ``make check-handoff``
-------------------------------------------

Run in the clone after ``make signoff``. ``make handoff`` took 251 s: the views and the
checks' reports were up to date from ``make signoff``, and it ran the BIST and scan shift
testbenches on the delivered netlist again for the power of those modes. ``make
check-handoff`` took 5 s and passed; it compared the abstract's 321 pins with those of release
1.1's abstract, written from release 1.1's database into ``build/handoff-1.1``:

.. code-block:: text

    LEF: 321 pins of build/handoff-1.1/tcf_top.lef compared, 331 shapes
    LEF: 321 pins, 4067.52 x 1016.82 um, shapes by edge east 6, north 132, south 48, west 145, obstructions on 7 layers
    slow: clk_core insertion 3.600 ns (latest, rising)
    fast: input arcs against flat timing, largest difference +1.9 ps (setup of axi_araddr[6]), tolerance 10 ps
    fast: output arcs against flat timing, largest difference +1.5 ps (clock-to-output late of cluster_data[47]), tolerance 20 ps
    slow: input arcs against flat timing, largest difference +1.2 ps (setup of axi_araddr[7]), tolerance 10 ps
    slow: output arcs against flat timing, largest difference +7.8 ps (clock-to-output late of cluster_data[47]), tolerance 20 ps
    HANDOFF PASS: abstract, Liberty views and port arcs agree with the routed block

The tables of the integration notes were printed again from this ``build/handoff`` by
``scripts/handoff_tables.py``.

Result
------

Release 1.2 is commit 90ca127, tagged ``v1.2``. From a fresh clone of it, ``make signoff``
gave ``SIGNOFF PASS`` on ``signoff/tcf_eco2.toml`` with the kit's extra rules on and every
part finished, with every own check passing on ECO 2's layout and netlist (1 h 52 min);
``signoff run signoff/tcf_eco2.toml --release`` gave ``SIGNOFF PASS`` with nothing open (22
minutes); ``make handoff`` (251 s) and ``make check-handoff`` (5 s) passed, with the
abstract's pins equal to release 1.1's.
