r19 Functional ECO 3: release 1.3's layout
===========================================

Release 2.0 mended the run start and the bench in ``tcf28`` (review rows D28-7, D28-9 and V28-1).
ECO 3 gives ``tcf`` the same run start as a functional ECO on release 1.2's routed database.
The sources are release 1.2's copy with the run-start patch of ``tcf28/patches`` and the patches of
``eco/eco3`` (bench, model, cases), which ``make eco3-src`` applies in ``build/eco3/src``; the
last change to those sources was commit c7fe5b8. The specification plans the change in chapter
Functional ECO 3 (release 1.3), whose section The change as made gives where the layout departs
from the plan, and review rows E3-1 to E3-9 hold the findings.

The figures come from the working build: ``make eco3`` on release 1.2's database, rebuilt byte
for byte in this session (routed DEF of release 1.0 ``8a1a3c98658a...``, ECO 1 ``1730847707da...``,
ECO 2 ``a1b4817a54e3...``), ``make eco3-equiv``, ``make eco3-paths``, and sign-off runs of
``signoff/tcf_eco3.toml``:

- r19a, the first layout (``flow/eco3.tcl`` of commit d9eb0c1, DEF ``880085ade4e1...``): a full
  sign-off with the kit's extra rules, stopped in DRC once its slack group had shown the hold
  margin lost (below), and the own checks of scan shift, four-state reset, BIST on the netlist
  and the routed floorplan, run beside it;
- r19, the final layout (commit 4622020, DEF ``3414c0a76c11...``), whose only difference is the
  order of the new flops in chain 3: sign-off's ``frozen`` and ``slack`` groups (``--only``).

The release run r20 judged the final layout in full from a clean checkout.

.. image:: eco_cells.png
   :width: 800

The ECO's 38 cells in red beside the run control (x = 1,165 to 1,320 um, y = 215 to 310 um;
``make build/eco3/eco_cells.png``), and in cyan the new leaf ``eco3_clock_leaf`` (right of
centre), its parent ``clkbuf_10_42__f_clock_spine`` (the wide cell lower left of centre) and
leaf 769 (far left), which clocks ``middle_before``. The blue band along the top is a map bank
with its keep-out.

The layout change
-----------------

``flow/eco3.tcl`` (about 25 s for the stage, 2 GB) reads ``build/eco2/tcf_top.odb`` and the copy's
synthesis (``build/eco3/synth``). As for ECO 2, the router's own netlist update runs in a trial
that is taken back (the hook in ``tools/``), and the stage takes the logic edits from the netlist
that it made. For this change the trial held 27 new gates, the eight new registers as plain flops,
eight ties on the scan outputs (left out, as the RTL's tie-off) and two pins of kept cells on new
nets. The stage:

- makes the 27 gates and the eight registers, under their RTL names, as ``sg13g2_sdfrbpq_1``, the
  run control's own scan flop;
- moves ``_063912_``'s first input onto the new inverter of the middle reports, and, for ``arm``'s
  D pin, moves the input of its hold buffer ``hold27281`` instead, so ``arm`` keeps its D net and
  its hold repair;
- adds the leaf ``eco3_clock_leaf`` (``sg13g2_buf_2``) on ``clknet_10_42__f_clock_spine`` for the
  seven ``wait_cycles`` flops, and puts ``middle_before`` on leaf 769 beside the ``mid_bin_seen``
  bits that it reads (review row E3-6);
- gives the eight reset pins and the eight scan-enable pins one ``sg13g2_buf_2`` each, hung on
  ``arm``'s own reset net (``net17049``, 5 to 6 loads) and scan-enable net (``net22831``, 7 to 8);
- places every new cell in the run of filler sites nearest its target with every cell of release
  1.2 locked, and removes nothing that is still read;
- stitches the new flops into chain 3 between ``mid_bin_seen[1]`` and ``mid_bin_seen[2]``,
  routes the changed nets again on Metal2 to Metal5, sizes the new gates (none changed), and
  checks that no cell of release 1.2 moved and that the route and antennas are clean;
- traces all eight chains from their ports and writes its own chain report, and times the new
  cells on its own extraction (``build/eco3/timing.rpt``).

Change table (``build/eco3/changes.rpt``):

=====================  =====  =======  =================================================
Cell                   Added  Removed  Role
=====================  =====  =======  =================================================
``sg13g2_sdfrbpq_1``   8               ``middle_before``, ``wait_cycles[0]`` to ``[6]``
``sg13g2_a21oi_1``     6               wait count and ``arm``'s new input
``sg13g2_o21ai_1``     4
``sg13g2_nand2_1``     4
``sg13g2_inv_1``       4               one of them inverts the middle reports
``sg13g2_nand2b_1``    3
``sg13g2_buf_2``       3               the new leaf, reset and scan-enable buffers
``sg13g2_nor2b_1``     2
``sg13g2_and2_1``      2
``sg13g2_nor3_1``      1
``sg13g2_nor2_1``      1
Total                  38     0
=====================  =====  =======  =================================================

Two pins were rewired (``_063912_/A``, ``hold27281/A``), 81 filler cells made room and 48 were
placed again in what the new cells left, and 55 nets were routed again: 46 whose pins changed
(among them three clock nets, ``clknet_10_42__f_clock_spine``, ``clknet_leaf_769_clock_spine``
and ``eco3_clock_leaf_net``) and 9 neighbours that the router moved. The plan had counted 39
added and 2 removed; the router's netlist update kept the two gates of the old arming logic, and
the plan's section The change as made says how.

Clock and chain
---------------

On the stage's own extraction (``build/eco3/timing.rpt``):

==========  ===========================  ==============================  =====================
Corner      Run control's ten flops      New leaf's seven flops          ``middle_before``
==========  ===========================  ==============================  =====================
slow        clock 2.667 to 2.689 ns,     clock 2.718 ns, skew at most    skew at most 0.022
            slew at most 0.119 ns        0.051 ns, slew 0.136 ns         ns, slew 0.119 ns
fast        clock 1.151 to 1.209 ns,     clock 1.226 ns, skew at most    skew at most 0.044
            slew at most 0.054 ns        0.075 ns, slew 0.061 ns         ns, slew 0.054 ns
==========  ===========================  ==============================  =====================

The new leaf drives seven flops spread over 76 by 53 um, wider than the plan's 19 by 15 um, since
each flop took the filler run nearest what it connects to; its clock comes 0.03 ns (slow) and
0.02 ns (fast) after the latest of the run control's present flops.

Chain 3 now runs ``mid_bin_seen[1]``, ``wait_cycles[3]``, ``[2]``, ``[0]``, ``[1]``, ``[6]``,
``[5]``, ``[4]``, ``middle_before``, ``mid_bin_seen[2]``. The stage's chain report:

.. code-block:: text

    chain    flops  lockups  clocks      first / last flop
    0         2119        1  clk_axi,clk_core  u_axi_slave.axi_rdata\[8\]$_DFFE_PP0P_ / ...
    3         2127        0  clk_core    g_lane\[2\].u_lane.bin_count\[6\]$_DFFE_PP0P_ / ...
    7         2117        0  clk_core    u_centroid.u_time_divider.held_divisor\[5\]\[1\]$_DFF_P_ / ...
    scan flops 16958, chains 2117 to 2127 long

(chains 1, 2 and 4 to 6 hold 2,119 each). ``make check-scan`` shifted a pattern through all eight
chains of ECO 3's netlist at these lengths (``SCAN SHIFT PASS: 8 chains``), and the floorplan check
of the routed DEF traced ``[2119, 2119, 2119, 2127, 2119, 2119, 2119, 2117]`` flops with one
lockup latch. Both ran on r19a's layout; the release run r20 ran them on the final one.

Timing
------

The first layout took the new flops into the chain in the order of the shortest hops alone,
which put ``middle_before`` (leaf 769) ahead of ``wait_cycles[1]`` (the new leaf, whose clock
comes about 0.06 ns later at the fast corner). Sign-off's slack group in r19a read the block's
worst hold there:

.. code-block:: text

    func, shift, mbist at fast_1p32V_m40C: hold +0.0523 ns,
        u_run_control.middle_before$_DFF_PP0_ -> u_run_control.wait_cycles[1]$_DFFE_PP0P_ (SCD)

It met sign-off but fell below release 1.2's +0.055 ns. The stage now takes the new leaf's flops
first and ``middle_before`` last, so no scan link runs from leaf 769 into the new leaf; on the
stage's extraction that link's successor, ``mid_bin_seen[2]``, leaves +0.121 ns, against +0.085
ns before. The final layout's slack group (r19) gave release 1.2's figures to the picosecond:

=====  =====================  ===========  ===========  ================================================
Mode   Corner                 Setup (ns)   Hold (ns)    Worst paths
=====  =====================  ===========  ===========  ================================================
func   slow_1p08V_125C        +0.0591      +0.3390      setup: stage 3's state to the seed loader's clock
                                                        gate; hold: ``tracklet_ready`` to the queue
func   typ_1p20V_25C          +1.7259      +0.1964
func   fast_1p32V_m40C        +2.2709      +0.0547      hold: a map bank's read register to the
                                                        cluster queue
mbist  slow, typ, fast        as ``func``  as ``func``
shift  slow_1p08V_125C        +12.4967     +0.3354      setup: ``rst_core_n`` recovery
shift  typ_1p20V_25C          +14.8727     +0.1939
shift  fast_1p32V_m40C        +15.7372     +0.0547
=====  =====================  ===========  ===========  ================================================

.. code-block:: text

    signoff 1.6d: tcf_eco3 (block, ihp-sg13g2); logs in build/signoff/slack
    PASS  frozen       11 of 11 items passed, 216 s
            note: clock_tree: frozen.except allows 9 changes
    PASS  slack        63 of 63 items passed, 730 s
    figures: setup_slack_ns=0.059122 hold_slack_ns=0.054684 cells_added=38 cells_removed=0
             cells_moved=0 nets_rerouted=55

r14 read ``setup_slack_ns=0.059122`` and ``hold_slack_ns=0.054684`` on release 1.2 with the same
worst setup path, so both margins are kept. The goals group of that run failed only because
``--only`` left the figures of the other groups unmeasured; r20 judged every goal. No path of the
change is among the fifteen worst of any mode and corner. ``make eco3-paths`` (r19 layout, the
stage's extraction) gives setup and hold into every D and SCD pin of the new flops and ``arm``:
the least hold is +0.155 ns (``mid_bin_seen[1]`` to ``wait_cycles[3]``'s scan input, fast corner),
hold into ``middle_before``'s D +0.272 ns and into ``arm``'s D +0.282 ns at the fast corner, and the
least setup into ``arm``'s D +3.837 ns at the slow corner.

Equivalence
-----------

``make eco3-equiv`` proved ECO 3's final netlist equivalent to the copy's RTL with ``scan_en``
held low (``Verdict: EQUIVALENT``, 75 s), and sign-off's ``equiv`` group proved it against the
copy's synthesis in r19a and r20.

Sign-off of r19a
----------------

Group lines of the full run on the first layout (``build/signoff/full.log``), in the order they
finished; it was stopped in DRC, so ``drc``, ``goals``, ``faults``, ``levels`` and ``record`` did
not report, and its own checks of EM and the hand-off did not run:

.. code-block:: text

    PASS  lock 1 of 1; design 14 of 14; size 2 of 2; structure 7 of 7; antenna 1 of 1
    PASS  crossings 4 of 4; bench 16 of 16; placement 3 of 3; equiv 6 of 6
    PASS  frozen       11 of 11 items passed, 808 s
            note: clock_tree: frozen.except allows 9 changes
    PASS  grid 7 of 7; parasitics 3 of 3; electrical 28 of 28; corners 15 of 15
    PASS  slack        63 of 63 items passed, 1048 s
    PASS  power 4 of 4; exceptions 3 of 3; constrained 26 of 26; clocks 24 of 24; sdc 30 of 30
    PASS  coverage     3 of 3 items passed, 1074 s
            note: lines: 99.2% by the design's own bench alone, which is what binds at a release
            note: branches: 98.4% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 1454 s
    PASS  macros 11 of 11; routing 6 of 6; gatesim 24 of 24; lvs 11 of 11
    PASS  rtl          7 of 7 items passed, 2293 s
            note: not a full proof: 337 of 54023 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2471 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The drop read 8.70 mV on ``VDD`` and 9.01 mV (0.75%) on ``VSS`` at the workload, release 1.2's
figures. The mutants: all 30 caught; of the 21 control mutants one (107, an inverted bit of the
BIST's March element select) was judged equivalent, and of the other 20 the design's own bench
caught 19. Mutant 106, an inverted ``captured`` in the row advancer's drop handling, is caught
only by the extra bench's stall of 769 cycles, because the sign-off bench's T-7 run stays inside
the stall limit and never drops an entry; release 1.2 had the same survivor (r14). The first
``frozen`` run, with the parent buffer and leaf 769 listed as exceptions, failed on ``2
frozen.except names that match no change``; they left the list (review row E3-7).

Not run or not met here
-----------------------

- DRC, goals, faults, levels and record, EM and taps, and the hand-off views were not run on
  either layout in the working build; r20 ran them all on the final layout.
- The seven flops of the new leaf are spread wider than the plan's tightest group of filler runs.
  The skew and slew above stay within the tree's, and no path needs the room.
