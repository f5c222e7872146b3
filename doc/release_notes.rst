============================
Namangan-TCF release notes
============================

Releases 1.5 and 2.2
====================

Release 1.5 of ``tcf`` (20 pads per lane) and release 2.2 of ``tcf28`` (28 pads per lane) share one change of the lane,
and both are new layouts from the flow, with no ECO. Both releases are commit e04852d (tags ``v1.5`` and ``v2.2``),
signed off by one release run of both blocks (run r24).

What changed
------------

- A stop in a silent front end no longer counts a bin error for a bin of the front end (review row A-7). The bin start
  that a stopping lane takes after 256 cycles without a sample set the pad count to 1, as a bin start of the front end
  does, and the bin-length check goes on while the lane is stopped, so the front end's next ``bin_start`` sample ended
  a short bin: a stop in the pause between two frames counted 1 in every ``BIN_ERROR_k``, and a stop in mid-bin 2
  instead of 1. The input register now marks that bin start as the lane's own (one register per lane), and the pad
  count then waits for the front end's next ``bin_start`` sample, as after reset. The bin that the stop cuts still
  counts once, the stop bound, the bins evaluated at a stop, ``TIME_BIN`` and the restart at the next frame's bin 0
  are unchanged. The change is in ``fix/10-rtl.patch``, which both copies of the sources take last.
- The builder bench has two more runs on both blocks, ``stop_whole_bins`` (four frames of whole bins, each stopped in
  the silence after it, run = 1 written 200, 1, 200 and 500 cycles before them: every count 0) and ``stop_mid_bin``
  (cuts after 3, P/2 and P - 4 samples, the rest of the bin and two whole bins after each: exactly one count per
  cut). Both failed on releases 1.4 and 2.1 (1 after the second frame; 2 after the first cut), and both fail on the
  sources without ``fix/`` (``make sim-builder-bad``).
- The specification (section Run start and stop, the STOPPING row, the restart after a stop in a silence; section
  History validity and bin-length errors), the interface (section Sample streams) and the integration notes state
  the count.
- Both blocks are laid out anew by the flow with release 1.4's and 2.1's settings; ``tcf``'s pins and taps stay at
  release 1.3's places. Releases 1.4 and 2.1 build and sign off at commit cc0b0ea.

Figures
-------

Setup at the slow corner, hold at the fast corner, in every mode; drop at the workload's power unless noted.

======================================  =======================  =======================  =========
Figure                                  ``tcf`` 1.5              ``tcf28`` 2.2            Run
======================================  =======================  =======================  =========
Setup slack, ``clk_core``               +0.341 ns                +0.109 ns                r24
Hold slack                              +0.129 ns                +0.131 ns                r24
Setup slack, ``clk_axi``                +1.366 ns                +1.410 ns                r24
Synthesized cells, registers            52,216, 17,101           59,210, 19,753           r24
Placed, routed utilization              61.5%, 66.2%             54.7%, 58.6%             r24
Power at the peak (typical corner)      174.5 mW                 184.6 mW                 r24
Drop at the workload, VDD and VSS       0.43%, 0.47%             0.53%, 0.51%             r24
Worst current density, Metal1 rails     0.644, 0.352             0.633, 0.572             r24
Coverage, lines and branches            99.2%, 98.0%             99.2%, 98.0%             r24
Mutants, all and control, own bench     29 of 30, 20 of 20       30 of 30, 17 of 20       r24
======================================  =======================  =======================  =========

Releases 1.4 and 2.1 had +0.224 and +0.262 ns of setup, +0.072 and +0.105 ns of hold, 179.5 and 183.1 mW. Both
worst ``clk_core`` setup paths now end at lane 3's window clock gate. ``tcf28``'s Metal1 rails read 0.572 against
0.345 with the same grid, since the figure follows the placement (row A-6).

Release run
-----------

Run r24 (``runs/r24_own_start/README.rst``) recorded the figures of both layouts in the working build and then ran
``make signoff RECORD=--release`` in a clean clone of commit e04852d: ``SIGNOFF PASS`` on both blocks, 30 passed each,
the lock compared, and every own check passing on both, the hand-off views included, in 50 minutes. The routed DEFs
were the same in the working build and the clone. The release runs leave the kit's extra DRC rules out at this size;
they passed on ``tcf``'s layout in the working build (3 of 3, 4,492 s) and on ``tcf28``'s (3 of 3, 5,589 s).

Known limits and open items
---------------------------

- Sign-off's coverage counts the design's own bench, which never reaches a lane's own bin start: its two branches are
  taken only in the builder bench.
- The surviving mutants and the open items of releases 1.4 and 2.1 stay (below).

Releases 1.4 and 2.1
====================

Release 1.4 of ``tcf`` (20 pads per lane) and release 2.1 of ``tcf28`` (28 pads per lane) share one change of the RTL,
and both are new layouts from the flow, with no ECO. Both releases are commit cc0b0ea (tags ``v1.4`` and ``v2.1``),
signed off by one release run of both blocks (run r23).

What changed
------------

- The tracklet builder compares bins by their ages behind the front end (review rows A-1 to A-3, and H-4). A second
  advancer per row keeps a floor 224 bins behind F, below which the backward part never reads; a point that reaches
  the builder 224 or more bins behind F is not written, and a seed lost so counts in ``SEEDS_DROPPED``; a group that
  has finished its sweep in stage 1 or 2 and still waits for the next stage is dropped 160 bins behind F, its matched
  seeds counted in ``SEEDS_DROPPED``. The loader's 96-bin discard is unchanged. Sparse rows, points written late after a
  ``cluster_ready`` stall and groups held through a long ``tracklet_ready`` stall no longer lose or invent tracklets.
- A lane in STOPPING takes a bin start of its own after 256 cycles without a sample, so a stop written while the front
  end is silent completes, and lanes stopped so start the next run at the frame's bin 0 (row A-4).
- The tracklet builder's ``write_pointer`` and ``oldest`` are packed vectors (row C-1).
- The change is ``fix/10-rtl.patch``, applied last to both copies of the sources (``make eco3-src``, ``make
  tcf28-src``). The builder bench (``tb/builder``, ``make sim-builder``) runs the four inputs of rows A-1 to A-4 on both
  blocks with exact tracklets and counters, and ``sparse_rows`` an old point in each of rows 1 to 3 alone. Sign-off
  runs it as an extra bench, and ``make sim-builder-bad`` shows
  every run failing on the sources without the fix.
- ``tcf`` is laid out by the flow from its copy: its signal pins are frozen at release 1.3's places
  (``flow/tcf_pins.tcl``), its TopMetal2 straps are 99 um, drawn as three 29 um bars with 6 um slits, around taps of
  53 um at release 1.3's places, its TopMetal1 straps are 12 um, its estimates take the kit's cut resistances, and it
  repairs slew and load with 30% in hand (runs r21 and r23). Straps of 53 um, as in release 1.3, left a Metal1 rail at
  0.964 of the LEF limit (run r22). The ECO stages of releases 1.1 to 1.3 and their sign-off configurations
  stay in the tree outside the build and CI, and run at commit 4622020 (tag ``v1.3``). ``signoff/tcf.toml`` judges
  release 1.4.
- ``make signoff`` builds both layouts side by side and then runs the two sign-offs one after the other (row C-3).
- The four-state reset check runs on the netlist: the final netlist in ``make signoff``, the placed netlist in CI, for
  both blocks, and its bad input is a netlist whose ``u_axi_slave.caught`` lost its reset (row A-5). Up to releases
  1.3 and 2.0 it simulated the RTL of the release's sources.
- The interface, the integration notes and the specification state BIST's length from the ports, the staging of a map
  write across an AXI reset, the responses to transfers caught by a core reset, a read served ahead of a write,
  RADIAL during a run, the length of the flush, that the top drives ``mbist_start`` from a ``clk_core`` register, and
  that above G = 28 at P = 28 row 0 can overflow.

Figures
-------

Setup at the slow corner, hold at the fast corner, in every mode; drop at the workload's power unless noted.

======================================  =======================  =======================  =========
Figure                                  ``tcf`` 1.4              ``tcf28`` 2.1            Run
======================================  =======================  =======================  =========
Setup slack, ``clk_core``               +0.224 ns                +0.262 ns                r23
Hold slack                              +0.072 ns                +0.105 ns                r23
Setup slack, ``clk_axi``                +0.407 ns                +1.503 ns                r23
Synthesized cells, registers            52,159, 17,097           59,133, 19,749           r23
Placed, routed utilization              61.5%, 67.4%             54.9%, 59.0%             r23
Power at the peak (typical corner)      179.5 mW                 183.1 mW                 r23
Drop at the workload, VDD and VSS       0.46%, 0.47%             0.52%, 0.56%             r23
Worst current density, Metal1 rails     0.642, 0.476             0.668, 0.345             r23
Coverage, lines and branches            99.2%, 98.2%             99.2%, 98.2%             r23
Mutants, all and control, own bench     29 of 30, 20 of 20       30 of 30, 17 of 20       r23
======================================  =======================  =======================  =========

Release 1.3 had +0.059 ns of setup, +0.055 ns of hold, 170.8 mW and 0.7509% of drop; release 2.0 +0.354 ns, +0.146
ns, 181.5 mW and 0.51%. ``tcf``'s setup now binds on a reset recovery path into lane 1's bin counter, and its hold in
``shift`` on the removal of ``rst_axi_n``; in ``func`` its hold is +0.131 ns.

Release runs
------------

Run r21 laid out both blocks and judged them with sign-off's timing groups. In run r22 both passed sign-off, but
``tcf``'s own EM check failed on a Metal1 rail at 0.964 of the LEF limit with release 1.3's 53 um TopMetal2 straps
(review row A-6). Run r23 (``runs/r23_straps/README.rst``) widened ``tcf``'s straps to 99 um around the same taps,
recorded the figures that moved, and then ran ``make signoff RECORD=--release`` in a clean clone of commit cc0b0ea:
``SIGNOFF PASS`` on both blocks, 30 passed each, the lock compared, and every own check passing on both, the hand-off
views included, in 77 minutes. The release runs leave the kit's extra DRC rules out at this size. They passed on
``tcf28``'s layout in r22, and on ``tcf``'s in r23 (``signoff run --only drc`` in the working build, 3 of 3, 8,602 s).

Known limits and open items
---------------------------

- Surviving mutants of the own bench: ``tcf``'s 12 in row 3's floor advancer, and ``tcf28``'s 90, 97 and 108; the
  builder bench's ``sparse_rows`` catches 108 when it is written into a copy by hand, but not in the draw. Mutant 12
  holds the floor one entry low for at most a bin, on an entry 224 bins behind F that no live group's window reaches,
  so by reasoning it changes no output; nothing tests it.
- The builder bench does not reach a seed written 224 bins late, and checks the 160-bin drop only through the total.
- ``tcf``'s clock insertion grew with the new tree (3.47 ns mean at the slow corner, 2.73 ns in release 1.3), and the
  top must balance to the new views.
- The open items of release 1.3 and 2.0 stay: review rows D28-13 and H-12, the instance count above the plan, density
  rules not checked and no metal fill, the stricter antenna deck not run.

Release 1.3
===========

Release 1.3 (commit 4622020, tag ``v1.3``) is ``tcf``, the block at 20 pads per lane, with the run start of release 2.0: release 1.2's routed
layout with functional ECO 3. Release 2.0 stays current for ``tcf28``, and ``make signoff`` judges ``tcf`` at release
1.3 beside ``tcf28`` at release 2.0 from the same checkout, where ``RELEASE=1.2`` builds and judges release 1.2.

What changed from release 1.2
-----------------------------

- The run start (review rows D28-7 and D28-9, as for ``tcf28``). The run control arms the lanes only in the first
  cycle of a common middle of a bin while all four wait, or after 128 consecutive waiting cycles without a common
  middle. At 5 MS/s every run start, in any cycle of a bin, gives all four lanes the same first bin when their bin
  starts are at most 12 cycles apart and every lane sends the first 10 samples of a bin right after its
  ``bin_start`` sample, or at most 7 cycles apart when idle cycles may fall before pad 10 or bins come back to back
  (review row E3-3). The change is ``tcf28``'s patch of ``tcf_run_control`` (``tcf28/patches/15-run-start.patch``),
  applied as it stands to release 1.2's copy by ``make eco3-src``; ``rtl/``, ``eco/eco2`` and ``tcf28/`` did not
  change.
- The bench keeps each transfer's fields in a record of its own, as ``tcf28``'s does (row V28-1), and release 1.3's
  cases at P = 20 are written by the copy's generator into folders of their own (``*_eco3``), held to it by ``make
  check-cases-eco3`` (row E3-2). Releases 1.1 and 1.2 keep their cases.
- The layout (``make eco3``, run r19): 38 cells added beside the run control in filler sites, none removed, no cell
  of release 1.2 moved; eight new scan flops, seven of them on a new clock leaf (``eco3_clock_leaf``) hung on the
  parent of the run control's leaves and one on leaf 769; a buffer each for the new flops' reset and scan enable;
  55 nets routed again on Metal2 to Metal5. Chain 3 grows from 2,119 to 2,127 flops, 16,958 in all, and the ECO
  writes its own chain report, which the scan-shift check and the hand-off read (row E3-5).
- ``signoff/tcf_eco3.toml`` with the extra bench of the run start at P = 20 (``skew_eco3``, ``late_start_eco3``,
  ``arm_timeout_eco3``, ``arming_errors_eco3``, ``bist_run_eco3``, row E3-4) and release 1.2's stall benches.

Figures
-------

Setup at the slow corner, hold at the fast corner, in every mode; drop at the workload's power unless noted.

==================================  ==============================  ==============================  =======
Figure                              Release 1.2 (r14)               Release 1.3                     Run
==================================  ==============================  ==============================  =======
Setup slack, ``clk_core``           +0.059 ns                       +0.059 ns, the same path        r19, r20
Hold slack                          +0.055 ns                       +0.055 ns                       r19, r20
Cells added, removed, moved         112, 12, 0 (ECO 2)              38, 0, 0                        r19
Scan flops, chain 3                 16,950, 2,119                   16,958, 2,127                   r19
Drop at the workload (goal 0.758%)  0.7507%                         0.7509%                         r20
Mutants, control by the own bench   30 of 30, 19 of 20              30 of 30, 19 of 20              r20
Coverage, lines and branches        99.4%, 98.6%                    99.2%, 98.4%                    r20
Skew bound at P = 20, 5 MS/s        15 cycles taken, not safe       12 cycles, 7 with idle cycles   CI
                                                                    before pad 10
==================================  ==============================  ==============================  =======

Coverage is of release 1.3's copy with its own cases, whose runs start a bin later after a gap, so it is not the
same measure as release 1.2's. The surviving control mutant is 106, an inverted ``captured`` in the row advancer's
drop handling, which only a stall past the limit reaches; the extra stall bench catches it, as in release 1.2.

Release runs
------------

Release 1.3 is commit 4622020. Run r20 (``runs/r20_release/README.rst``) made the release runs in a fresh clone of it
with an empty build folder. ``make signoff`` passed every group of both blocks, the kit's extra DRC rules included
(862 rules, every part finished, no marker), and every own check of both (EM and taps, scan shift and BIST on the
final netlist, the four-state reset on the copy's RTL, the hand-off views with ``tcf``'s abstract pins equal to release 1.2's, the floorplan
placed and routed), but the ``rtl`` group failed on both blocks under the load of two sign-offs and CI side by side,
as on the machine of review row C-1 (row C-3); ``tcf``'s, run alone in the same clone, passed 7 of 7. The clone rebuilt the
routed DEFs of releases 1.0 to 1.2 and 2.0 byte for byte, and ECO 3's DEF equal to r19's. The release runs of both
configurations then passed with nothing open, ``rtl`` included: ``signoff/tcf_eco3.toml --release``
gave ``SIGNOFF PASS``, 30 passed, ``record`` compared (53 min), and ``signoff/tcf28.toml --release`` ``SIGNOFF
PASS``, 29 passed (62 min), the two side by side. ``make handoff check-handoff`` and ``make tcf28-handoff
tcf28-check-handoff`` gave ``HANDOFF PASS``. CI passed on a clean clone of the commit (32 min 38 s, with sign-offs
running beside it). Release 1.3 is tagged ``v1.3``. The commits of the releases: 1.0 is 79b15db, 1.1 bb0edee, 1.2
90ca127, 2.0 c54381f and 1.3 4622020; a clone carries no tags.

Known limits and open items
---------------------------

- The new leaf's seven flops are spread over 76 by 53 um, wider than the plan's tightest group of filler runs; the
  leaf's skew to the run control's present flops is at most 0.051 ns (slow) and 0.075 ns (fast).
- A front-end pause between the lanes' bin starts of one bin can split the origin (review row D28-13), at P = 20 as
  at P = 28: ``pause_in_skew_p20`` fails 207 of 448 trials and is listed as open.
- ``make signoff`` in the release clone failed the ``rtl`` group on both blocks under load, and was not run again;
  the release runs passed it (review row C-3, open).
- The other open items of release 1.2 stay: review rows H-4 and H-12, the instance count above the plan, density
  rules not checked and no metal fill, the stricter antenna deck not run.

Release 2.0
===========

Release 2.0 is the derivative ``tcf28``, the block at 28 pads per lane, so that the ASIC reads all 112 pads. Its top
``tcf28_top`` has exactly ``tcf_top``'s ports, and its die is 4,490.40 x 1,122.66 um with the pins, taps and supply
drawing of its first full layout (run r15). ``tcf`` stays at release 1.2 in the same release, built and signed off
from the same checkout, with its own views.

What changed from release 1.2
-----------------------------

- 28 pads per lane. ``tcf28_top`` sets ``PADS_PER_LANE`` to 28 over release 1.2's sources, which ``make tcf28-src``
  copies and patches (``tcf28/patches``); ``rtl/`` and ECO 2's patches are unchanged, and releases 1.0 to 1.2 still
  rebuild byte for byte. The outline grows from 4,067.52 x 1,016.82 um to 4,490.40 x 1,122.66 um at the same 4:1
  and 52% at the freeze, the TopMetal2 straps from 53 um in two bars to 99 um in three, and the front-end skew bound
  falls from 15 cycles to 11.
- The run start (review rows D28-7 and D28-9). The lanes are armed only in the first cycle of a common middle of a
  bin while all four wait, or after 128 consecutive waiting cycles without a common middle. Every run start, in any
  cycle of a bin, with bin starts at most 11 cycles apart, gives all four lanes the same first bin. With bin starts
  12 to 14 cycles apart every lane more than 11 cycles ahead of the latest starts one bin late, and where the lanes
  share no middle the time-out arms them, each starting at its own next bin start. A run that reaches the lanes
  after the common middle of the bin before a pause has begun starts at the second bin after the pause. The change is
  a patch of ``tcf_run_control`` (``tcf28/patches/15-run-start.patch``) with the model and case generator, written
  so that it also applies to release 1.2's copy; ``tcf`` keeps its old arming until an ECO of its own.
- The bench's operations carry their own fields. Each transfer is checked against its own address, data and
  response, also where another operation overlaps it, and ``make sim-tcf28-overlap-bad`` shows the bench failing on
  a planted mismatch in an overlapped transfer (review row V28-1). ``core_reset_p28`` no longer needs its workaround.
- Pins frozen at r15's places (``flow/tcf28_pins.tcl``), and the kit's cut resistances in the flow's estimates and
  extraction for ``tcf28`` (run r16).
- ``make signoff`` judges both blocks side by side, and ``make tcf28-handoff`` builds ``tcf28``'s views.

Figures
-------

``tcf28`` at release 2.0 against its first full layout. Setup is at the slow corner, hold at the fast corner, in every
mode; EM, drop and taps at 1.25 times the workload's power unless noted.

==================================  ==============================  ==============================  =======
Figure                              ``tcf28``, run r15              Release 2.0                     Run
==================================  ==============================  ==============================  =======
Setup slack, ``clk_core``           +0.255 ns (recovery), +0.394    +0.354 ns (lane 0's window),    r17
                                    register to register            recovery +0.888 ns
Hold slack                          +0.056 ns                       +0.146 ns                       r17
Synthesized cells                   56,951                          56,977                          r17
Scan flops                          19,602                          19,610                          r17
Utilization, placed and routed      54.0%, 57.3%                    54.1%, 58.7%                    r17
Power, steady state of the peak     175.8 mW                        181.5 mW                        r17
Drop at the workload (goal 0.752%)  0.50%, 0.53%                    0.51%, 0.50%                    r17
Drop at 1.25 times                  0.63%, 0.66%                    0.64%, 0.62%                    r17
Electromigration, worst element     0.632 (SRAM Via4 array)         0.641 (SRAM Via4 array)         r17
Via1 to Via3 stacks                 0.380                           0.581                           r17
Tap currents at 1.25 times          24.5 to 37.4 mA                 25.4 to 38.3 mA                 r17
Mutants, control mutants            30 of 30, 18 of 20 (aa50d2d)    30 of 30, 18 of 20              r17
Coverage, lines and branches        99.2%, 98.4%                    99.4%, 98.7%                    r17
Skew bound at P = 28                11 cycles, with the late-start  11 cycles, for a run start in   CI
                                    fault                           any cycle of a bin
==================================  ==============================  ==============================  =======

The stacks' current rose with the new placement, which puts more of the datapath's current beside one stack in the
middle of the length; they stay under the limit of 0.70, and the layout gained 0.09 ns of hold and 0.10 ns of setup
(run record "r16 Derivative tcf28: layout of the patched sources"). ``tcf`` at release 1.2 keeps the figures of
release 1.2 below, and r17 judged it again with the same results (setup +0.059 ns, hold +0.055 ns, drop 0.751% at
the workload).

Release runs
------------

Release 2.0 is commit c54381f, tagged ``v2.0``. Run r17 made the release runs in a fresh clone of it, with an
empty build folder:

===============================================  ===============================================================  ==========
Run                                              Result                                                           Time
===============================================  ===============================================================  ==========
``make signoff``                                 both blocks side by side, four sign-off cores each:              1 h 31 min
                                                 ``SIGNOFF PASS`` on ``signoff/tcf28.toml`` (28 passed) and on
                                                 ``signoff/tcf_eco2.toml`` (29 passed), the kit's extra rules on
                                                 (862 rules, every part finished, no marker); every own check
                                                 of each block passing (EM and taps, scan shift and BIST on
                                                 the final netlist, four-state reset on the RTL, hand-off
                                                 views, floorplan on the placed and the routed layout)
``signoff run signoff/tcf28.toml --release``     ``SIGNOFF PASS``, 29 passed, nothing open, ``record`` compared    18 min
``signoff run signoff/tcf_eco2.toml --release``  ``SIGNOFF PASS``, 30 passed, nothing open, ``record`` compared    16 min
``make tcf28-handoff tcf28-check-handoff``       every view and report of ``tcf28``, ``HANDOFF PASS``             4 min
``make handoff check-handoff``                   every view and report of ``tcf`` 1.2, ``HANDOFF PASS``, pins     5 min
                                                 equal to release 1.1's
===============================================  ===============================================================  ==========

The clone rebuilt release 1.0's routed DEF, ECO 1's DEF and ECO 2's DEF byte for byte (r08, r11, r13), and
``tcf28``'s routed DEF equal to that of r16e. CI (``.ci/run``) passed on a clean clone with an empty home folder.

Signed off again from a clean checkout (run r18)
------------------------------------------------

A ``make signoff`` of a later commit with only documents changed (8e77b4c), in a fresh clone on another machine of
the project's kind, failed sign-off's ``rtl`` group on both blocks and nothing else. That machine's read of the RTL
named the 64 flops of the tracklet builder's arrays ``oldest`` and ``write_pointer`` after the submodule ports that
they feed, so they found no partner in the netlist, and the two sign-offs side by side left 2.9 GB of memory free.
On this machine a fresh clone of the same commit passed the ``rtl`` group alone on releases 1.0, 1.1, 1.2 and 2.0,
7 of 7 items each, with the same undecided points as r17 (run r18a). The cause lies in that machine's tools, whose
Yosys printed the same version line; the design, its layouts and the build are not at fault, and nothing was
changed in them. Commit 2d9d274 adds ``make tool-versions``, which records the open tools that sign-off calls with
the checksums of their programs and compares them at every ``make signoff``, and rearranges ``make signoff`` to fit
the machine without a swap file (review rows C-1 and C-2). No input of a release run changed, so release 2.0 stays
commit c54381f and no new tag was made.

A fresh clone of 2d9d274 with an empty build folder then gave (runs r18 and r18b, ``runs/r18_rtl_group``):

===============================================  ==============================================================
Run                                              Result
===============================================  ==============================================================
``make signoff`` (r18)                           ``SIGNOFF PASS`` for ``tcf28`` and for ``tcf`` at release 1.2
                                                 (``tcf_eco2``), every own check passing on both; exit 0 in
                                                 130 min 53 s, peak memory 35.5 GiB of 47.2, no swap file
``signoff/tcf28.toml --release`` (r18)           ``SIGNOFF PASS``, 29 passed
``signoff/tcf_eco2.toml --release`` (r18b)       ``SIGNOFF PASS``, 30 passed
Hand-off views of both blocks and checks (r18)   ``HANDOFF PASS`` for each
rtl group of releases 1.0 (r18b) and 1.1 (r18)   7 of 7 items each
Routed DEFs of releases 1.0 to 1.2 and 2.0       r17's byte for byte
===============================================  ==============================================================

The machine stopped before r18 had finished its release run of ``tcf_eco2``, the rtl group of release 1.0 and the
DEF checksums; r18b ran those again from the same commit in a new clone.

Known limits and open items
---------------------------

- A front-end pause between the lanes' bin starts of one bin, long enough for 128 cycles to pass from the earliest
  lane's bin start to the latest's (about 120 cycles at a skew of 11), starts the early lanes one bin late (review row
  D28-13). Such bin starts lie far past the skew bound; the integration notes ask the front end not to pause there.
- A run that reaches the lanes after the common middle of the bin before a pause starts at the second bin after it.
- ``tcf`` at release 1.2 keeps its old arming (review row D28-7), so a run start late in the common middle can still
  split its origin; a functional ECO of its own has not been made. Its bench keeps the shared fields of overlapped
  operations, and release 1.2 is judged with that bench.
- Two control mutants (90, 97) survive the design's own bench at P = 28; the case notes say why no case shows them.
- A group that waits through a stall of more than 256 - G bins can match a point 256 bins newer (review row H-4), and
  past the stall limit the losses are not in proportion to the excess (row H-12). The stall limit at P = 28 is 664
  cycles at the peak.
- The density rules were not checked, the block carries no fill, and the stricter antenna deck was not run.

Release 1.2
===========

Release 1.2 is release 1.1's layout with ECO 2, a functional change: a full tracklet queue now holds the search
instead of dropping tracklets (review row T-7). A serializer that pauses the tracklet stream for a few microseconds
(a frame header, the cluster stream taking the link) no longer loses tracklets that the block has already found.
Ports, pins, taps, outline, clock tree and supply grid are release 1.1's, so the top can take the new views in place
of 1.1's.

What changed
------------

- Search stage 3 releases a slot only when the tracklet queue takes its tracklet. At a full queue it holds the
  tracklet, and stages 2 and 1 and the seed loader wait behind it; the lanes, the cluster pipeline, the point writes
  into the four rows and the cluster stream never wait for ``tracklet_ready``.
- A stall loses nothing up to 768 cycles at the sustained peak at P = 20, and 664 at P = 28, with the reset link
  settings (the specification derives the bound; the stall runs measured these). A longer stall loses seeds in row 0,
  counted in ``SEEDS_DROPPED``, and points of rows 1 to 3 that a waiting search still needed, not counted; past the
  limit at P = 20 the search can stay behind for the rest of the peak (772 cycles lost 225 of 1,010 tracklets).
- The row advancer's drop handling is mended: a drop of the entry under its pointer discards only that entry's read
  (review row H-13).
- To software: ``TRACKLET_OVERFLOW`` (0x044) keeps its name, address and width, but from release 1.2 it counts the
  cycles in which a tracklet waited at a full queue, not lost tracklets. A stall of N cycles that begins after the
  first tracklet of a group adds N - 2. LINK may be written only while ``STATUS.idle`` is 1, since a stalled flush
  still reads it. A core reset during a stall withdraws the word on ``tracklet_data`` without a handshake.
- The flush at the end of a run waits for held tracklets, so ``STATUS.idle`` stays 0 until the last tracklet has
  left; map accesses answer SLVERR and ``mbist_start`` is ignored until then, as for any undrained block.
- The layout: ``make eco2`` adds 112 cells in filler sites beside stage 3 and the three row advancers, removes 12,
  rewires 46 pins and reroutes 274 nets on release 1.1's routed database; no cell of release 1.1 moved and no register
  was added (run r13). Release 1.1's RTL, bench, model, constraints and flow stay as they were: the changes are
  patches in ``eco/eco2``, applied to a copy. At the release commit ``make signoff`` and ``make handoff`` take
  release 1.2, and ``RELEASE=1.1`` and ``RELEASE=1.0`` build and sign off the earlier layouts.

Figures
-------

==================================  ==============================  ==============================  =======
Figure                              Release 1.1                     Release 1.2                     Run
==================================  ==============================  ==============================  =======
Setup slack, ``clk_core`` (slow)    +0.393 ns                       +0.059 ns (loader clock gate    r13
                                                                    behind stage 3's free term)
Hold slack (fast)                   +0.055 ns                       +0.055 ns                       r13
``tracklet_ready`` stall, no loss   4 words (queue depth)           768 cycles (P = 20), 664        r13
                                                                    (P = 28)
T-7 case, 500 cycles at the peak    121 of 125 tracklets dropped    all 1,010 tracklets, 498 held   r13
                                                                    cycles counted
Power, steady state of the peak     170.7 mW                        170.74 mW                       r13
Drop at 1.25 times                  0.91% ``VDD``, 0.94% ``VSS``    0.91%, 0.94%                    r13
Electromigration at 1.25 times      worst 0.651 of the LEF limit    worst 0.651                     r13
Tap currents at 1.25 times          25.9 to 33.9 mA                 25.9 to 33.9 mA                 r13
Synthesized cells                   50,423                          50,733                          r13
Mutants, control mutants            30 of 30, 20 of 20              30 of 30, 20 of 20 (19 of 20    r13
                                                                    by the design's own bench)
Coverage, lines and branches        99.4%, 98.6%                    99.4%, 98.6%                    r13
==================================  ==============================  ==============================  =======

Release runs
------------

Release 1.2 is commit 90ca127, tagged ``v1.2``. Run r14 made the release runs in a fresh clone of it, with an empty
build folder:

===============================================  ===============================================================  ==========
Run                                              Result                                                           Time
===============================================  ===============================================================  ==========
``make signoff``                                 ``SIGNOFF PASS`` on ``signoff/tcf_eco2.toml``, 30 checks, the    1 h 52 min
                                                 kit's extra rules on (862 rules, every part finished, no
                                                 marker), ``[frozen]`` 11 of 11; every own check passing on
                                                 ECO 2's layout and netlist (EM and taps, scan shift, BIST,
                                                 floorplan on the placed and the routed layout), and the
                                                 four-state reset on the copy's RTL
``signoff run signoff/tcf_eco2.toml --release``  ``SIGNOFF PASS``, 30 passed, nothing open                        22 min
``make handoff``                                 every view and report of release 1.2                             251 s
``make check-handoff``                           ``HANDOFF PASS``, the abstract's 321 pins equal to release       5 s
                                                 1.1's
===============================================  ===============================================================  ==========

The clone rebuilt release 1.0's routed DEF, ECO 1's DEF and ECO 2's DEF byte for byte equal to those of the working
build (r08, r11, r13).

Known limits and open items
---------------------------

- Setup slack is +0.059 ns at the slow corner, on the seed loader's clock-gate enable, which now waits for stage 3's
  free term. Any later change near stage 3 or the loader needs timing again. Flat timing with the hand-off's slow SPEF,
  whose resistance is scaled by 1.12, reads +0.033 ns (r14; +0.356 ns in release 1.1).
- A group that waits in stage 1 or 2 through a stall of more than 256 - G bins (over 5,000 cycles at the peak) can
  match a point 256 bins newer where its row was empty for about 120 bins (review row H-4, open).
- Past the stall limit the losses are not in proportion to the excess (review row H-12).
- The drop at 1.25 times the peak is 0.91% and 0.94%, so the top has 1.09% and 1.06% of the 2% left.
- The block has 49,133 instances at synthesis of release 1.0's RTL, 54% above the plan's 32,000, at 20 pads per
  lane; ECO 2 added 112.
- The density rules were not checked, and the block carries no fill, since the top's fill covers its area. The
  stricter antenna deck was not run.
- Sign-off's BIST fault runs meet each SRAM's stuck cell at one level only; ``make sim-faults`` runs both levels
  outside sign-off. A BIST read or compare enable held at 1 changes nothing that any run can see.

Release 1.1
===========

Release 1.1 is commit bb0edee, tagged ``v1.1``. It is release 1.0's layout with ECO 1, a metal-only change
that draws slits into the six TopMetal2 supply straps, because the kit's extra DRC rules allow no TopMetal2 wider
than 30 um without one (rule ``Slt.c.TM2``). Nothing below TopMetal2 changed, nor did the RTL, constraints, flow
scripts, netlist, pins or taps, so the top can take the new views in place of 1.0's.

What changed
------------

- ``make eco1`` (``flow/eco1.tcl``) redraws each 53 um strap of release 1.0's routed database as two bars of 23.5 um
  with a 6 um gap, closed for 12 um at each end and across 26 um over each TopVia2 array, and writes the database,
  DEF, netlist and merged GDS into ``build/eco1``.
- ``signoff/tcf_eco1.toml`` signs the ECO layout off with the kit's extra rules and a ``[frozen]`` table against
  release 1.0's routed DEF. ``make signoff`` and ``make handoff`` take release 1.1; ``RELEASE=1.0`` selects 1.0,
  which the same checkout still builds.
- The hand-off check compares the abstract's pins with release 1.0's, and they are equal.
- The testbench's ``mbist`` run now plants a stuck cell in each SRAM in turn through our own SRAM core models, and
  ``backlog`` checks the 96-bin seed discard to the exact bin. The control mutant that survived release 1.0 is
  caught, and ``make sim-faults`` runs a stuck cell at both levels in each SRAM. The RTL is unchanged.

Figures
-------

Timing, power and the netlist are those of release 1.0. The supply grid's figures changed.

==================================  ==============================  ==============================  =======
Figure                              Release 1.0                     Release 1.1                     Run
==================================  ==============================  ==============================  =======
Static drop at 1.25 times           0.73% ``VDD``, 0.77% ``VSS``    0.91% ``VDD``, 0.94% ``VSS``    r11
Drop at the workload's current      0.61%                           0.75%                           r11
Electromigration at 1.25 times      worst 0.65 of the LEF limit     worst 0.65 of the LEF limit     r11
Tap currents at 1.25 times          25.5 to 35.1 mA                 25.9 to 33.9 mA                 r11
DRC with the kit's extra rules      six ``Slt.c.TM2`` markers       none, every part finished       r11
Mutants, control mutants            30 of 30, 19 of 20              30 of 30, 20 of 20              r11
Coverage, lines and branches        99.0%, 98.2%                    99.4%, 98.6%                    r11
==================================  ==============================  ==============================  =======

Release runs
------------

All were made in a fresh clone of the release commit with an empty build folder (run record
"r12 Release 1.1 from a clean checkout"). The clone's flow rebuilt release 1.0's routed DEF byte
for byte and ECO 1 the DEF of run r11.

=========================================================  ===============================================  =========
Run                                                        Result                                           Time
=========================================================  ===============================================  =========
``signoff run signoff/tcf_eco1.toml --release``            SIGNOFF PASS, nothing open, ``record`` compared  36 min
                                                           with r11, the surviving mutant of 1.0 caught
Own checks on the ECO layout (EM and taps, scan shift,     every check passing, and failing on its bad      10 min
BIST on the netlist, floorplan; four-state reset on the    input
RTL)
``make handoff``, then ``make check-handoff``              every view built, HANDOFF PASS, pins equal to    6 min
                                                           release 1.0's
``make signoff``                                           SIGNOFF PASS with the kit's extra rules, every   3 h 8 min
                                                           part finished, ``record`` compared; every own
                                                           check passing
=========================================================  ===============================================  =========

The release run leaves the kit's extra rules out, as the sign-off command does for every
release of over 10,000 cells. ``make signoff`` ran them: 862 rules in nine parts, all finished,
no marker, the front-end part alone taking 2 h 42 min on one core. CI (``.ci/run``) passed on a clean clone of the release
commit with an empty home folder in 11 minutes.

Known limits and open items
---------------------------

- The drop at 1.25 times the peak is 0.91% and 0.94%, against 0.73% and 0.77% in release 1.0,
  so the top has 1.09% and 1.06% of the 2% left (the integration notes give the share).
- The block has 49,133 instances, 54% above the plan's 32,000, at 20 pads per lane.
- The density rules were not checked, and the block carries no fill, since the top's fill
  covers its area. The stricter antenna deck was not run.
- A ``tracklet_ready`` stall longer than the four-entry queue drops tracklets, counted in
  ``TRACKLET_OVERFLOW``.
- Sign-off's BIST fault runs meet each SRAM's stuck cell at one level only; ``make sim-faults``
  runs both levels outside sign-off.

Release 1.0
===========

Release 1.0 is commit 79b15db, tagged ``v1.0``. It holds the RTL of the cluster finder at
P = 20 with the grouped tracklet search, the bit-exact reference model and its generated
cases, the self-checking testbench, the constraints of the three modes, the layout flow from
synthesis to the merged GDS with its ECO stage, the hand-off views and their check, and the
specification, interface, review table and integration notes in ``doc/``.

Contents
--------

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
-------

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
------------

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
---------------------------

- The block has 49,133 instances, 54% above the plan's 32,000, at 20 pads per lane.
- DRC with the kit's extra rules fails rule ``Slt.c.TM2`` on the six 53 um TopMetal2 straps,
  which are wider than the 30 um allowed without slits (run r09; on the final layout its slit deck gives the same six markers).
- The stricter antenna deck was not run; the block is flat and the SRAM views carry antenna
  gate areas, so the router's check sees every gate.
- A ``tracklet_ready`` stall longer than the four-entry queue drops tracklets, counted in
  ``TRACKLET_OVERFLOW``.
- The 96-bin discard of the seed loader is tested only with a threshold far from 96.
