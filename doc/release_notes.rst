=================================
Namangan-TCF release 1.0 notes
=================================

Release 1.0 is commit 79b15db, tagged ``v1.0``. It holds the RTL of the cluster finder at
P = 20 with the grouped tracklet search, the bit-exact reference model and its generated
cases, the self-checking testbench, the constraints of the three modes, the layout flow from
synthesis to the merged GDS with its ECO stage, the hand-off views and their check, and the
specification, interface, review table and integration notes in ``doc/``.

Contents
========

========================  ==============================================================================
Part                      Where
========================  ==============================================================================
RTL                       ``rtl/``, files listed in ``design.json``, top ``tcf_top``
Reference model           ``model/``, cases under ``tests/cases/`` (generated, with their generator)
Testbench                 ``tb/tcf_tb.sv``, twelve runs and the P = 28 peak in its own build
Constraints               ``constraints/``, one SDC for each of ``func``, ``shift`` and ``mbist``
Layout flow               ``flow/``, settings in ``flow/settings.tcl``, tool calls in ``tools/``
Sign-off configuration    ``signoff/tcf.toml`` with the locked limits
Hand-off views            built by ``make handoff`` into ``build/handoff`` (not committed)
Run records               ``runs/``
========================  ==============================================================================

Figures
=======

Slow corner with 5% OCV unless noted.

==================================  ===================================================  =======
Figure                              Value                                                Run
==================================  ===================================================  =======
Setup slack, ``clk_core``           +0.393 ns                                            r08
Hold slack (fast corner)            +0.055 ns                                            r08
``clk_axi`` setup and hold          +1.380 ns and +0.152 ns                              r08
Power, steady state of the peak     170.7 mW (typical corner)                            r08
Static drop at 1.25 times           0.73% on ``VDD``, 0.77% on ``VSS``                   r08
Electromigration at 1.25 times      worst 0.65 of the LEF limit                          r08
Instances                           49,133 without buffers and ties, 12 SRAMs            r07
Utilization                         60.9% placed, 64.9% routed, outline 4,067.52 x       r08
                                    1,016.82 um
Tracklets at the sustained peak     0 seeds dropped, 0 tracklets missed                  CI
Mutants, coverage                   30 of 30 and 19 of 20; 99.0% lines, 98.2% branches   r08
==================================  ===================================================  =======

Release runs
============

All three were made in a fresh clone of the release commit with an empty build folder (run
record "r10 Release 1.0 from a clean checkout").

================================================  ==================================================  =========
Run                                               Result                                              Time
================================================  ==================================================  =========
``make signoff``                                  SIGNOFF PASS, 29 checks, ``record`` compared with   50 min
                                                  r08; every own check passing and failing on its
                                                  bad input
``signoff run signoff/tcf.toml --release``        SIGNOFF PASS, nothing open                          89 min
``make handoff``, then ``make check-handoff``     every view built, HANDOFF PASS                      6 min
================================================  ==================================================  =========

The routed DEF of the clone equals that of the recorded run r08. CI (``.ci/run``) passed on
a clean clone with an empty home folder in about 10 minutes.

Known limits and open items
===========================

- The block has 49,133 instances, 54% above the plan's 32,000, at 20 pads per lane.
- DRC with the kit's extra rules fails rule ``Slt.c.TM2`` on the six 53 um TopMetal2 straps,
  which are wider than the 30 um allowed without slits (run r09; on the final layout its slit deck gives the same six markers).
- The stricter antenna deck was not run; the block is flat and the SRAM views carry antenna
  gate areas, so the router's check sees every gate.
- A ``tracklet_ready`` stall longer than the four-entry queue drops tracklets, counted in
  ``TRACKLET_OVERFLOW``.
- The 96-bin discard of the seed loader is tested only with a threshold far from 96.
