==========================
Namangan-TCF design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it step by step and reported only faults they could show. Rows DR-1 to DR-7
are the serious findings and M-1 to M-13 the minor ones. Rows S-1 to S-5 come from a second review of the revised
plan. The specification carries each fix. Row I-1 was found later, by reasoning over the RTL and by the ``backlog``
run. Its fix, a new tracklet builder, changed the architecture, and the changed plan went through the same kind of
review. Rows T-1 to T-10 are its findings. After release 1.0, rows V-1 and V-2 came from the sign-off command's
mutant draw and from reasoning over the ``backlog`` run, and row E-1 from the drop analysis of the first drawing of
the slits in the supply straps. For release 1.2, which mends row T-7 by holding stage 3's push at a full tracklet
queue, the changed plan was reviewed again in the same way, before the RTL change, starting from cases of stalls
across the flush, resets, full rows, the 96-bin discard, the queue's pop cycle and the counter. Rows H-1 to H-11 are
its findings. Rows H-12 and H-13 came from the stall runs that measured the limits, and from tracing them inside the
block.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the cluster queue as deep as the pipeline (N), a credit comes back about N + 3 cycles after it was taken
       and the arbiter grants about 0.9 per cycle. At the peak pattern with ``cluster_ready`` high the lane queues
       overflow in the second burst, about 80 cycles in.
     - Serious
     - Depth N + L + 1 and a credit counter at the arbiter
     - ``peak`` (zero overflow, one cluster per cycle), ``model/credit_loop.py`` (with N = 23 and L = 2, depth 26
       gives 1.000 per cycle, depth 25 gives 0.963 with 11 overflows)
   * - DR-2
     - A lane queue of P/4 + 1 at its lane, 1.5 mm from the arbiter, sees grants two or three cycles late. At P = 28,
       34 windows are left per active bin (9, 9, 8, 8) and two are lost per 56 cycles. A grant on a delayed
       "not empty" can grant a drained queue again.
     - Serious
     - Queues at the spine behind a push-only pipeline, grants on true occupancy, depth ceil((P+2)/4) + 1
     - ``peak``, ``peak_p28``, ``shapes`` (a lane draining its last three windows, no duplicate)
   * - DR-3
     - The map window opened when run fell. A map write reached the core four to six cycles later while up to 30
       queued and 18 in-flight windows still read the banks, and either corrupted a corner or was dropped with OKAY.
     - Serious
     - Lanes stop at the next bin start and the queues drain, ``idle`` status, map SLVERR unless run = 0 and idle,
       assertion in the bank wrapper
     - ``stop``
   * - DR-4
     - A stop and restart in mid-bin mixed two frames in the history (about 75 false centres per lane). A bin of 27 or
       29 samples shifted all taps for two bins. Lanes with skewed bin starts counted one bin apart for a whole run,
       and a 9-bit count wrapped to drift node 0.
     - Serious
     - History valid count, bin-error counter, invalid taps read zero, one time-bin count from a common bin start
       with a stated skew bound
     - ``restart``
   * - DR-5
     - ``mbist_start`` in traffic raised ``A_BIST_EN`` next to an active ``A_MEN``, which the SRAM datasheet forbids.
       Clusters were then corrected with march data, point-buffer writes were lost and the builder's pointers aimed at
       march data.
     - Serious
     - BIST only with run = 0 and idle, enables low a cycle around each ``*_BIST_EN`` change, clear at the end
     - ``mbist``, the BIST netlist simulation with the enable assertion
   * - DR-6
     - A saturated L-shaped plateau at (t, 3), (t+1, 1), (t+1, 2), or a V shape at (10, 5), (10, 7), (11, 6), gives
       two maxima with overlapping windows, against the stated one cluster per flat top.
     - Serious
     - Guarantee restated as no two adjacent maxima, reference model uses the same comparison
     - ``shapes``
   * - DR-7
     - A 0.3 to 0.6 ns SRAM clock lead misses SRAM input hold (1.08 ns on bank data, 1.03 ns on buffers, up to
       1.17 ns with slew), by -0.21 to -0.30 ns at slow and -0.07 to -0.22 ns at fast on about 2,800 pins.
     - Serious
     - Lead of about 1.0 ns at slow (0.45 ns at fast), hold cells for the rest
     - Run r03: worst hold into SRAM data and address pins after the tree 0.169 ns slow and 0.071 ns fast before
       repair, 0.340 and 0.153 ns routed; sign-off hold met in ``func`` and ``mbist`` at every corner (mask pins
       are tied, so nothing is timed into them)
   * - M-1
     - The latency table missed the SRAM's own sampling edge. The corrected point is ready after 9 cycles, not 8.
     - Minor
     - Counted in the latency table. With two-cycle lerps the latency is 11 of the 13 allowed.
     - RTL latency assertion, in all runs
   * - M-2
     - Lane 3's radial position 7.0 lies on the last node, where a 5-bit fraction cannot express 32/32.
     - Minor
     - Upper corner past the last node with a wrapped address and zero weight
     - ``shapes`` (map with rows 6 and 7 different)
   * - M-3
     - Rows of one bin reach the builder about 32 cycles apart, and the two-port macro has no same-address conflict
       handling.
     - Minor
     - Linking waits G + LAG bins, at most 255 live entries keep reads off the write slot
     - ``tracklets``, ``backlog`` (rows 1 to 3 past 255 live entries)
   * - M-4
     - A core reset held only ``axi_awready`` and ``axi_arready`` low, and a write data beat could still be taken.
     - Minor
     - ``axi_wready`` low too, SLVERR for a transfer taken before the reset was seen
     - ``core_reset``
   * - M-5
     - A core-to-AXI pulse of one core cycle can fall between two ``clk_axi`` edges.
     - Minor
     - Answers held for a whole AXI cycle
     - ``map``, ``core_reset``, ``axi_reset``
   * - M-6
     - Pairing a node's two writes by count shifts all later nodes after an AXI reset.
     - Minor
     - Paired by address, written on the high word
     - ``map``, ``axi_reset``
   * - M-7
     - Clock-gate test enable on ``test_mode`` keeps the gates open during capture, and their enables go untested.
     - Minor
     - Test enable on ``scan_en``
     - ``make check-scan``: a pattern shifted through all eight chains of the netlist passes every gated register,
       so the test enable opens each gate in shift. Capture through the gates' enables is not simulated.
   * - M-8
     - A ``clk_core`` register driving an ``axi_*`` output has 7.142 ns less a 7.856 ns budget.
     - Minor
     - All ``axi_*`` outputs from ``clk_axi`` registers
     - Port budgets in placed timing and signoff, ``func`` and ``mbist``
   * - M-9
     - The 4,000 x 1,000 um outline gives 48.8% with the planned area, and 52% needs 3.75 mm2 of core.
     - Minor
     - Outline set at RTL freeze from the measured area, macros placed relative to the spine
     - Floorplan check in CI (``scripts/check_floorplan.py``)
   * - M-10
     - Registers and clock were estimated low, and the point buffers can draw up to 33 mW.
     - Minor
     - Power estimate 115 to 130 mW, TopMetal2 160 um per rail
     - IR and EM at the peak workload, to come
   * - M-11
     - The 32,000 instances are counted without buffers and ties, while the placed design will be near 40,000.
     - Minor
     - Counting rule stated. The trial synthesis counts 37,899 at P = 20, about 18% above the estimate, and P is set
       to 20 without padding or cutting the design.
     - Run record "r01 Trial synthesis and the pads per lane", synthesis cell count, signoff's cell limit
   * - M-12
     - Counter width, saturation and clear rule were not stated.
     - Minor
     - 16-bit saturating counters, cleared by COUNTER_CLEAR and core reset
     - ``random`` (delivered plus overflow equals found), ``backlog`` (delivered tracklets plus ``SEEDS_DROPPED``).
       Saturation at 0xFFFF is reached by no run.
   * - M-13
     - A cut layer's current limit read as a current per cut overstates it, and single-cut via stacks fail it.
     - Minor
     - Limits read in the LEF's own unit, at least two cuts a level
     - EM at the peak workload, to come
   * - S-1
     - The time-bin count saturated at 480. After 96 us of drift, cluster times repeat and linking stops.
     - Serious
     - 16-bit count modulo 2^16, late flag holds the drift coordinate at the last node, tracklet comparisons modulo
     - ``tracklets`` (a run past bin 512)
   * - S-2
     - Corrected points do not arrive in time order within a row, and a linking rule that relies on corrected-time
       order misses valid tracklets.
     - Serious
     - Rows judged by uncorrected bins with span G and LAG, corrected times only tested against the window
     - ``tracklets`` (map with pad-dependent Dt)
   * - S-3
     - ``idle`` was set while lanes could still find clusters and while output was undelivered.
     - Serious
     - ``idle`` needs stopped lanes and all queues, pipelines, builder and output queues empty
     - ``stop`` (run falls early in a sparse bin, map writes at once answer SLVERR until drained), ``mbist``
       (``mbist_start`` ignored while output is held with words waiting)
   * - S-4
     - Points left at the end of a run were never linked, and then mixed with the next run.
     - Serious
     - Flush at the end of a run searches all seeds and empties the rows, a run starts only when drained
     - ``stop``
   * - S-5
     - The AXI slave accepted transfers during a core reset, and a one-cycle core reset could hang it.
     - Serious
     - AXI readies lowered first, core reset of at least two AXI cycles, transfers caught in it end with SLVERR,
       readies held until every region's reset copy has released
     - ``core_reset`` (seven one-cycle resets against transfers in flight, one in the cycle the write is
       accepted)
   * - I-1
     - At the peak pattern lane 0 offers a seed every 4 cycles, while a search took about 15 cycles with sparse rows
       and 40 to 110 at the peak, because each seed rescanned the entries within span G of every row. Row 0 filled
       with unsearched seeds, and those beyond the 255-entry backlog were dropped with their tracklets.
     - Serious
     - Seeds of one bin searched as a group with all slots compared in parallel, three pipelined row stages, the
       search starting at the seed's bin, and a pointer advancer on the buffers' write ports
     - ``peak`` and ``peak_p28`` sustained over 150 bins (``seeds_dropped`` and ``tracklets_missed`` 0),
       ``peak_span`` at G = 31
   * - T-1
     - Peak pattern with the reset Wp of 2 pads. Maxima of one bin lie exactly 2 pads apart, so with the first match
       in arrival order the seed at pad 9 links pads 7, 5 and 3. Nine of ten tracklets per peak bin follow
       neighbouring tracks.
     - Serious
     - In the first bin holding a candidate, the candidate nearest in pad is taken
     - ``peak`` (every model tracklet straight), model tests of the order
   * - T-2
     - A seed whose partners lie only behind it, with no later point in a row when the run stops. If a pointer at the
       write pointer were not in place, the stage would wait for a write that never comes, and the block would not
       drain. Taken as in place, the forward part would read the address being written.
     - Serious
     - A pointer at the write pointer is in place, and the forward part never reads the write slot
     - ``tracklets`` (partners only behind the seed at the end of a run)
   * - T-3
     - A backlog of more than 128 - G bins (slow sweeps over unmatched seeds at G = 31) makes 8-bit bin differences
       wrap, and later chains are lost.
     - Serious
     - The loader discards a group 96 bins behind the front end and counts its seeds in ``SEEDS_DROPPED``
     - ``backlog`` run 3 (15 seeds discarded behind a sweep of 189 entries while one-sample bins carry the front
       end past them, ``SEEDS_DROPPED`` read exactly, a later tracklet delivered), model tests of the rule
   * - T-4
     - The wrap part from a low pointer had no fixed bounds, and the pointer could not be in place when a group
       entered its stage without missing the peak budget.
     - Serious
     - Backward part from the group's own start entry, bounded by delta from -1 to -G, no low pointer
     - ``tracklets`` (partners behind the seed)
   * - T-5
     - A seed read ahead by the loader had no defined status, so ``SEEDS_DROPPED`` and its tracklet depended on the
       implementation.
     - Minor
     - A seed is taken when its read is issued and leaves row 0's live range
     - ``backlog`` (delivered tracklets plus ``SEEDS_DROPPED``)
   * - T-6
     - A full row drops its oldest entry while a sweep has it as its next address. One cycle later a second point is
       written there while port B reads it, which the macro does not allow.
     - Serious
     - A port B read at the port A write address of the same cycle is not issued, with an assertion in the wrapper
     - Assertion in every run, ``tracklets`` (a full row dropping the entry next to a sweep's read),
       ``peak_span`` and ``backlog`` (full rows)
   * - T-7
     - ``tracklet_ready`` low for 500 cycles at the peak: the four-entry queue fills and about 121 of 125 tracklets
       are dropped, although the buffers could hold them.
     - Minor
     - Release 1.1: none; the tracklet stream kept its counted losses. Release 1.2: stage 3 releases a slot only
       when the queue takes its tracklet, so a full queue holds the search and the rows fill behind it, up to the
       stall limits that the specification derives (section Tracklet queue and stalls); ``TRACKLET_OVERFLOW`` counts
       the cycles of a held push. Closed in release 1.2 (runs r13 and r14: the T-7 case is sign-off's peak run, and
       ``SIGNOFF PASS`` from a clean checkout).
     - ``peak`` with ``+tracklet_stall=500`` (every tracklet of the model, ``SEEDS_DROPPED`` 0,
       ``TRACKLET_OVERFLOW`` 498), ``make sim-eco2`` (stalls just inside and just past the limit at P = 20 and at
       P = 28), ``random`` (stretches of 40 cycles low)
   * - T-8
     - The stage budget left out stage 3's pushes, and the advancer budget held only with reads issued ahead of
       the decisions.
     - Minor
     - Budgets restated with pushes and discarded reads, advancer reads issued ahead
     - ``peak``, ``peak_p28``
   * - T-9
     - With rows 1 to 3 full, whether a search finds a row's oldest entry depends on the cycle of the next write,
       which the model does not see.
     - Minor
     - ``backlog`` checks tracklets as a subsequence, and the tally only while rows stay under 255 entries
     - ``backlog``
   * - T-10
     - LINK written during a run changes searches in progress, and the output depends on the cycle of the write.
     - Minor
     - LINK is written only while run is 0 (interface rule); from release 1.2 only while ``STATUS.idle`` is 1 (row
       H-2)
     - None (a rule for software)
   * - V-1
     - A map bank whose BIST read enable is held at 0 (bank 7, bit 10 of its BIST port register) never compares, and
       every run passed, because the kit's SRAM models never return a wrong word. The mutant survived release 1.0.
     - Minor
     - Testbench only: our SRAM core models act as the kit's and, with ``+sram_faults=rotate``, hold one cell stuck
       in one SRAM for each of 12 more BIST runs. Sign-off simulates the same models.
     - ``mbist`` (``mbist_fail`` expected after each of the 12 runs), ``make sim-faults`` (each SRAM at both stuck
       levels)
   * - V-2
     - A seed loader that discards a group 95 or 97 bins behind the front end, in place of 96, passed ``backlog``,
       because its front end ran more than 100 bins past every seed.
     - Minor
     - Testbench only: run 3 stops the front end exactly 96 bins past 15 seeds and 95 past the 16th, then pauses
     - ``backlog`` run 3 (``SEEDS_DROPPED`` is 15, where 95 bins gives 16 and 97 gives 14)
   * - E-1
     - Slits drawn as a 6 um gap along each 53 um TopMetal2 strap, closed for 12 um over each TopVia2 array. The
       bars fed each array from its edges, the drop at the workload's current rose from 0.61% to 0.92% and the
       Via1 to Via4 stack under the first ``VDD`` strap of TopMetal1 reached 0.76 of the LEF limit at 1.25 times.
     - Serious
     - The gap is closed across 26 um over each array
     - Run r11 (0.75% drop, worst EM 0.651), ``make check-em``
   * - H-1
     - A stall across run falling: the plan said that a run = 1 write, map accesses and ``mbist_start`` wait for the
       drained block, while the map section answers a map access SLVERR unless idle, and a held AXI response would
       block the slave for as long as the serializer stalls.
     - Major
     - Text: a run = 1 write is answered OKAY at once and the lanes leave STOPPED once drained; a map access answers
       SLVERR at once and changes nothing; an ``mbist_start`` edge is ignored and not remembered
     - ``stall_stop`` in ``make sim-eco2``
   * - H-2
     - LINK written in a flush that a stall holds open changes searches of the last bins, since the rule allowed a
       write whenever run is 0.
     - Major
     - Rule for software: LINK only while ``STATUS.idle`` is 1 (specification and interface)
     - None (a rule for software, not enforced by the block); ``stall_stop`` shows ``idle`` low until the last
       tracklet has left
   * - H-3
     - Past the limit, a row that drops the best point of a waiting search lets it take the next candidate inside
       the windows: the tracklet differs from the model's and nothing counts it, where the plan said such a search
       finds nothing.
     - Major
     - Text: such tracklets are valid chains by the linking rule, and runs past the limits check tracklets only as
       valid chains; no counter is added
     - ``stall_beyond`` in ``make sim-eco2``
   * - H-4
     - A group that waits in stage 1 or 2 has no age limit. After a stall of more than 256 - G bins, with no point in
       its row for about 120 bins after its span, a point 256 bins newer reads as one of its own bins and can be
       matched. Row 0's seeds are not affected, since the loader drops groups at 96 bins and goes on.
     - Major
     - RTL from releases 1.4 and 2.1 (row A-3): a finished group that waits in stage 1 or 2 is dropped 160 bins
       behind F, its matched seeds counted, and bins are compared by their ages behind F. Until then it was listed
       as a weakness.
     - ``tracklet_stall`` on both blocks (``make sim-builder``)
   * - H-5
     - The plan's second limit, for matches G bins before the seed, assumed the peak's rate, at which such a search
       takes about 80 cycles a group against a period of 40 and falls behind without any stall.
     - Major
     - Row removed; the bound is given as 255 / r - (2 G + LAG) T - t for traffic whose stage 3 work W stays under
       the group period Tg, with a catch-up of Tg - W per group
     - Specification only
   * - H-6
     - The pipeline term t was not a number, and the term for the point writes' latency had the wrong sign.
     - Minor
     - Sign corrected; the stall runs measure the limit (768 cycles at P = 20, 664 at P = 28), and the
       specification gives these figures
     - ``stall_inside``, ``stall_beyond``, ``stall_p28_inside`` and ``stall_p28_beyond`` in ``make sim-eco2``
   * - H-7
     - The 96-bin discard against a hand-over in the same cycle was not decided, and "the rows always bind first"
       holds only at the peak: below about 0.11 points per cycle and row at T = 28 the discard binds, after about
       2,300 cycles.
     - Minor
     - Text: the discard wins in that cycle; the claim is restricted to the peak, and the sparse case is stated
     - ``stall_discard`` in ``make sim-eco2``
   * - H-8
     - A core reset during a stall drops ``tracklet_valid`` without a handshake, which valid/ready forbids outside
       reset.
     - Minor
     - Text in the specification and the interface's reset table: the word is withdrawn, and the counters read 0
     - ``stall_core_reset`` in ``make sim-eco2``
   * - H-9
     - "Neither stream holds the other" reads as if ``cluster_ready`` never affects tracklets, but its back pressure
       loses points at the lane queues and so tracklets.
     - Minor
     - Text: ``tracklet_ready`` never holds the cluster stream; under cluster back pressure tracklets are checked only
       as valid chains
     - ``random`` (both readies low in stretches)
   * - H-10
     - The counter's pop cycle, and its clear against an increment, were not stated precisely enough to test, and
       the register keeps its name with a new meaning.
     - Minor
     - Text: the cycle of the pop counts, a clear in the cycle of an increment wins; the name and address stay, and
       the interface and release notes state the new meaning
     - ``peak`` with ``+tracklet_stall=500`` (N - 2 exactly), ``stall_saturate`` in ``make sim-eco2``
   * - H-11
     - At the largest spans the stall bound is small: 280 - t at P = 20 and G = 31, 68 - t at P = 28 and G = 28.
     - Note
     - Stated in the specification; ``peak_span`` runs without a stall
     - Specification only
   * - H-12
     - A stall of 772 cycles at the peak at P = 20, four past the limit: one slot finds no partner in its own bin,
       reads the forward part to the end of the span and takes stage 3 for 56 cycles where 26 sufficed; the overrun
       drops the next group's points, and the search stays behind for the rest of the peak: 225 of 1,010
       tracklets missing, 54 not in the model, 9 seeds dropped.
     - Minor
     - None: a sweep without a match reads its whole span by the linking rule. The specification states that past
       the limit the losses do not stay in proportion to the excess, and gives these figures.
     - ``stall_behind`` in ``make sim-eco2``
   * - H-13
     - A stall of 767 cycles at the peak let a waiting group's bin fall out of row 3. The row advancer sat on the
       oldest entry of a full row that was written every four cycles; each write dropped the entry under the
       pointer and discarded every read in flight, so the pointer was never placed and the search stopped until
       the lanes stopped (193 seeds dropped and 225 tracklets missing where one tracklet was lost).
     - Major
     - RTL: a drop of the entry under the pointer discards only that entry's read, which is the oldest in flight,
       as the specification's section on the advancer already states
     - ``stall_beyond`` in ``make sim-eco2`` (one tracklet lost at 769 cycles)

Derivative tcf28
================

The chapter Derivative tcf28 of the specification was reviewed in the same way, against the requirements only.
Rows D28-1 to D28-4 and M28-1 to M28-5 come from a first reading of the chapter and give their state against its
current text. Rows D28-5 to D28-8 come from a second reading, which worked the chapter's cases again and recomputed
its budgets, and rows D28-9 to D28-12 from a review of the run-start patch against the run control and lanes alone,
and row D28-13 from the bench runs of row D28-9's fix. Row V28-1 came from mutant 98 of the sign-off of ``tcf28``, which a transfer caught by a core reset
should have shown. Runs named in the last column that do not exist yet must run on the first full pass of
``tcf28``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D28-1
     - The Via1 to Via3 stack under the first ``VDD`` TopMetal1 strap beside the west taps was at 0.649 of the LEF
       limit in ``tcf``, and its current follows the tap current. With 24 cuts and 1.105 times the current it
       reaches 0.72. The chapter now gives it 29 cuts a level, which puts it at 0.649 x 1.105 x 24 / 29 = 0.59
       (0.62 at 1.15 times). The SRAM Via4 arrays stay the closest element to the limit at about 0.651, which P
       does not change.
     - Serious
     - Answered: 12 um TopMetal1 straps and 29 cuts a level in the stacks. The layout with three bars a strap
       measures the stacks at 0.380 at worst and the SRAM Via4 arrays at 0.632
     - Run r15: EM check on the ``tcf28`` layout at 1.25 times, with the stacks and the SRAM Via4 arrays
       reported
   * - D28-2
     - Straps of fixed width would put the block's drop at 1.12% against its share of 0.94%. The chapter now keeps
       that share as a goal (0.752% at the workload's power) and widens the bars to 2 x 29 um, but its own estimate
       gives 0.93% at 1.105 times the current and 0.97% at 1.15 times, so the share is met by 0.01 points at the
       middle of the range and missed at its top. TopMetal2 alone takes I R / 4 = 0.0145 x 2,245 / 174 x 0.197 A / 4
       = 9.2 mV, 0.77% (0.80% at 1.15 times), even with the load spread evenly. In ``tcf`` the same term is 0.78% of
       the measured 0.94%, so TopMetal1, the stacks and the rails hold only about 0.16 points, and the fallback that
       the chapter names (a closer TopMetal1 pitch at the spine) acts on those alone. The chapter also takes the
       bars as fixed by the slit rule, which bounds each bar but not the number of bars in a strap.
     - Major
     - Done: three bars of 29 um in a 99 um strap, 84 um between straps, each bar with its own TopVia2 arrays and
       joined only at the taps. ECO 1's closed pieces over the arrays were left out, because sign-off's drop
       analysis put the strap's current through each of them and read 0.84% at the workload with one slit or two,
       and 1.06% with more closed pieces. With bars alone it reads 0.50% (``VDD``) and 0.53% (``VSS``), 0.63% and
       0.66% at 1.25 times
     - Run r15: ``ir`` and the goal of 0.752% in the full sign-off of ``tcf28``, the EM check, and the share
       paragraph of the integration notes
   * - D28-3
     - Merging ECO 2 into ``rtl/`` would break the byte-for-byte rebuild of release 1.0 and ECO 2's patch, the grid
       stage drew solid straps whose slits existed only in ECO 1, and ``tcf``'s sign-off leaves the kit's extra rules
       out.
     - Major
     - Answered: ``tcf28`` is built from the patched copy of release 1.2 plus its wrapper, the slits are drawn in
       the first pass by ``tm2_bars``, which only ``flow/tcf28.tcl`` sets, and ``signoff/tcf28.toml`` runs the
       extra rules on every layout
     - Rebuild of releases 1.0 to 1.2 byte for byte after the flow change, and the extra DRC rules in the full
       sign-off of ``tcf28``
   * - D28-4
     - Without release 1.2's change to the row advancer (row H-13), a stall near the limit stops the search until
       the lanes stop (193 seeds dropped at P = 20).
     - Serious
     - Answered: ``tcf28`` takes ECO 2's patches whole, the advancer's drop handling included
     - ``tcf28`` bench stall runs at P = 28 (see row D28-5 for their lengths)
   * - D28-5
     - The chapter runs the stall at P = 28 with 664 and 666 cycles, while section Tracklet queue and stalls gives
       665 as the first length that loses a tracklet. With 665 not run, a change that moves the limit one cycle
       later passes both runs. The loader patch that the chapter allows for the clock-gate enable is such a change,
       and the chapter asks for the limits to be measured again after it. At P = 20 the pair 768 and 769 pins the
       limit to the cycle.
     - Minor
     - Run 664 and 665 at P = 28, and give the same first losing length in the chapter and in section Tracklet
       queue and stalls
     - ``tcf28`` stall runs at 664, 665 and 666 cycles at P = 28 (``make sim-tcf28-stalls`` and sign-off's extra
       bench)
   * - D28-6
     - The clock trunk is sized on the straight line from the ``clk_core`` pin at (0, 275.10 um) to the trunk's end
       at (2,245.20, 586.70 um), which is 2,266 um. A routed trunk is at least 2,245.20 + 311.60 = 2,557 um long,
       and with buffers at most 250 um apart it needs 11 stages, not 10. The insertion delay that the top must match,
       and the delay that ``clk_axi`` must follow within 150 ps, are then one stage and 290 um of wire higher than
       the chapter states.
     - Minor
     - Not moved: the pin places are the placer's, as in ``tcf``. The chapter now gives the trunk as built, 10
       stages counted on the straight line, each hop about 222 um across and 31 um up, about 253 um of wire, and
       the 250 um spacing as a rule of the trunk script rather than a limit
     - Run r15: the trunk's 10 buffers in the routed layout, and sign-off's clock checks (slew at every buffer,
       arrival at the port registers) in every mode and corner
   * - D28-7
     - The skew bound is exact only to a cycle or two. Section Run start and stop requires bin starts less than
       28 - 14 - 4 = 10 cycles apart, with ``arm`` seen "about four cycles" after the middle of the latest lane's
       bin, while the chapter and the integration notes ask the front end to keep them "within 10 cycles". At a
       skew of 10, ``arm`` reaches the earliest lane at 10 + 14 + 4 = 28 cycles after its bin start, the cycle of its
       next bin start, so whether that lane starts a bin late depends on a latency that no document fixes. Beyond
       that, the run control raised ``arm`` in any cycle in which all four lanes waited and reported ``mid_bin``. A
       run start whose lanes reach WAIT in the last three cycles of the common middle (the earliest lane at pad
       count 26 to 28) is armed after the earliest lane's next bin start, so that lane alone starts a bin late, at
       any skew of one cycle or more.
     - Major
     - Done for ``tcf28`` from release 2.0 (``tcf28/patches/15-run-start.patch``, which changes only the run control
       and the copy's model and generator, and applies to release 1.2's copy as well). ``arm`` is raised only in the
       first cycle of a common middle while all four lanes wait, or after 128 consecutive waiting cycles without a
       common middle (a cycle of a common middle clears the count, row D28-9). The
       latency stays exactly three cycles, so the bound is 28 - 14 - 3 = 11 cycles at P = 28 (15 at P = 20), now for a
       run start in any cycle of a bin, as the specification and the integration notes state. At 12 to 14 the
       earliest lane starts one bin late without a bin error. Lanes that share no middle, or a lane without bin
       starts, are armed 130 cycles after entering WAIT and each starts at its own next bin start. ``mid_bin`` only
       up to pad count P - 3, the first idea, was not taken: its lanes never arm at a skew of 12. Release 1.2 of
       ``tcf`` keeps the old arming until its own functional ECO, which has not been made.
     - ``tcf28`` runs ``late_start_p28`` (a run start in each of the 28 cycles of a bin at skews of 5 and 11),
       ``skew_p28`` (skews of 0, 1, 11, 12 and 11) and ``arm_timeout_p28`` (lane bin starts 0, 10, 20 and 5 cycles
       apart, and a lane without bin starts with the others armed exactly at a bin start and one cycle after it),
       in ``make sim-tcf28-errors`` and sign-off's extra bench, all passing, and the copy's model tests of the
       bound, one past it and the time-out. For the bad inputs the copy of ``make tcf28-src`` had
       ``rtl/tcf_run_control.sv`` copied over its run control (and for the example fix ``mid_bin`` changed in
       ``tcf_lane.sv``), the bench was built as for ``make sim-tcf28-errors`` and run with ``+test=NAME
       +period_ns=7.142``. On release 1.2's run control it reports
       ``late_start_p28: BENCH FAIL cluster at cycle 6337: lane 2 word 6 (case index 24) expected
       220fc2086700031f, seen 220fc2086700041f`` and ``arm_timeout_p28: BENCH FAIL cluster at cycle 8051: lane 0
       word 0 (case index 5)``, the first word seen coming from run 4 because runs 1 to 3 never arm, while
       ``skew_p28`` passes there, since it starts every run before the middle begins. With the
       example fix (release 1.2's run control and ``mid_bin`` only up to P - 3), ``skew_p28`` reports ``BENCH FAIL
       cluster at cycle 9118: lane 3 word 69 (case index 286)``, a word of run 5 where run 4's were expected: at a
       skew of 12 no lane is armed. The model tests fail on the old model in all four cases.
   * - D28-8
     - Bin starts every 28 cycles, and lane 2's valid is low in one cycle, at pad 10 of bin t. Bin t holds 27
       samples, and the lane finds this only at the bin start of t + 1. By then it has pushed the windows centred at
       pads 9 to 25 of bin t - 1 with their later taps one pad too high (all three from pad 11 on), pads 26 and 27
       of bin t - 1 are never evaluated, and the clear loses bin t. Bin t + 1 is then evaluated against an empty
       bin, like the first bin of a run. Section History validity says the clear avoids the shifted taps, and "gaps
       are allowed anywhere" hides that at P = 28 every gap has this cost, where at P = 20 the 8 idle cycles of a
       bin can absorb one. A lost ``bin_start`` flag gives a long bin instead. The lane skips bin t + 1, and its B
       then stays one below the other lanes' for the rest of the run, against "the four copies agree", with only
       the bin-error counter to show it.
     - Minor
     - Done in the chapter, in section History validity and bin-length errors and in the interface: at P = 28 a gap
       is a lost sample, the windows that each case corrupts or loses are listed, B stays right after a short or
       long bin and one off after a lost or extra flag, and software must restart the run after a bin error. The
       RTL does what the text now says.
     - ``tcf28`` run ``bin_errors_p28`` (lane 2 misses the sample of pad 10 in bin 8, lane 1 the flag of bin 14,
       then a restart), compared word for word with the reference model, with ``BIN_ERROR_1`` and ``_2`` at 1
       (``make sim-tcf28-errors`` and sign-off's extra bench)
   * - D28-9
     - The time-out could split the origin within the skew bound. Take lanes 0 to 3 with bin starts 0, 5, 2
       and 3 cycles apart, a pause of the front end of 120 cycles after each lane's bin 3, and run = 1 reaching
       the lanes inside bin 3's common middle (WAIT in cycle 105 of the run). The pad counts hold at 28 through
       the pause, so no common middle begins, and the time-out makes the lanes ARMED in cycle 235. Lane 0's bin 4
       has reached its input register in cycle 233, lanes 2, 3 and 1 take theirs in cycles 235 to 238, so lane 0
       alone starts at bin 5 and its B stays one below the others for the run, with no bin error. It happens
       whenever a pause shorter than about 128 cycles ends so that the time-out falls between the lanes' first
       bin starts after it, for 2 to 5 of the 28 run-start cycles at each pause of 118 to 126 cycles, at P = 20
       as well. The RTL does what section Run start and stop states, but that section and the interface promise
       the same first bin for every run start within the bound.
     - Major
     - Done in ``tcf28/patches/15-run-start.patch``: ``tcf_run_control`` clears the time-out count in every cycle
       in which all four lanes report ``mid_bin`` (``if (!(&waiting_seen) || &mid_bin_seen)``), and the copy's
       model arms the same way. The time-out now needs 128 consecutive waiting cycles without a common middle, so
       it can fire only while some lane's pad count lies outside the middle. Within the bound no lane takes a bin
       start before the latest lane reaches P/2, where a common middle begins, clears the count and arms, so a
       time-out always arms every lane before any of them takes its next bin start. A pause between bins never
       arms, and lanes that reach WAIT after the middle before it has begun start together at the second bin
       after the pause. The specification, the interface, the integration notes and the cases' README say so.
       ``stop_p28``, ``shapes_p28``, ``tracklets_p28`` and ``backlog_p28`` were regenerated, their runs after a
       gap starting one bin later
     - ``make sim-tcf28-run-start`` (in CI): ``pause_short_p28`` and ``pause_short_p20`` (pauses of 100 to 126
       cycles, 392 trials each), ``pause_long_p28`` (130 to 190, 112) and the new ``pause_mid_bin_p28`` (every
       lane held at once inside bin 4 for 100 to 160 cycles, so that the count expires in the pause or just after
       it, 448) all pass, with every lane's first bin following from the new rule's arming cycle. Before the fix,
       at commit c350561, ``make sim-tcf28-run-start`` reported ``pause_short_p28: BENCH FAIL pause_short: 20
       of 392 trials at P = 28``, first failing line ``skew 0 5 2 3, run at 103: first bins 5 4 5 5, WAIT 105,
       ARMED 235`` (pause 118). The updated bench built on that run control, as for ``make sim-tcf28-run-start``,
       fails ``pause_short`` in 101 of 392 trials (20 with split first bins), ``pause_long`` in 36 of 112 and
       ``pause_mid_bin`` in 114 of 448. The copy's model test of a pause of 100 to 160 cycles passes, and fails
       on the old model with first bins ``[5, 4, 4, 4]``. ``make sim-tcf28``, ``sim-tcf28-errors`` and
       ``check-cases-tcf28`` pass. A pause that falls between the lanes' bin starts is row D28-13
   * - D28-10
     - At 12 to 14 cycles not only the earliest lane starts a bin late. Every lane whose bin starts lead the
       latest lane's by more than 11 cycles does: with lanes 0, 13, 6 and 1 cycles after lane 0's bin start,
       lanes 0 and 3 both start one bin after lanes 1 and 2.
     - Minor
     - Done in the text: the specification's chapter, the interface and the integration notes now say "every lane
       more than 11 cycles ahead of the latest". The RTL does this
     - ``make sim-tcf28-run-start``, runs ``sweep_p28`` (spreads 0 to 14, run = 1 in each of 56 cycles, 840
       trials) and ``sweep_p20_bins28`` / ``sweep_p20_bins20`` (bounds 15 and 7), all passing
   * - D28-11
     - ``mbist_start`` and a write of run = 1 can both be taken. When the edge reaches the sequencer in the cycle
       in which the CONTROL write executes, the block is still idle and BIST is not yet busy, so BIST starts and
       run becomes 1. The lanes stay stopped while BIST runs (the block is not drained), are cleared at its end and
       then start the run over the map that BIST overwrote. The interface lists neither order.
     - Minor
     - Done in the interface's table of requests that meet. The sequencer's launch and the CONTROL write are
       compared in one cycle: a launch a cycle earlier raises busy first, and the write gets SLVERR with run
       unchanged; a launch a cycle later sees run = 1, so idle is low and the edge is ignored. In the same cycle
       both are taken as this row states, and the run starts over the all-zero map that BIST leaves. No P = 28
       case was written, because the model cannot place the two in one cycle. It sets its run bit only in the
       cycle in which the lanes enter WAIT, later than the RTL's CONTROL register, and a BIST that it starts
       refuses a CONTROL write in the same cycle. The RTL is unchanged
     - ``make sim-tcf28-run-start``, run ``bist_run_p28`` on the whole of ``tcf28_top``: ``mbist_start`` 0 to 12
       cycles after the write starts, ``BENCH PASS bist_run: 13 trials, BIST first 5, both taken 1, run first
       7``. In the trial of the collision the write executes and the edge is taken in the same cycle, the
       response is OKAY, run reads 1, BIST takes 2,567 cycles, the lanes reach WAIT two cycles after it ends and
       a node written before reads 0. With the CONTROL refusal during BIST removed from a copy of
       ``tcf_config`` the bench fails 5 of 13 trials
   * - D28-12
     - The other run-start cases of the review, worked through the RTL: a stop followed by run = 1 in the next
       bin, a core reset while the lanes are ARMED before their bin start (lanes and run control take the same
       reset copy timing, and run returns to 0), a short bin, a long bin or a lost ``bin_start`` flag in the bin
       of arming, and the time-out with lanes that share no middle or a lane without bin starts.
     - None
     - Answered: all behave as section Run start and stop states. A lane that loses the flag of the bin at which
       it would start starts at its next flag, one bin after the others, as after a lost flag during a run. The
       run-start patch applies to release 1.2's copy (``make eco2-src``, then ``patch --dry-run``, every hunk taken)
     - ``make sim-tcf28-run-start``: ``restart_p28`` (28 trials), ``reset_p28`` (6), ``bin_errors_p28`` (84),
       ``timeout_p28`` (56), ``timeout_p20`` (56), ``pause_long_p28`` (112), all passing. On release 1.2's run
       control ``make sim-tcf28-run-start-bad`` fails the sweep (210 of 840) and the time-out (56 of 56)
   * - D28-13
     - The fix of row D28-9 does not cover a pause of the front end that holds all lanes at once while their bin
       starts of one bin are under way. Take lanes 0 to 3 with bin starts 0, 5, 2 and 3 cycles apart, a pause that
       begins 2 cycles after lane 0's bin 4 start (lanes 0 and 2 have taken theirs, lanes 1 and 3 not) and lasts 128
       cycles, and run = 1 reaching the lanes late in bin 3 or in the pause. No common middle begins after lane 0's
       bin start, the count expires in the pause, and lanes 0 and 2 start at bin 5, lanes 1 and 3 at bin 4, with no
       bin error. At a skew of 11 a pause of 120 cycles is enough. The run control of commit c350561, before row
       D28-9's fix, splits the same way. A pause that each lane sees at the same point of its own stream never
       falls between the bin starts. Measured as section Run start and stop measures skew, from one lane's bin
       start to another's, the bin starts of bin 4 then lie up to 133 cycles apart, far past the bound of 11, so
       the rule that lanes within the bound share their first bin still holds
     - Minor (past the bound)
     - Open, the RTL is left as it is. The specification, the interface and the integration notes state the case
       and ask the front end not to pause there. A possible fix is to count only cycles in which the lanes take
       samples, so that a pause holds the count, which needs the lanes' ``valid`` at the run control. It was not
       tried
     - ``make sim-tcf28-run-start``, run ``pause_in_skew_p28`` (pauses of 100 to 160 cycles, run = 1 in each of 28
       cycles from bin 3's pad 20): ``BENCH FAIL pause_in_skew: 207 of 448 trials at P = 28``, no failure up to a
       pause of 124 cycles, 11 of 28 at 128, all 28 from 148. It is a listed miss there, required to fail and
       marked open, so the target passes. At a skew of 11 a trial run of the same bench failed from a pause of
       120 cycles on. Built on the run control of commit c350561 the run fails 249 trials, 217 of them with split
       first bins
   * - M28-1
     - The span run at G = 31 cannot pass at P = 28, since row 0 would need (31 + 6) x 7 = 259 entries.
     - Minor
     - Answered: ``peak_span_p28`` runs at G = 28 (252 entries with a group of 14 being loaded, 259 at G = 29)
     - ``tcf28`` bench run ``peak_span_p28`` at G = 28
   * - M28-2
     - The front end's skew bound falls from 14 to 10 cycles at P = 28.
     - Minor
     - Answered: the chapter and the integration notes give 10 (its exact value is row D28-7)
     - ``tcf28`` bench run ``restart`` at P = 28
   * - M28-3
     - The size estimate started from the trial count made before the freeze.
     - Minor
     - Answered: 55,593 instances without buffers and ties at the trial synthesis, 1.1% above the estimate of about
       55,000, and 56,963 synthesized cells under the ceiling of 64,000
     - Run record "r15 Derivative tcf28: first full pass", the cell ceiling in the full sign-off of ``tcf28``
   * - M28-4
     - The area estimate was about 2.4% low.
     - Minor
     - Answered: 2,556,686 um2 measured, a core of 9,313 sites by 291 rows (4,470.24 x 1,099.98 um) at 52.0%, and a
       die of 4,490.40 x 1,122.66 um at 3.9998:1. The arithmetic, the band heights and the macro positions check to
       the row and the site.
     - Floorplan check in CI on ``tcf28``, and the die area goal at the derivative's freeze
   * - M28-5
     - The loader's clock-gate enable met timing in release 1.2 only through ECO 2's gate merge (0.38 ns), and a
       fresh synthesis with 14 slots may miss by about 0.3 ns.
     - Minor
     - Answered: a placed WNS no worse than -0.36 ns is required, a fix goes into ``tcf28/patches`` with the path
       report as its reason, and the stall limits are measured again after it. The trial layout meets the rule.
     - Placed timing of ``tcf28`` in CI, full sign-off of ``tcf28``, and the stall runs of row D28-5 after any
       loader patch
   * - V28-1
     - The testbench checks a transfer that a later operation overlaps with the later operation's fields, because
       sign-off's simulator keeps one copy, for all calls of a task, of every variable that a fork branch or a wait
       statement in the task reads. A write or read caught by a concurrent core reset is checked with the reset's
       fields, which hold no response check, so its SLVERR goes unchecked there, and mutant 98 (the caught
       transfer's error response held) survived. The same shared variables carried the fields of a write and of the
       read issued together with it. With the expected response of operation 134 of ``core_reset`` flipped, ``tcf``'s testbench passes in
       sign-off's simulator and fails in the project's.
     - Minor
     - ``tcf28``: its testbench patch keeps the fields and outcome of every transfer in a record of its own
       operation index. Each operation runs as a process that knows only its index, the transfer tasks hold no
       fork, the write and its colliding read wait for each other in loops on an event, and every check reads its
       own record. ``core_reset_p28`` no longer copies the caught transfer's check into the reset. ``tcf``: none in
       release 1.2, whose testbench stays as released and keeps the weakness. Release 1.3's copy takes the same
       records (row E3-4).
     - ``make sim-tcf28-overlap-bad`` (``+plant_overlap`` flips the expected response of the first overlapped
       transfer, a write caught by a core reset in ``core_reset_p28`` and a write issued with a read in
       ``map_p28``, and each run must fail on that transfer), ``core_reset_p28`` in sign-off's bench and
       ``make sim-tcf28``. With the run-start patch of row D28-7 that run fails on its clusters, not on a
       transfer, until its case follows the patch.

Functional ECO 3 of tcf, release 1.3
====================================

Release 1.3 gives ``tcf`` the run start and the bench of release 2.0. Its plan was reviewed in the same way, against
the requirements, the plan and release 1.2's records. Rows E3-2 to E3-4 cover its sources and bench, which
``make eco3-src`` builds from release 1.2's copy, ``tcf28/patches/15-run-start.patch`` and the patches of
``eco/eco3``. Rows E3-1 and E3-5 cover its layout, which the specification plans in its section Functional ECO 3
(release 1.3). Rows E3-6 to E3-9 come from a review of that plan chapter against the specification's section
Run start and stop and ECO 2's record, by a reader who had not written it. ``make eco3`` made the layout change in run
r19 (run record "r19 Functional ECO 3: release 1.3's layout"), and the rows give what it and that run's sign-off
showed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E3-1
     - The new flops were to hang on the run control's clock leaf with no new clock buffer. The tree's leaves serve
       at most 8 sinks, which is also the kit's fanout limit, and in release 1.2 the run control's ten flops sit on
       five leaves of 5 to 7 sinks each. Eight more sinks pass the limit on any of them, so the ECO would have to
       buffer a clock net or resize a frozen leaf.
     - Major
     - Done: one new ``sg13g2_buf_2`` leaf, ``eco3_clock_leaf``, the tree's usual leaf cell, driven from
       ``clkbuf_10_42__f_clock_spine``, the parent of three of the run control's leaves, whose fanout goes from 7 to
       8. It clocks the seven ``wait_cycles`` flops; ``middle_before`` went to leaf 769 (row E3-6). The leaf and the
       eight flops are the exceptions of the [frozen] table, with their reason
     - ``make eco3-survey`` (leaves, parents and fanouts in release 1.2's layout). ``make eco3`` (r19,
       ``build/eco3/timing.rpt``): the new leaf's flops see the clock at most 0.051 ns from the run control's ten
       present flops at the slow corner and 0.075 ns at the fast corner, with a clock-pin slew of 0.136 and 0.061 ns
       against at most 0.119 and 0.054 ns on the present flops. Sign-off of release 1.3 (r19): ``electrical`` 28 of
       28, ``clocks`` 24 of 24, ``frozen`` 11 of 11
   * - E3-2
     - The run-start patch changes the generator's P = 20 cases. A run started in a gap of the front end now starts
       at bin 1 of the next frame, so ``stop``, ``restart``, ``core_reset``, ``mbist``, ``shapes``, ``tracklets``
       and ``backlog`` change, while every release reads the same folders. Regenerating them breaks releases 1.1
       and 1.2, and keeping them breaks 1.3: release 1.2's ``stop`` on release 1.3's copy gives ``BENCH FAIL cluster
       at cycle 11142: lane 0 word 100 (case index 400)``. The patched generator also refuses ``core_reset`` and
       ``restart`` at P = 20 (outcome depends on timing), because their writes of run = 1 one cycle after a bin
       start reach WAIT after pad 10 in the slowest timing set.
     - Major
     - Done: the copy's generator (``eco/eco3/30-cases.patch``) writes release 1.3's cases into folders ending in
       ``_eco3``, which the copy's ``design.json`` names, and releases 1.1 and 1.2 keep theirs unchanged. A write of
       run = 1 meant for the middle of a bin is issued floor(P/2) - 13 cycles after its bin start, which keeps every
       ``_p28`` case byte for byte. Five of the twelve sign-off cases come out identical to release 1.2's
     - ``make check-cases-eco3`` in CI (17 folders), and ``make check-cases-eco3-bad``, which changes the first
       cluster word of ``stop_eco3`` and must fail: ``Files build/eco3/cases/stop_eco3/clusters.hex and
       build/eco3/bad_cases/stop_eco3/clusters.hex differ``. ``make sim-eco3``: the twelve runs of the copy's
       ``design.json`` pass. Sign-off's bench of release 1.3 runs once ``signoff/tcf_eco3.toml`` exists
   * - E3-3
     - The 15-cycle bound at P = 20 assumes no idle cycle before pad 10. With lanes 0 to 2 at cycle 0 and lane 3 at
       cycle 8 sending its 8 idle cycles before pads 1 to 19, lane 3's count reaches 10 at cycle 26 and lanes 0 to 2
       start one bin after lane 3, with no bin error. The sweep at P = 20 found that 15 fails without idle cycles
       too. A lane reports ``mid_bin`` until its next bin start, so with lanes 0, 2 and 3 together and lane 1 13
       cycles behind, a common middle begins as lanes 0, 2 and 3 reach pad count 10 while lane 1 is in the idle end
       of its previous bin. ``arm`` reaches lane 1 in the cycle of its bin start, and it starts one bin before the
       others (``skew 0 13 0 0, run at 56: first bins 3 2 3 3, WAIT 58, ARMED 70 70 70 70``). The P = 20 sweep of
       ``make sim-tcf28-run-start`` passes at 15 only because its lanes lie at 0, 1, d/2 and d cycles, which never
       leaves a lane 13 cycles behind the others.
     - Major
     - Done in the specification, the interface and the integration notes for ``tcf`` from release 1.3, with the
       RTL unchanged: the bound is the smaller of T - floor(P/2) - 3 and floor(P/2) + 2 cycles, 12 at P = 20 when
       every lane's first 10 samples of a bin follow its bin start without a gap, 7 when idle cycles may fall
       before pad 10, and 7 with bins back to back. Past the bound the lanes' first bins differ by at most one,
       and the late lanes are always those with the earlier bin starts. The open pause case of row D28-13 applies
       at P = 20 too and stays excluded
     - ``make sim-eco3-run-start`` (CI, about 56 s): the phase sweep places the four bin starts in every way within
       a spread, with run = 1 in each cycle of a bin, and measures the bound. ``phases_p20_bins28`` gives 12
       (27,132 trials), ``phases_p20_idle8`` and ``phases_p20_idle8_latest`` 7, ``phases_p20_bins20`` 7. With the
       bound stated as 15 the same sweep reported ``BENCH FAIL sweep_phases: 1177 of 37240 trials`` (spreads 0 to
       18). On release 1.2's run control ``make sim-eco3-run-start-bad`` fails it (6,193 of 27,132, measured bound
       0). The copy's model tests at P = 20 (bound, one past it, idle cycles before pad 10, time-out) pass, and
       three of the four fail on release 1.2's model. ``pause_in_skew_p20`` fails 207 of 448 trials, as at P = 28,
       and is marked open
   * - E3-4
     - No run holds the run start at P = 20. The sign-off bench already has its twelve runs, and the ``_p28``
       run-start cases cannot run at P = 20, so goals on their figures would have nothing to read.
     - Major
     - Done: no goals. An extra bench of the copy's ``tcf_tb`` at P = 20, from the copy's generator:
       ``skew_eco3`` (skews 0, 1, 12, 13 and 12), ``late_start_eco3`` (a run start in each of the 28 cycles of a
       bin at skews 5 and 12), ``arm_timeout_eco3`` (bin starts 0, 7, 14 and 21 cycles apart, and a lane without
       bin starts), ``arming_errors_eco3`` (a long bin, a lost sample and a lost flag in the bin of arming) and
       ``bist_run_eco3`` (``mbist_start`` 4, 5 and 6 cycles after the start of a write of run = 1). For the last
       the copy's model executes the write one cycle before the lanes see it and takes both when BIST starts in
       that cycle, as the RTL does. The bench also keeps each transfer's fields in a record of its own (row
       V28-1). ``timeout_spread_p20`` was added to the run-control sweep, since the bin starts 0, 10, 20 and 5 of
       ``timeout_p20`` share a one-cycle middle at P = 20 and never reach the time-out
     - ``make sim-eco3-errors`` (CI), all five passing, and ``make sim-eco3-errors-bad`` on release 1.2's run
       control: ``late_start_eco3: BENCH FAIL cluster at cycle 5569: lane 2 word 6 (case index 24) expected
       22e2820807000332, seen 22e2820807000432`` and ``arm_timeout_eco3: BENCH FAIL cluster at cycle 7283: lane 0
       word 0 (case index 3)``. ``make sim-eco3-overlap-bad`` fails ``core_reset_eco3`` on operation 134 and
       ``map_eco3`` on operation 166, as planted. ``bist_run_p20`` on the whole of ``tcf_top``: BIST first 5, both
       taken 1, run first 7. The extra bench joins ``signoff/tcf_eco3.toml`` when that is written
   * - E3-5
     - The scan-shift check and the hand-off's shift power read the chains stage's report, which ECO 2 could reuse
       only because it added no register. With eight flops more in chain 3 the check would shift that chain at its
       old length of 2,119.
     - Major
     - Done: the ECO traces all eight chains from their ports on its own database and writes
       ``build/eco3/chains.rpt`` (chain 3 at 2,127, the other seven unchanged, 16,958 flops), and ``RELEASE=1.3``
       points the scan-shift check and the hand-off's shift power at it (``CHAIN_REPORT``)
     - ``make eco3-survey`` (release 1.2's chains traced in its DEF: seven of 2,119 and one of 2,117, the run control
       in chain 3). ``make check-scan`` on release 1.3's netlist: ``SCAN SHIFT PASS: 8 chains`` at those lengths; the
       floorplan check of the routed DEF traced ``[2119, 2119, 2119, 2127, 2119, 2119, 2119, 2117]`` flops (r19)
   * - E3-6
     - Hold into ``middle_before``. Its D comes through one and4 from ``mid_bin_seen`` bits that sit on another
       branch of the tree (leaf 769). On the new leaf its clock may arrive later than theirs, and the fast corner's
       hold then has only the and4 and a short wire to spend; release 1.2 needed a hold buffer on the same kind of
       path into ``arm``.
     - Major
     - Done: ``middle_before`` is clocked from leaf 769, which clocks ``mid_bin_seen[0]`` and ``[3]`` and goes from
       5 to 6 sinks, so no delay cell is needed; the flop is an exception of ``[frozen]``, the leaf buffer is not
       (row E3-7). The plan's section The change as made gives the reason
     - ``make eco3-paths`` on the stage's extraction (r19): hold into ``middle_before``'s D +0.272 ns at the fast
       corner and +0.640 ns at the slow corner, into ``arm``'s D +0.282 and +0.829 ns. A scan link from
       ``middle_before`` into a flop of the new leaf, as the first layout had it, read +0.052 ns at sign-off's fast
       corner (r19a), so ``middle_before`` now ends the new flops' part of the chain and feeds ``mid_bin_seen[2]``:
       the least hold of the change is then +0.121 ns at the stage's fast corner, on that link. Sign-off's ``slack``
       in r19
   * - E3-7
     - The parent of the new leaf, ``clkbuf_10_42__f_clock_spine``, gains a load (fanout 7 to 8), which
       ``[frozen]``'s clock-tree comparison would count as a change.
     - Minor
     - Not needed. The first ``frozen`` run with the parent and leaf 769 listed failed on ``2 frozen.except names
       that match no change``: the clock-tree comparison does not count a buffer that gains a load. Both left the
       list, whose comment says why
     - The ``frozen`` group of release 1.3: 11 of 11 with the leaf and the eight flops listed (r19)
   * - E3-8
     - The specification calls the run control's nets local paths "at the spine". In ``tcf`` the run control and
       ``arm``'s nets lie about 790 um west of the spine (``make eco3-survey``), so the wording misplaces them.
     - Minor
     - Done: section Run start and stop no longer places the run control at the spine, and the plan chapter says
       that the new logic and its nets are local to the run control
     - The specification, section Run start and stop and chapter Functional ECO 3 (release 1.3)
   * - E3-9
     - The integration notes still give release 1.2's 16,950 flops and its chain lengths as ``tcf``'s.
     - Minor
     - Done: the integration notes describe release 1.3, with 16,958 flops and chain 3 at 2,127 (the chain table
       printed again from the ECO's chain report), and name release 1.2's counts where they speak of it
     - The ECO's chain report (r19) and release 1.3's hand-off

Bin ages and the stop, releases 1.4 to 1.5 and 2.1 to 2.2
==========================================================

Rows A-1 to A-4 come from test inputs worked through the RTL that ``tcf`` release 1.3 and ``tcf28`` release 2.0
share, row A-5 from reading the project's own checks against what the documents claimed, and row A-6 from the own
EM check on ``tcf``'s first layout of release 1.4. Each input of rows A-1
to A-4 is a run of the builder bench (``make sim-builder``) on both blocks, and each run fails on the RTL of
release 1.3 and 2.0. Row A-7 comes from two inputs worked through the RTL of releases 1.4 and 2.1; both are runs of
the same bench, which fail on that RTL, and the mend is in releases 1.5 and 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-1
     - An entry of rows 1 to 3 leaves only when its row is full or at the flush, so in a sparse row it can lie more
       than 256 bins behind a later group. With single points in all four rows at bin 10 and seeds alone in row 0
       from bin 1,031 on, the seed of bin 1,035 read the bin-10 points as one bin older than itself (1,025 bins
       apart, and 16 units apart in the 14-bit times) and gave the tracklet 0x1400B014050143F0.
     - Major
     - RTL: bins are compared by their ages behind F, and a second advancer per row keeps a floor 224 bins behind
       F, below which the backward part never reads (specification, section Span, live range and wrap)
     - ``sparse`` on both blocks
   * - A-2
     - A ``cluster_ready`` stall of about 200 bins leaves the windows held in the lane queues to be written some 180
       bins behind F. Row 1's advancer read the first of them (bin 46) against the next group (bin 230) as newer,
       since 46 - 230 is +72 modulo 256, and stopped on it; every later forward part ended there, and the seeds of
       some 70 bins lost their tracklets (17 of 45 at P = 20 and 19 at P = 28 in the bench).
     - Major
     - RTL: the advancers and the stages compare by ages; a point written 224 or more bins late is not written, a
       seed so lost counted in ``SEEDS_DROPPED``
     - ``cluster_stall`` on both blocks
   * - A-3
     - A ``tracklet_ready`` stall of about 260 bins holds groups in stages 1 and 2 while the loader discards at 96
       bins. When it ends, row 2's advancer target jumps from bin 26 to bin 166, the bin-26 entry reads as newer
       and every later group's sweep ends at once: all 50 seeds after the stall lost, uncounted, for the rest of
       the run. Row H-4's false match after 256 - G bins comes from the same missing bound.
     - Major
     - RTL: a finished group that waits in stage 1 or 2 is dropped 160 bins behind F, its matched seeds counted
     - ``tracklet_stall`` on both blocks: 81 tracklets and 36 seeds counted for the 117 seeds
   * - A-4
     - A stop written while the front end is silent never completed: a lane in STOPPING left only on a
       ``bin_start`` sample, so ``STATUS`` read 0, a map write answered SLVERR, and a write of run = 1 and an
       ``mbist_start`` edge waited until the next bin start.
     - Major
     - RTL: after 256 cycles without a sample a stopping lane takes a bin start of its own, as if the front end
       had sent one
     - ``silent_stop`` on both blocks: idle 293 cycles after the last sample
   * - A-5
     - The four-state reset check simulated the RTL, while the README and the release notes reported it on the
       netlist. An RTL ``if`` or ``case`` takes an unknown condition as false, so a register without reset that
       steers a control output can pass there and be unknown in the gates.
     - Minor
     - The check runs on the netlist with the cell and SRAM models: the placed netlist in CI, the final netlist in
       ``make signoff``, and its bad input is a netlist whose register loses its reset
     - ``make check-xprop``, ``make check-xprop-bad``
   * - A-6
     - ``tcf``'s first layout of release 1.4 kept release 1.3's TopMetal2 straps, 53 um in two bars, and the own EM
       check failed on it: a Metal1 ``VSS`` rail at 0.964 of the LEF limit at 1.25 times the peak, on 1.4 um of rail
       between two flops at x = 3,221 um, y = 442 um, where no cell draws more than 0.09 mA. Sign-off's solver joins
       the rail nodes under each cell's supply pin, so the rail between two TopMetal1 stacks takes a share of the
       strap's current in proportion to the fall along the strap, and the short pieces of rail between cells carry
       it. The figure therefore depends on the placement as well as on the grid.
     - Major
     - Layout: each TopMetal2 strap is 99 um, three bars of 29 um as in ``tcf28``, centred on release 1.3's taps,
       which stay 53 um wide at the same places. The fall along the straps is about half.
     - Own EM check (``make check-em``) in the release run r23: Metal1 rails at 0.476, worst element 0.642 (a
       map bank's Via4 array), ``EM PASS``
   * - A-7
     - A stop in a silent front end counted a bin error in every lane. The bin start that a stopping lane takes
       after 256 cycles without a sample set the pad count to 1, as the front end's would, and the length check
       went on while the lane was stopped: the front end's next ``bin_start`` sample ended a bin of 1 sample after
       whole bins, or of 1 + P - m after a cut at m samples, so ``BIN_ERROR_k`` read 1 where it should read 0, and
       2 where it should read 1, on both blocks.
     - Major
     - RTL: the input register marks the lane's own bin start, and the pad count waits for the front end's next
       ``bin_start`` sample after it, as after reset. The bin that the stop cuts still counts once.
     - ``stop_whole_bins`` and ``stop_mid_bin`` on both blocks (``make sim-builder``), each failing on tcf
       release 1.4's and tcf28 release 2.1's RTL

Sign-off from a clean checkout
==============================

Rows C-1 and C-2 come from a ``make signoff`` of release 2.0's blocks in a fresh clone on another
machine of the project's kind, not from a reading of the plan. Row C-3 comes from the release run of release 1.3
(r20) on this machine.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - Sign-off's ``rtl`` group failed on both blocks. That machine's read of the RTL named the 64 flops of the
       tracklet builder's unpacked arrays ``oldest [4]`` and ``write_pointer [4]`` after the submodule ports that
       they feed (``g_advancer[k].u_advancer.oldest``, ``g_row[0].u_buffer.a_address``), while the netlist keeps
       ``u_tracklet.oldest[k]``, so the check found no partner for them and 1,831 next states differed. The same
       commit and layouts pass on this machine, whose tools print the same Yosys version line, and no earlier
       record named its tools.
     - Major
     - No design change. ``make tool-versions`` records the open tools that the sign-off command calls with the
       checksums of their programs and compares them with ``signoff/tool_versions.txt`` at every ``make
       signoff``. From releases 1.4 and 2.1 the two arrays are packed vectors, which leaves a reader nothing to
       infer a memory from. Not shown on the failing read, which this machine does not have.
     - Run r18a: the ``rtl`` group alone on releases 1.0, 1.1, 1.2 and 2.0 in a fresh clone, 7 of 7 items each;
       run r18: ``make signoff`` and the release runs
   * - C-2
     - Two full sign-offs started together need about 45 GB of the machine's 47 for their first 50 minutes
       (45.4 GB with 2.9 GB free in the failing run, 43 GB in r17 with a swap file added). Without a swap file
       the kernel may end one of them.
     - Major
     - ``make signoff`` starts ``tcf28`` first, holds ``tcf``'s sign-off until 30 GB are free (``tcf28`` is then
       in its closing DRC), and lets the blocks' own checks take turns. ``build/signoff-mem.log`` records the
       memory of both.
     - Run r18a: one sign-off alone, peak 24.2 GiB; run r18: ``make signoff`` of both blocks passed in 131 min with
       a peak of 35.5 GiB of 47.2, without a swap file
   * - C-3
     - The ``rtl`` group's verdict depends on the load of the machine. In r20 ``make signoff`` started ``tcf``'s
       sign-off 16 minutes after ``tcf28``'s, when 35 GB were free because ``tcf28`` had not yet reached its peak,
       so both ran their heavy groups together, with CI on another clone beside them. ``tcf``'s ``rtl`` group then
       took 5,470 s and failed as on the machine of row C-1: 1,828 of 16,894 next states differ, all through the
       64 flops of ``oldest`` and ``write_pointer``, named after the submodule ports. Its folder holds a third read
       of the RTL (``read_slang-optimised``) that the passing runs never made (r19a, 2,293 s, 7 of 7); that read
       names the arrays after the ports. The same group alone in the same clone, right after, passed 7 of 7 in
       379 s. The design, layout and tools were the same (``make tool-versions``: all 9 as recorded)
     - Major
     - Closed by a whole ``make signoff`` in r23. The first comparison of the group runs long under load,
       and the command then reads the RTL in another way whose names do not match the netlist; that is the
       command's behaviour, not the design's, and the command is not changed. From releases 1.4 and 2.1 the two
       arrays are packed vectors (row C-1), and ``make signoff`` runs the two sign-offs one after the other. In r23
       one ``make signoff RECORD=--release`` in a clean clone passed on both blocks, the group 7 of 7 on each
       (``tcf28`` 1,120 s, ``tcf`` 1,290 s). That run leaves the kit's extra DRC rules out, which the release bars
       allow at this size
     - r20: ``make signoff`` (both blocks failed on ``rtl`` alone), ``signoff run signoff/tcf_eco3.toml --only rtl``
       in the same clone (pass, 379 s), and both release runs afterwards (``rtl`` 7 of 7 each, ``SIGNOFF PASS``); r22: ``rtl`` 7 of 7 on both blocks; r23:
       ``make signoff RECORD=--release``, ``SIGNOFF PASS`` on both blocks in 77 minutes
