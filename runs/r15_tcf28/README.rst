r15 Derivative tcf28: first full pass
=====================================

``tcf28`` is the block at 28 pads per lane, built from release 1.2's sources with the wrapper
``tcf28_top``. This run takes it from a first synthesis through a first full layout to a full
sign-off on ``signoff/tcf28.toml``, in every group, mode and corner, with the kit's extra DRC
rules. The layout of record comes from a fresh clone of commit 9390e6a with an empty build
folder (``make tcf28-signoff RECORD=--record``, six cores for the sign-off command). Three
earlier layouts in the working build, r15a to r15c, decided the drawing of the TopMetal2
straps. They come from the same netlist and settings but for TopMetal2, and each was placed
and routed again from its own grid.

Size
----

Counted as for ``tcf``: the synthesized netlist without buffers and ties, SRAMs included.

======================================  ===============  =================================
Item                                    ``tcf28``        Plan (chapter Derivative tcf28)
======================================  ===============  =================================
Instances without buffers and ties      55,593           about 55,000 (architecture)
All synthesized cells                   56,963           ceiling 64,000
Registers                               19,602           about 19,700
Clock gates                             194
Cell area at the scan twins' size       1,604,820.5 um2
SRAMs                                   951,865.7 um2
Core                                    9,313 x 291      9,313 x 291 (4,470.24 x 1,099.98 um)
Die                                     4,490.40 x       5,041,192 um2, 3.9998:1
                                        1,122.66 um
Utilization, floorplan                  52.0%            52% at the freeze
Utilization, placed                     54.0%            at most 65%
Utilization, routed                     57.3%            at most 69%
======================================  ===============  =================================

Against release 1.0's RTL at P = 20 (49,121 in the same count), the lanes, their queues and
the twelve more search slots add 6,472 instances.

.. image:: layout.png
   :width: 800

The routed layout of r15 (``make tcf28-picture``; supply nets hidden). The map banks stand in
two rows around the centre channel and the point buffers along the north edge, with the lane
queues at the spine in the lane band and the tracklet builder's search stages below the
buffers, as in ``tcf``.

Supply straps: three drawings
-----------------------------

The specification asks for ``tcf``'s share of the 2% drop, 0.94% at 1.25 times the peak
(goal ``ir_drop_pct`` at most 0.752% at the workload's own power). The first layout drew ECO
1's slits in the first pass. Sign-off's drop analysis reads each closed piece over a TopVia2
array as a wire across the strap: in its current report the bars' current leaves the bar at
each closed piece, runs along the piece in y and enters the next bar segment at the piece's
far end, and the bars carry unequal shares (at x = 1,000 um on the top ``VDD`` strap, 2.4,
3.8 and 9.6 mA in r15b). Widening the strap and adding a slit did not help, and more closed
pieces made it worse:

======  ======================================================  ==========  ==========
Run     TopMetal2 straps                                        VDD drop    VSS drop
======  ======================================================  ==========  ==========
r15a    64 um, one slit, closed over each TopVia2 array         0.835%      0.823%
r15b    99 um, two slits, closed over each TopVia2 array        0.842%      0.800%
r15c    as r15b, with one more closed piece between arrays      1.06%       1.06%
r15     99 um as three 29 um bars, each with its own arrays,    0.501%      0.527%
        joined only by 12 um end pieces under the taps
tcf     53 um, one slit (release 1.2, r14)                      0.725%      0.751%
======  ======================================================  ==========  ==========

Drops at the workload's own power (r15: 175.8 mW). r15's bars meet the goal with room; at 1.25
times they read 0.63% and 0.66%. The power grid stage draws them when ``tm2_bars`` is set,
which only ``flow/tcf28.tcl`` does; ECO 1's drawing stays in ``flow/eco1.tcl`` as it was.

Timing
------

Placed, with ideal clocks, OCV and uncertainty at the slow corner (``make tcf28-timing``), the
worst slack is -0.103 ns in ``func`` and ``mbist`` (TNS -0.103 ns), on one recovery path from
the tracklet builder's reset copy to a slot of stage 2, within the specification's 5% of the
period (-0.36 ns). The flow's own routed report reads +0.447 ns setup and +0.150 ns hold.

Sign-off, extracted, with 5% OCV (worst slack by path group, ns):

=====  ======  =========================================  =========================================
Mode   Corner  Setup: asynchronous / clk_axi / clk_core   Hold: asynchronous / clk_axi / clk_core
=====  ======  =========================================  =========================================
func   slow    +0.255 / +1.171 / +0.394                   +0.732 / +0.493 / +0.384
func   typ     +2.803 / +1.937 / +1.607                   +0.420 / +0.273 / +0.214
func   fast    +4.256 / +2.371 / +2.223                   +0.255 / +0.163 / +0.056
shift  slow    +11.107 / +12.961 / +15.797                +0.432 / +0.493 / +0.384
shift  typ     +14.034 / +15.182 / +16.968                +0.222 / +0.273 / +0.214
shift  fast    +15.711 / +15.729 / +17.644                +0.116 / +0.163 / +0.056
mbist  slow    +0.255 / +1.171 / +0.394                   +0.732 / +0.493 / +0.384
mbist  typ     +2.803 / +1.937 / +1.607                   +0.420 / +0.273 / +0.214
mbist  fast    +4.256 / +2.371 / +2.223                   +0.255 / +0.163 / +0.056
=====  ======  =========================================  =========================================

The worst paths at the slow corner in ``func``:

.. code-block:: text

    0.2545  u_tcf.u_tracklet_reset.stage  -> u_tcf.u_tracklet.u_stage3.captured     (recovery)
    0.3068  u_tcf.u_tracklet_reset.stage  -> u_tcf.u_tracklet.u_queue.out_data[31] (recovery)
    0.3940  u_tcf.g_lane[2].u_lane.centre_last -> u_tcf.g_lane[2].u_lane.u_window_gate.u_cell
    1.1710  scan_in[0] -> u_tcf.u_axi_slave.req_wdata[3]                           (clk_axi)

and at the fast corner the worst hold is +0.056 ns, from ``u_tcf.u_corrector.out_time[12]`` to
``u_tcf.u_cluster_queue.g_entry[17].data[12]``. The seed loader's clock-gate enable, the worst
path of release 1.2, is not among the five worst paths of ``clk_core``, so ``tcf28`` took no
RTL patch for it, and the stall limits measured on release 1.2's RTL at P = 28 stand. The first
layout, r15a, read +0.072 ns on ``clk_core`` (the loader's count into a row advancer's read
pointer) and +0.068 ns hold; r15 was placed and routed again from its changed grid.

Drop, EM and taps
-----------------

From the sign-off run's drop analysis at the workload's 175.8 mW, read by ``make check-em`` at
1.25 times (excerpt of ``build/tcf28/checks/em/report.txt``; the EM check fails above 0.70 of
the LEF limit):

.. code-block:: text

    Metal1       0.390     0.44 mA        VDD: 0.1716 mA across 0.44 um at x = 3077.21, y 491.18 to 491.62
    Via1         0.380   0.0144 mA a cut  VDD: 0.005494 mA a cut of 0.0361 um2, 29 cuts at (1785.08, 529.2)
    Via4         0.632   0.0144 mA a cut  VSS: 0.00913 mA a cut of 0.0361 um2, 84 cuts at (2635.8, 759.33)
    TopVia2      0.010      8.1 mA a cut  VSS: 0.07923 mA a cut of 0.81 um2, 84 cuts at (35.08, 420.165)
    TopMetal2    0.050      192 mA        VDD: 9.557 mA across 12 um at y = 201.835, x 0 to 12
    VDD      6.01 mV at the workload,    7.51 mV (0.63%) at 1.25 times, worst at u_tcf.u_map.g_bank\[2\].u_bank.u_sram
    VSS      6.32 mV at the workload,    7.90 mV (0.66%) at 1.25 times, worst at rebuffer21031
    EM PASS: every supply wire and via at or below 0.70 of the LEF limit

========================================  =====================  =====================
At 1.25 times the peak                    ``tcf`` (r14)          ``tcf28`` (r15)
========================================  =====================  =====================
Peak power at the workload                170.7 mW               175.8 mW
Drop, ``VDD`` / ``VSS``                   0.91% / 0.94%          0.63% / 0.66%
Via1 to Via3 stacks (worst)               0.649, 24 cuts         0.380, 29 cuts
SRAM Via4 arrays (worst)                  0.651                  0.632
Metal1 rails (worst)                      0.558                  0.390
TopMetal2 (worst)                         0.240                  0.050
Tap currents                              25.9 to 33.9 mA        24.5 to 37.4 mA
Current a rail                            177.9 mA               183.1 mA
========================================  =====================  =====================

The west taps carry more than the east ones (30.0 to 37.4 mA on ``VDD`` against 26.2 to 27.0).
The EM report of r15 is the same, line for line, as that of the working build's layout with
the same DEF.

The sign-off run
----------------

``make tcf28-signoff RECORD=--record`` in the clone, started at 18:33 UTC, finished at 20:35
with exit status 0 after 2 h 2 min (7,317 s): the build from the RTL to the merged GDS took
under three minutes, the sign-off command 1 h 58 min, and the own checks one minute. The
least memory left free on the machine was 23 GB. The routed DEF (sha256 ``7ded5b4a805f...``)
and the synthesized netlist (``bfe6af785e8d...``) equal those of the working build. Excerpt of
``build/tcf28/signoff/full.log``:

.. code-block:: text

    signoff 1.6d: tcf28 (block, ihp-sg13g2); logs in /var/cache/tcf-r15/build/tcf28/signoff/full
    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 243 s
            note: lines: 99.2% by the design's own bench alone, which is what binds at a release
            note: branches: 98.4% by the design's own bench alone, which is what binds at a release
    PASS  slack        63 of 63 items passed, 668 s
    PASS  power        4 of 4 items passed, 890 s
    PASS  routing      6 of 6 items passed, 1128 s
    PASS  ir           2 of 2 items passed, 1306 s
    PASS  lvs          11 of 11 items passed, 1335 s
    PASS  gatesim      24 of 24 items passed, 1405 s
    PASS  clocks       24 of 24 items passed, 1518 s
    PASS  rtl          7 of 7 items passed, 1682 s
    PASS  mutants      2 of 2 items passed, 2268 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 7102 s
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=56951 die_area_um2=5.0412e+06 core_area_um2=4.9172e+06
             cell_area_um2=1.8674e+06 power_mw=175.8 setup_slack_ns=0.25449 hold_slack_ns=0.056265
    SIGNOFF PASS tcf28: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone outside the project's working folder; in the
working folder the bench groups' runs read ``PASS lock 2 of 2``. ``synth_cells`` counts the
56,963 synthesized cells without the 12 SRAMs. The goals are the drop share (0.527% against
0.752%) and the throughput (1.0 cluster per cycle). The T-7 run at P = 28 delivered every
tracklet with no seed dropped and ``TRACKLET_OVERFLOW`` at 498.

The kit's extra rules were on, and no part of the deck found a marker:

==========  ========  ========  =========  =======
Part        Start     End       Minutes    Markers
==========  ========  ========  =========  =======
extra0      18:47     20:34     107        0
extra1      18:47     18:59     12         0
extra2      18:47     19:14     27         0
extra4      18:47     19:53     58         0
wells       18:59     19:09     9          0
front       19:09     19:20     12         0
back        19:14     19:26     12         0
extra5      19:20     19:36     16         0
extra3      19:26     19:52     25         0
==========  ========  ========  =========  =======

The own checks that ``make tcf28-signoff`` runs after the command, on the same layout and its
final netlist, all passed, and each was shown failing on its bad input:

.. code-block:: text

    EM PASS: every supply wire and via at or below 0.70 of the LEF limit
    netlist build/tcf28/final/tcf28_top.v
    SCAN SHIFT PASS: 8 chains
    XPROP PASS
    MBIST PASS: 12 SRAMs written and read
    build/tcf28/checks/em_bad/check.log: fails as it should (EM FAIL: TopMetal1 above 0.70 of the LEF limit)
    build/tcf28/checks/scan_bad/sim.log: fails as it should (SCAN SHIFT FAIL: 1 of 8 chains)
    build/tcf28/checks/xprop_bad/sim.log: fails as it should (tb/netlist/xprop_tb.sv:143: axi_bvalid is x in cycle 23)
    build/tcf28/checks/mbist_bad/sim.log: fails as it should (tb/netlist/mbist_tb.sv:150: mbist_fail = 1 with mbist_done, after 2566 cycles)
    PASS  utilization 54.0% (cells 1703932 um2, macros 951866 um2, core 4917175 um2)
    PASS  scan chains: [2451, 2451, 2451, 2451, 2451, 2451, 2451, 2445] flops, 1 lockup latches
    PASS: 0 of 9 checks failed on build/tcf28/place/tcf28_top.def
    PASS  utilization 57.3% (cells 1867382 um2, macros 951866 um2, core 4917175 um2)
    PASS: 0 of 9 checks failed on build/tcf28/final/tcf28_top.def

Releases 1.0 to 1.2
-------------------

In the same clone, ``make build/route/tcf_top.def build/eco1/tcf_top.def build/eco2/tcf_top.def``
rebuilt release 1.0's routed DEF (sha256 ``8a1a3c98658a...``), ECO 1's DEF (``1730847707da...``)
and ECO 2's DEF (``a1b4817a54e3...``) byte for byte as in r14, and the patched copy's synthesis
(``48905b27ef24...``), after every change that this job made to the flow.

Bench after the run
-------------------

The mutants group of r15 left seven survivors by the design's own bench (all 26 of 30, control
16 of 20). Later commits changed the P = 28 cases so that five of them are caught, with a note
on the two that no case can show (``tests/cases/README.rst``). On commit aa50d2d the bench
groups read all 100% (30 of 30) and control 90% (18 of 20), and CI passed on a clean clone of
it in 10 min 35 s. Those cases are not part of r15's figures.

Not run or not met
------------------

- A run start whose arming reaches the lanes in the last three cycles of a bin's common middle
  starts the earliest lane one bin late (review row D28-7). ``late_start_p28`` fails on it, and
  the RTL is not mended.
- The bench checks a transfer that another operation overlaps with the later operation's
  fields, because such operations share local variables; ``core_reset_p28`` works round it.
- No hand-off views of ``tcf28`` were built, and its die-area goal is not among the locked
  limits yet.
- Density rules were not checked and the block has no metal fill; the stricter antenna deck
  was not run.
