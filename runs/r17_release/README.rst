r17 Release 2.0 from a clean checkout
=====================================

Release 2.0 is ``tcf28`` with the run-start patch, signed off beside ``tcf`` at release 1.2.
This run made every release run in a fresh clone of commit c54381f with an empty build folder,
by a shell script outside the repository: ``make signoff RECORD=--record``, then ``signoff run
signoff/tcf28.toml --release`` and ``signoff run signoff/tcf_eco2.toml --release`` side by side
with ``make handoff check-handoff`` and ``make tcf28-handoff tcf28-check-handoff``, and last the
checksums of the routed DEFs. CI passed on a separate clean clone of the same commit with an empty home folder in
10 min 46 s.

.. image:: layout.png
   :width: 800

The routed layout of ``tcf28`` (``make tcf28-picture`` in the clone, from the routed DEF, sha256
``d5770d54553b...``, byte for byte equal to run r16e's).

Runs
----

=============================================  ==============================================================  ==========
Run                                            Result                                                          Time
=============================================  ==============================================================  ==========
``make signoff``                               both blocks side by side, four sign-off cores each; exit 0      1 h 31 min
  ``tcf28``, ``signoff/tcf28.toml``            ``SIGNOFF PASS tcf28: 28 passed``; not applicable: lock,
                                               frozen, rebuilt, levels, faults, record
  ``tcf``, ``signoff/tcf_eco2.toml``           ``SIGNOFF PASS tcf_eco2: 29 passed``; not applicable: lock,
                                               rebuilt, levels, faults, record
  own checks of each block                     EM and taps, scan shift, four-state reset, BIST on the final
                                               netlist, hand-off views, floorplan placed and routed: all
                                               pass, and each fails on its bad input
``signoff run signoff/tcf28.toml --release``   ``SIGNOFF PASS tcf28: 29 passed``, nothing open, ``record``        18 min
                                               compared
release run of ``signoff/tcf_eco2.toml``       ``SIGNOFF PASS tcf_eco2: 30 passed``, nothing open, ``record``     16 min
                                               compared
``make handoff check-handoff``                 ``HANDOFF PASS``, abstract pins equal to release 1.1's          4 min 37 s
``make tcf28-handoff tcf28-check-handoff``     ``HANDOFF PASS``                                                4 min 0 s
=============================================  ==============================================================  ==========

"Record" is N/A because ``--record`` writes the figures to ``runs/signoff.csv`` (copied into
the repository with this record) instead of comparing them; the lock is N/A because the clone
has no lock folder beside it. The release runs leave the kit's extra DRC rules out, as the
sign-off command does for a release of over 10,000 cells; ``make signoff`` ran them on both
blocks, 862 rules in every part, no marker. The DRC group of ``tcf28`` took 5,187 s and that of
``tcf`` 3,966 s with the two side by side.

The layouts came out byte for byte equal to the working build's:

==========================================  ================
DEF                                         sha256
==========================================  ================
release 1.0, routed (r08)                   ``8a1a3c98658a``
release 1.1, ECO 1 (r11)                    ``1730847707da``
release 1.2, ECO 2 (r13)                    ``a1b4817a54e3``
``tcf28``, routed (r16e)                    ``d5770d54553b``
==========================================  ================

Group lines of ``tcf28``
------------------------

.. code-block:: text

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  placement    3 of 3 items passed, 216 s
    PASS  crossings    4 of 4 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 535 s
    PASS  parasitics   3 of 3 items passed, 580 s
    PASS  electrical   28 of 28 items passed, 581 s
    PASS  corners      15 of 15 items passed, 584 s
    PASS  slack        63 of 63 items passed, 584 s
    PASS  macros       11 of 11 items passed, 948 s
    PASS  lvs          11 of 11 items passed, 958 s
    PASS  bench        16 of 16 items passed, 1124 s
    PASS  exceptions   3 of 3 items passed, 1839 s
    PASS  constrained  26 of 26 items passed, 1840 s
    PASS  clocks       24 of 24 items passed, 1840 s
    PASS  sdc          30 of 30 items passed, 1840 s
    PASS  power        4 of 4 items passed, 1892 s
    PASS  ir           2 of 2 items passed, 3171 s
    PASS  routing      6 of 6 items passed, 3276 s
    PASS  gatesim      24 of 24 items passed, 3452 s
    PASS  rtl          7 of 7 items passed, 3486 s
    PASS  mutants      2 of 2 items passed, 3771 s
    PASS  drc          3 of 3 items passed, 5187 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tcf28: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Goals: ``die_area_um2`` 5.0412e+06 (5,040,500 to 5,042,000), ``ir_drop_pct`` 0.51267 (at most
0.752), ``bench_clusters_per_cycle`` 1. Size: 55,421 cells without buffers and ties, 56,977
synthesized. Mutants 30 of 30 (1 proved equivalent, 1 set aside), control 18 of 20, the
survivors 90 and 97 as the case notes give them; lines 99.39%, branches 98.66%.

Timing of ``tcf28``
-------------------

Worst slack by mode and corner (ns), against r15. ``mbist`` equals ``func`` at every corner.

=================  ==========  ==========  ==========  ==========================================================
Check              Corner      r15         r17         r17 worst path
=================  ==========  ==========  ==========  ==========================================================
setup, func        slow        +0.394      +0.354      ``g_lane[0].u_lane.bin_count[0]`` to ``window[16]``
recovery, func     slow        +0.255      +0.888      tracklet reset copy to stage 3 ``group_bin[6]``
setup, func        typical     n/a         +1.744      ``cluster_ready`` to a cluster queue clock gate
setup, func        fast        n/a         +2.376      ``scan_in[0]`` to ``axi_rdata[4]`` (scan data)
hold, func         fast        +0.056      +0.146      ``g_lane[1]`` ``window[53]`` to ``u_push.data[53]``
hold, func         typical     n/a         +0.234      ``u_map.request_data[32]`` to bank 1's SRAM ``A_DIN``
hold, func         slow        n/a         +0.362      as typical
removal, func      fast        n/a         +0.267      lane 3's reset copy to ``bin_count[15]``
setup, shift       slow        n/a         +11.104     recovery from ``rst_core_n``
hold, shift        fast        n/a         +0.146      as func
clk_axi setup      slow        n/a         +1.242      into the AXI slave
clk_axi hold       fast        n/a         +0.153      into the AXI slave
=================  ==========  ==========  ==========  ==========================================================

Clock latency 3.078 ns and skew 0.750 ns at the slow corner (``clk_core``). The placed timing of
the same placed DEF (sha256 ``f1a95fa22ac4...``, equal in the clone and the working build) reads
WNS -0.074 ns and TNS -0.132 ns with ideal clocks (``make tcf28-timing`` in the working build),
within the 5% rule (-0.36 ns).

Drop, EM and taps
-----------------

From ``build/tcf28/checks/em/report.txt`` of the clone, at the workload's 181.5 mW; EM and taps
at 1.25 times.

==========================  ==================  ==================
Figure                      r15                 r17
==========================  ==================  ==================
Drop at the workload        0.50% / 0.53%       0.51% / 0.50%
Drop at 1.25 times          0.63% / 0.66%       0.64% / 0.62%
Worst EM element            0.632 (SRAM Via4)   0.641 (SRAM Via4)
Via1 to Via3 stacks         0.380               0.581
Metal1 rails                0.390               0.412
TopMetal2                   0.050               0.051
Taps, VDD west              30.0 to 37.4 mA     38.3, 36.8, 30.4
Taps, VDD east              26.2 to 27.0 mA     27.9, 28.3, 27.3
Taps, VSS west / east       n/a                 32.5, 37.6, 36.2 / 25.4, 27.8, 29.5
Each rail                   183.1 mA            189.0 mA
==========================  ==================  ==================

``tcf`` at release 1.2
----------------------

The figures equal r14's: setup +0.059 ns (the seed loader's clock-gate enable), hold +0.055 ns,
drop 0.751% at the workload (goal 0.758%), 50,733 synthesized cells, 170.7 mW, scan chains of
2,117 to 2,119 flops.

Memory and what was not run
---------------------------

The two sign-offs side by side held up to 43 GB of the machine's 47 GB (4.6 GB available at the
lowest, a sign-off process of 8.4 GB each and up to seven DRC parts of 2.6 to 4.3 GB). A 16 GB
swap file was added to the machine 35 minutes into the run as a guard; 12 kB of it was used.
The stricter antenna deck and the density rules were not run. Releases 1.0 and 1.1 were not
signed off again; their DEFs were rebuilt and compared only.
