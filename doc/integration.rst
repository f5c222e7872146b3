=================================
Namangan-TCF integration notes
=================================

Namangan-TCF is the cluster finder of the TPC readout ASIC, one flat block on IHP SG13G2 at 140 MHz with 12 SRAMs. Chip
integration places it as a hard macro between the front end, which abuts its south edge, and the serializer at its
north edge. The AXI4-Lite controller sits across the die and reaches the west edge, and the core ring feeds the block
only at its short ends. This note tells the top what it gets, how to clock, reset, feed and test the block, and what is
still open. The ports and registers themselves are specified in the Namangan-TCF interface (``doc/interface.rst``).

This note describes release 1.5 of ``tcf`` and, in section Derivative tcf28 at the end, release 2.2 of ``tcf28``.
Both are new layouts from the flow of the RTL that both blocks share: the tracklet builder compares bins by their ages
behind the front end, a stop also ends when the front end falls silent, and such a stop counts no bin of the front
end as a bin error (section Tracklet stream; the specification, sections Span, live range and wrap and Run start and
stop). ``tcf``'s outline, signal pins and supply taps stay at release
1.3's places, which are release 1.0's. Its TopMetal2 straps are wider inside the block (section Supply), and its
cells, clock tree, scan chains and timing are new, so the top must take its clock insertion and views from this
release. The hand-off views of both releases were built and checked in the release run r24, and the tables marked
as generated are printed by ``scripts/handoff_tables.py`` from them. Each figure names its source, and section
Figures and their sources lists them.

Views
=====

``make handoff`` builds every view from the final routed database into ``build/handoff``, and ``SHA256SUMS`` there
lists them. It redoes a view only when the layout or the scripts that read it change in content. It never reroutes a
layout that is up to date.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``tcf_top.gds``
     - Merged GDS of the block, a copy of ``build/eco2/tcf_top.gds``
   * - ``tcf_top.lef``
     - Abstract: outline, signal pins, six ``VDD`` and six ``VSS`` taps on TopMetal2, obstructions on Metal1 to
       TopMetal2 over the whole outline
   * - ``lib/tcf_top_slow.lib``
     - Timing view at slow_1p08V_125C, with the maximum RC parasitics
   * - ``lib/tcf_top_typical.lib``
     - Timing view at typ_1p20V_25C, with the nominal parasitics
   * - ``lib/tcf_top_fast.lib``
     - Timing view at fast_1p32V_m40C, with the minimum RC parasitics
   * - ``tcf_top.v``
     - Final netlist without supply connections
   * - ``tcf_top.pg.v``
     - Final netlist with ``VDD`` and ``VSS`` on every cell
   * - ``spef/tcf_top_slow.spef``
     - Parasitics with resistance and capacitance at 1.12 times nominal
   * - ``spef/tcf_top_typical.spef``
     - Nominal parasitics
   * - ``spef/tcf_top_fast.spef``
     - Parasitics with resistance and capacitance at 0.88 times nominal
   * - ``sdc/tcf_top_func.sdc``
     - Constraints of the functional mode
   * - ``sdc/tcf_top_shift.sdc``
     - Constraints of scan shift
   * - ``sdc/tcf_top_mbist.sdc``
     - Constraints of memory BIST
   * - ``reports/ir_em.txt``
     - Current density and tap currents at 1.25 times the peak workload, and the static drop
   * - ``reports/signoff.txt``
     - Excerpt of the sign-off run of this layout, its ``ir`` section included
   * - ``reports/mbist_netlist.log``
     - Memory BIST simulation on ``tcf_top.v``
   * - ``reports/clocks_*.rpt``
     - Clock insertion, crossing slack and worst slack at each corner
   * - ``reports/power_mbist.rpt``, ``reports/power_shift.rpt``
     - Power of the BIST and scan shift runs on the netlist

The fill cells have no signal pin and are left out of both netlists. The timing views are written one corner per
session, from the functional constraints without their ``set_driving_cell`` lines, because a driving cell on the
clock ports would be counted into every arc. Each view holds the block's clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk_core`` and ``clk_axi``. Its setup and hold arcs carry the block's 5% derates, and
its clock-to-output arcs carry none, since the top applies its own derates to them. The top's timer must propagate the
clocks into the block's pins. With an ideal clock, OpenSTA takes the insertion off the arcs again and times the block
as if its registers were clocked at the pin.

The kit ships one extraction model. Sign-off reads the nominal extraction and scales only its capacitance (``*C_UNIT``
of 1.12 and 0.88 pF in its slow and fast files), with nominal resistance, so its files are not the maximum and
minimum RC that a top expects. The hand-off extracts the layout again with the platform's rules and scales resistance
and capacitance together (``flow/handoff_parasitics.tcl``). Its typical file equals sign-off's typical file apart from
the date.

The SDC files are written flat by the timer from the block's own constraints, again without driving cells. They stand
alone: numbers in place of variables, clocks propagated, and no file of the sign-off command sourced. The port budgets
count from the mean clock arrival at the registers, so each input and output delay names the register nearest that
mean as its ``-reference_pin``. These files therefore read only with the block's netlist, for example when the block is
timed alone or flat inside the top. The top's own constraints take the budgets from section Port budgets.

``make check-handoff`` reads the views back in about ten seconds. It holds the abstract's size, pins, directions, layers
and shapes to the routed DEF and checks that every layer the layout uses is blocked over the outline. It loads each
Liberty view in the timer through a wrapper built from the abstract, and checks its pins, directions, clock pins and
insertion arcs, and that both clocks reach the block. Last, it times every port through the slow and fast views and
flat from ``tcf_top.v`` with the SPEF of the same corner. Input arcs must agree within 10 ps and clock-to-output arcs
within 20 ps, since those are read between two points of a load table. On the final layout the largest differences
were 1.2 ps on an input and 7.8 ps on an output at the slow corner, and 1.9 and 1.5 ps at the fast corner. ``make
check-handoff-bad`` shows the check failing on a stand-in block (``tests/cases/bad/handoff``) whose abstract has a pin
on the wrong edge and whose setup arc lies 0.2 ns off its flat figure.

Outline and orientation
=======================

The block is a rectangle of 4,067.52 x 1,016.82 um (4.000:1) with its origin at the lower left corner. Its core is
4,047.36 x 994.14 um, inset by 10.08 um at the sides and 11.34 um at the bottom and top. It must be placed in R0,
that is with the sample streams facing south, the output streams facing north and the control pins to the west. A
mirrored placement would reverse the order of the lanes along the front end. The abstract blocks Metal1 to TopMetal2
over the whole outline, so the top routes around the block and not over it, and its grid meets the block only at the
taps.

Pins
====

The signal pins stand on the die edge, 0.72 um deep, on Metal2 at the south and north edges and on Metal3 at the west
edge. The south pins of each lane sit in the middle half of its quarter of the length. The north pins may use 280 um
centred on the spine at x = 2,033.76 um, and the pin placer put them all in its east half, from 2,047 to 2,173 um. The
west edge carries the AXI4-Lite bus together with the clocks, resets, scan and BIST pins, which the pin placer
interleaved for release 1.0. From release 1.4 the flow places every signal pin at release 1.3's place, which is
release 1.0's, from a frozen list. The positions are pin centres along the edge, x on the south and north edges and y
on the west edge.

.. Generated by scripts/handoff_tables.py pins from build/handoff/tcf_top.lef

=====  ===================  =========  ======  =====  ===========================
Edge   Pins                 Direction  Layer   Count  Centres along the edge (um)
=====  ===================  =========  ======  =====  ===========================
south  fe0_sample[9:0]      input      Metal2  10     263.52 to 272.16
south  fe0_valid            input      Metal2  1      767.52
south  fe0_bin_start        input      Metal2  1      768.48
south  fe1_bin_start        input      Metal2  1      1275.36
south  fe1_sample[9:0]      input      Metal2  10     1276.32 to 1284.96
south  fe1_valid            input      Metal2  1      1285.92
south  fe2_bin_start        input      Metal2  1      2287.20
south  fe2_sample[9:0]      input      Metal2  10     2288.16 to 2296.80
south  fe2_valid            input      Metal2  1      2297.76
south  fe3_bin_start        input      Metal2  1      3299.04
south  fe3_sample[9:0]      input      Metal2  10     3300.00 to 3308.64
south  fe3_valid            input      Metal2  1      3309.60
north  tracklet_valid       output     Metal2  1      2047.20
north  tracklet_ready       input      Metal2  1      2048.16
north  tracklet_data[63:0]  output     Metal2  64     2049.12 to 2111.52
north  cluster_ready        input      Metal2  1      2087.52
north  cluster_valid        output     Metal2  1      2088.48
north  cluster_data[63:0]   output     Metal2  64     2112.48 to 2172.96
west   scan_in[7:0]         input      Metal3  8      20.58 to 26.46
west   scan_en              input      Metal3  1      381.78
west   clk_core             input      Metal3  1      382.62
west   axi_rdata[31:0]      output     Metal3  32     485.94 to 524.58
west   clk_axi              input      Metal3  1      496.86
west   axi_rresp[1:0]       output     Metal3  2      503.58 to 864.78
west   axi_bresp[1:0]       output     Metal3  2      510.30 to 858.06
west   axi_wstrb[3:0]       input      Metal3  4      511.14 to 517.86
west   axi_rvalid           output     Metal3  1      512.82
west   axi_rready           input      Metal3  1      513.66
west   axi_bvalid           output     Metal3  1      515.34
west   axi_bready           input      Metal3  1      516.18
west   axi_wdata[31:0]      input      Metal3  32     520.38 to 553.14
west   axi_awready          output     Metal3  1      532.14
west   axi_wready           output     Metal3  1      532.98
west   axi_awvalid          input      Metal3  1      533.82
west   axi_wvalid           input      Metal3  1      535.50
west   axi_arready          output     Metal3  1      542.22
west   axi_arvalid          input      Metal3  1      543.06
west   mbist_done           output     Metal3  1      553.98
west   axi_araddr[15:0]     input      Metal3  16     554.82 to 995.82
west   axi_awaddr[15:0]     input      Metal3  16     555.66 to 994.14
west   mbist_fail           output     Metal3  1      578.34
west   mbist_start          input      Metal3  1      579.18
west   rst_axi_n            input      Metal3  1      580.02
west   rst_core_n           input      Metal3  1      580.86
west   test_mode            input      Metal3  1      581.70
west   scan_out[7:0]        output     Metal3  8      857.22 to 865.62
=====  ===================  =========  ======  =====  ===========================

The unused address bits ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` connect to nothing inside, and ``axi_bresp[0]``
and ``axi_rresp[0]`` are tied low, because the slave answers only OKAY or SLVERR.

Clocks
======

``clk_axi`` is ``clk_core`` divided by two at the source. Its rising edges coincide with every second rising edge of
``clk_core`` at the block's pins, and the two are timed as one synchronous system with no exception between them. The
crossings inside the block were closed with both edges aligned at the pins, so the top must deliver them aligned. At
the fast corner the worst hold slack from ``clk_axi`` to ``clk_core`` registers is 0.254 ns and from ``clk_core`` to
``clk_axi`` registers 0.199 ns. The rising edge of ``clk_axi`` may therefore come at most about 0.25 ns before that of
``clk_core`` and about 0.20 ns after it, and we ask the top to keep the two within 50 ps of each other.

.. Generated by scripts/handoff_tables.py crossings from build/handoff/reports/clocks_*.rpt

=======  =================  ================  =================  ================  ===========  ==========
Corner   core to AXI setup  core to AXI hold  AXI to core setup  AXI to core hold  Worst setup  Worst hold
=======  =================  ================  =================  ================  ===========  ==========
slow     1.445              0.724             1.951              0.738             0.330        0.284
typical  2.129              0.417             3.918              0.418             1.670        0.214
fast     2.540              0.199             5.016              0.254             2.341        0.120
=======  =================  ================  =================  ================  ===========  ==========

The top's clock tree must treat the block's clock pins as sinks with the insertion delay below, and bring its own
registers on the block's port paths to the mean arrival of the block's registers. The port budgets count from that
mean. The SRAM clock pins are tapped about 1.0 ns ahead of the registers on purpose, which gives SRAM input hold its
margin, and they set the minimum of the views' tree path. The spread of the register arrivals is the block's own
skew, which the views' setup and hold arcs already contain.

.. Generated by scripts/handoff_tables.py clocks from build/handoff/reports/clocks_*.rpt and lib/*.lib

========  =======  ===============  =====  =========  =============  ===========  ===================
Clock     Corner   Sinks            Count  Mean (ns)  Earliest (ns)  Latest (ns)  View tree path (ns)
========  =======  ===============  =====  =========  =============  ===========  ===================
clk_core  slow     registers        17000  2.904      2.655          3.402        1.861 to 3.240
clk_core  slow     SRAM clock pins  32     1.891      1.768          2.030        -
clk_axi   slow     registers        101    2.802      2.657          2.961        2.797 to 2.820
clk_core  typical  registers        17000  1.850      1.691          2.166        1.193 to 2.063
clk_core  typical  SRAM clock pins  32     1.212      1.133          1.307        -
clk_axi   typical  registers        101    1.788      1.693          1.887        1.782 to 1.797
clk_core  fast     registers        17000  1.252      1.138          1.468        0.812 to 1.398
clk_core  fast     SRAM clock pins  32     0.828      0.771          0.898        -
clk_axi   fast     registers        101    1.226      1.159          1.292        1.220 to 1.231
========  =======  ===============  =====  =========  =============  ===========  ===================

The means are midway between early and late arrival with 5% derates, and the views' tree paths are without derates.
For example, at the slow corner a register of the top that sends ``fe0_valid`` should be clocked about 2.90 ns after
the edge at the block's ``clk_core`` pin. The view's setup and hold arcs then leave that path its 40% of the period.

Port budgets
============

Each port's budget is the share of its clock's period that lies outside the block, counted from the mean clock arrival
at the block's registers. Every minimum delay is zero, so the block meets hold for any outside path whose data changes
no earlier than that mean arrival. The budgets below are those of the constraints and of the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 16 20

   * - Ports
     - Clock
     - ``func``, ``mbist``
     - ``shift`` (40 ns)
     - Driver or load
   * - ``fe<k>_sample``, ``fe<k>_valid``, ``fe<k>_bin_start``
     - clk_core
     - in 40%, 2.857 ns
     - in 40%, 16 ns
     - ``sg13g2_buf_2``
   * - ``cluster_data``, ``cluster_valid``, ``tracklet_data``, ``tracklet_valid``
     - clk_core
     - out 45%, 3.214 ns
     - out 45%, 18 ns
     - 10 fF
   * - ``cluster_ready``, ``tracklet_ready``
     - clk_core
     - in 45%, 3.214 ns
     - in 45%, 18 ns
     - ``sg13g2_buf_2``
   * - ``axi_*`` inputs
     - clk_axi
     - in 55%, 7.856 ns
     - in 55%, 22 ns
     - ``sg13g2_buf_4``
   * - ``axi_*`` outputs
     - clk_axi
     - out 55%, 7.856 ns
     - out 55%, 22 ns
     - 30 fF
   * - ``rst_core_n``, ``mbist_start``, ``scan_en``, ``test_mode``, ``scan_in``
     - clk_core
     - in 50%, 3.571 ns
     - in 50%, 20 ns
     - ``sg13g2_buf_4``
   * - ``rst_axi_n``
     - clk_axi
     - in 50%, 7.142 ns
     - in 50%, 20 ns
     - ``sg13g2_buf_4``
   * - ``mbist_done``, ``mbist_fail``, ``scan_out``
     - clk_core
     - out 50%, 3.571 ns
     - out 50%, 20 ns
     - 10 fF

The clock uncertainty is 0.215 ns on ``clk_core`` and 0.429 ns on ``clk_axi`` for setup in ``func`` and ``mbist``, 1.2
ns in ``shift``, and 0.05 ns for hold in every mode, with 5% derates early and late. The drivers and loads are the
specification's and describe the environment in which the block was signed off. In ``shift`` every input is driven by
``sg13g2_buf_4``.

The front end must also keep the bin starts of the four lanes close together, or some lanes can start a run one bin
after the others, with no bin error to show it (the specification, section Run start and stop). In release 1.2 of
``tcf`` the bound was taken as 15 cycles at 5 MS/s, but even within it a run start that reaches the lanes in the last
three cycles before the earliest lane's next bin start can split the origin, so bin starts with no skew are the only
ones that are safe in every run.

From release 1.3, ``tcf`` arms its lanes as ``tcf28`` does, and at 5 MS/s the bound is 12 cycles when every lane sends
the first 10 samples of each bin right after its ``bin_start`` sample, and 7 cycles when the front end may put any of a
bin's 8 idle cycles before pad 10. Within it every run starts all four lanes at the same bin, whatever the cycle in
which run = 1 reaches them. The 15 cycles of the first derivation do not hold: with three lanes together and the
fourth 13 cycles behind them, a run start can arm the lanes while the fourth is still in its previous bin, and the
three start one bin after it. The run-control sweep at P = 20 measured both bounds (``make sim-eco3-run-start``, runs
``phases_p20_bins28`` and ``phases_p20_idle8``). Lanes that share no middle, such as bin starts 0, 7, 14 and 21 cycles
apart, are armed by the time-out and start within one bin of each other. A pause of the front end that holds the lanes
between their bin starts of one bin can still split them, as in ``tcf28`` (section Front-end skew and run start).

For the derivative ``tcf28``, at 28 pads per lane, the bound is at most 11 cycles (28 - 14 - 3), and from release 2.0
it holds for a run start in any cycle of a bin and through most pauses of the front end (section Derivative tcf28).
At 12 to 14 cycles every lane more than 11 cycles ahead of the latest starts one bin late with no bin error. Lanes that share no middle of a bin, such as
bin starts 10 and 20 cycles apart, or a lane without bin starts, are armed after 128 consecutive waiting cycles without
a common middle, and each starts at its own next bin start, one bin apart at most. Its other figures are in section
Derivative tcf28.

Tracklet stream
===============

From release 1.2 a low ``tracklet_ready`` holds the tracklet search instead of costing tracklets. The four-entry
tracklet queue (the word on ``tracklet_data`` is one of the four) fills, stage 3 of the search holds its next tracklet,
and the groups behind it wait, while the lanes, the cluster pipeline and the point buffers go on. The serializer may
therefore pause the tracklet stream, for a frame header or while the cluster stream has the link, without loss:

- at the sustained peak with the reset link settings, a pause of up to 768 cycles (5.5 us) at P = 20 loses nothing,
  and up to 664 at P = 28 (run r13; the specification derives the bound from the point buffers' depth);
- a longer pause loses seeds, counted in ``SEEDS_DROPPED``, and points that a waiting search still needed, not counted.
  From about 4,100 cycles at 28 cycles a bin it also drops the groups that wait in the search 160 bins behind the
  front end, their seeds with a match counted; where no row fills, the seeds after the pause are searched in full,
  and where the rows fill, as at the peak, seeds are also lost without a count and the seeds after the pause are not
  all searched. Past the bound at the peak the search may stay behind until the traffic eases (772 cycles lost 225 of
  1,010 tracklets in r13), so the serializer should keep its pauses well inside it;
- the cluster stream never waits for ``tracklet_ready``, and the tracklet stream never waits for ``cluster_ready``,
  though cluster back pressure loses points at the lane queues and so tracklets.

``TRACKLET_OVERFLOW`` (0x044) keeps its name and address, but counts the cycles in which a tracklet waited at a full
queue, not lost tracklets as in releases 1.0 and 1.1. A pause of N cycles that begins just after the first tracklet of
a group adds N - 2. The flush at the end of a run waits for the held tracklets, so ``STATUS.idle`` rises only after the
last tracklet has left; until then a map access answers SLVERR, ``mbist_start`` is ignored and a write of run = 1 is
answered and waits. LINK may be written only while ``STATUS.idle`` is 1. A core reset during a pause withdraws the word
on ``tracklet_data``: ``tracklet_valid`` falls without a handshake, and the serializer must drop that word.

Resets
======

``rst_core_n`` and ``rst_axi_n`` are active low, one for each clock domain. Each passes a two-flop synchronizer in its
own domain and both asserts and deasserts on that domain's clock, so the clocks must run while a reset is low. A low
level seen at a single ``clk_core`` edge gives a complete core reset of at least two AXI cycles. In ``test_mode`` the
synchronizers are bypassed and the pins reach the registers directly.

At power-up both clocks start first, both resets are held low for some cycles (the testbenches hold them for 24
``clk_core`` cycles) and then released in either order. The AXI slave keeps ``axi_awready``, ``axi_wready`` and
``axi_arready`` low until every region of the core is out of reset, which takes about ten ``clk_core`` cycles after
``rst_core_n`` rises. An access issued in the first AXI cycle after either reset ends is served normally once the
readies rise. After a core reset the configuration registers hold their reset values, the counters read 0, readout is
stopped and the map is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Ports
     - Core reset alone
     - AXI reset alone
   * - ``fe<k>_*``
     - Ignored
     - Taken as usual
   * - ``cluster_valid``, ``tracklet_valid``
     - Low
     - Words keep coming
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - Low within two AXI cycles of ``rst_core_n`` falling, until every region of the core is out of reset
     - Low
   * - ``axi_bvalid``, ``axi_rvalid``
     - A transfer caught in the reset ends with SLVERR
     - Low, and a transfer in progress gets no answer
   * - ``mbist_done``, ``mbist_fail``
     - Low
     - Kept

An AXI reset alone leaves the core running. A request that the core had already taken completes inside the block,
so a register or map write still takes effect, but it is not answered. Software should read back what it wrote before
an AXI reset.

Supply
======

Three ``VDD`` and three ``VSS`` straps of 99 um on TopMetal2 run along the full length, and each ends in a tap of
53 um at the west and the east edge, 10 um deep. The ring must reach all twelve taps from the short ends only. The
currents below are those of sign-off's steady peak (174.5 mW, section Power by mode) scaled by 1.25.

The kit wants a slit in TopMetal2 wider than 30 um, so each strap is drawn as three bars of 29 um with 6 um gaps
between them. The bars are joined for 12 um at each end, under the tap. The taps, their places and widths are those
of release 1.0, and each strap is centred on its taps. The top's grid
can meet a strap anywhere along its bars. The block carries no metal fill on any layer, and the top's fill covers its
area.

.. Generated by scripts/handoff_tables.py taps from build/handoff/tcf_top.lef and reports/ir_em.txt

===  ====  =========  ==================  ==================  ==========  =================
Net  Edge  Layer      x (um)              y (um)              Width (um)  mA at 1.25 x peak
===  ====  =========  ==================  ==================  ==========  =================
VDD  east  TopMetal2  4057.52 to 4067.52  206.875 to 259.875  53.0        28.8
VDD  east  TopMetal2  4057.52 to 4067.52  538.255 to 591.255  53.0        28.3
VDD  east  TopMetal2  4057.52 to 4067.52  869.635 to 922.635  53.0        26.8
VDD  west  TopMetal2  0.00 to 10.00       206.875 to 259.875  53.0        35.2
VDD  west  TopMetal2  0.00 to 10.00       538.255 to 591.255  53.0        33.5
VDD  west  TopMetal2  0.00 to 10.00       869.635 to 922.635  53.0        29.2
VSS  east  TopMetal2  4057.52 to 4067.52  41.185 to 94.185    53.0        25.6
VSS  east  TopMetal2  4057.52 to 4067.52  372.565 to 425.565  53.0        28.1
VSS  east  TopMetal2  4057.52 to 4067.52  703.945 to 756.945  53.0        30.1
VSS  west  TopMetal2  0.00 to 10.00       41.185 to 94.185    53.0        29.4
VSS  west  TopMetal2  0.00 to 10.00       372.565 to 425.565  53.0        33.9
VSS  west  TopMetal2  0.00 to 10.00       703.945 to 756.945  53.0        34.7
===  ====  =========  ==================  ==================  ==========  =================

Each rail carries 181.8 mA in total at 1.25 times the peak workload of run r24, and the west taps carry a little
more than the east ones. Inside the block each SRAM is fed from a single TopMetal1 strap, which reaches its supply
pins through 7 um Metal5 straps. The worst current density on the block's grid is 0.644 of the LEF limit, on the Via4
array of a map bank's pin right under its feed, against the specification's 0.70. The Via1 to Via3 stacks of the
rails come next at 0.448, and the Metal1 rails at 0.352. With release 1.3's 53 um straps the rails of release 1.4's
first placement read 0.964 (review row A-6), which is why the straps are wider.

Static drop
-----------

The specification allows 2% of the 1.2 V supply (24 mV) per rail at 1.25 times the peak power, and the drops of the
block and of the top add. Run r24 measured the drop from the taps, with ideal supplies at them. Both worst points lie
mid-length, within 400 um of the spine, where a feed from the short ends puts them.

====  ==================  ================  =====================================  =========================
Rail  At the steady peak  At 1.25 times     Worst point (x, y in um)               Share kept for the block
====  ==================  ================  =====================================  =========================
VDD   5.13 mV (0.43%)     6.41 mV (0.53%)   a map bank's SRAM (2,432.3, 398.7)     0.91%, top 1.09%
VSS   5.66 mV (0.47%)     7.08 mV (0.59%)   a bank's read flop (1,952.1, 631.0)    0.94%, top 1.06%
====  ==================  ================  =====================================  =========================

The block's share of the 2% at 1.25 times stays what releases 1.2 and 1.3 measured, 0.91% on ``VDD`` and 0.94% on
``VSS``, so the top's ring and grid keep the same remainder, 1.09% and 1.06%, at the same load. The wider straps of
releases 1.4 and 1.5 leave the block 0.35 points or more under its share. Its sign-off holds it by a goal of 0.758% at the workload's
own power (0.95% at 1.25 times). Note that the block's sign-off limit (``ir_drop_pct`` = 1.6 at the workload's own
power) still allows it the whole 2%, so a later layout of the block could pass sign-off with more than this share.
The share must then be agreed again.

The derivative ``tcf28``, at 28 pads per lane, takes the same share, 0.94% per rail at 1.25 times, and its sign-off holds
it by a goal of 0.752% at the workload's own power, so the top's remainder of 1.06% is unchanged (the specification,
section Derivative tcf28). Its release 2.2 measures 7.96 mV (0.66%) on ``VDD`` and 7.59 mV (0.63%) on ``VSS`` at
1.25 times its peak power of 184.6 mW, with 26.1 to 39.2 mA a tap (run r24). Section Derivative tcf28 gives its taps.

Power by mode
=============

All figures are at the typical corner with nominal parasitics and without glitches. The functional figure is
sign-off's own, over the steady state of the peak run only. That is 3,000 ``clk_core`` cycles from 219,949 to 241,375
ns, after the map load and before the drain and the counter reads. Every lane is then busy, the eight map banks are
read in every cycle and the point buffers write and read. The BIST and shift figures come from the netlist
testbenches of ``checks.mk``, run again with a dump that the timer reads over the whole run
(``flow/handoff_power.tcl``).

.. Generated by scripts/handoff_tables.py power from build/handoff/reports

=================  ======================  ==========  ==========  ==========
Mode               Activity from           Total (mW)  Clock (mW)  SRAMs (mW)
=================  ======================  ==========  ==========  ==========
func, steady peak  sign-off                174.5       26.3        51.7
mbist              BIST netlist run        96.6        20.8        52.3
shift              scan shift netlist run  33.3        9.9         2.0
=================  ======================  ==========  ==========  ==========

We ask the top to plan for 180 mW in ``func`` and about 100 mW in ``mbist``, where all twelve SRAMs are accessed in
nearly every cycle. The BIST and shift figures are estimates.

Test
====

Scan
----

Scan is full, with eight chains stitched by location after placement. Chain 0 starts in the ``clk_axi`` registers at
the west end and passes to ``clk_core`` registers through one lockup latch (``sg13g2_dllrq_1``), which is open while
``clk_axi`` is low. Every clock gate is an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``, so the gates are open
in shift and capture exercises the functional enables. The chains hold all 17,101 flops of the block.

.. Generated by scripts/handoff_tables.py chains from build/chains/chains.rpt

=====  ==========  ===========  =====  ==============  =================
Chain  Input       Output       Flops  Lockup latches  Clocks
=====  ==========  ===========  =====  ==============  =================
0      scan_in[0]  scan_out[0]  2138   1               clk_axi, clk_core
1      scan_in[1]  scan_out[1]  2138   0               clk_core
2      scan_in[2]  scan_out[2]  2138   0               clk_core
3      scan_in[3]  scan_out[3]  2138   0               clk_core
4      scan_in[4]  scan_out[4]  2138   0               clk_core
5      scan_in[5]  scan_out[5]  2138   0               clk_core
6      scan_in[6]  scan_out[6]  2138   0               clk_core
7      scan_in[7]  scan_out[7]  2135   0               clk_core
=====  ==========  ===========  =====  ==============  =================

=============  ===========  =============  =====================================================================
Mode           ``scan_en``  ``test_mode``  Clocks
=============  ===========  =============  =====================================================================
``func``       0            0              ``clk_core`` at 7.142 ns, ``clk_axi`` at 14.284 ns, edges aligned
``mbist``      0            0              as ``func``
``shift``      1            1              both at 40 ns (25 MHz) and in phase, resets held high by the tester
=============  ===========  =============  =====================================================================

In ``test_mode`` the reset synchronizers and the reset copy registers are bypassed, so the tester drives the resets.
The scan shift check (``make check-scan``) shifts a pattern through every chain of the final netlist and sees it come
out after exactly the chain's length, which it reads from the chain report (``build/chains/chains.rpt``). It
passed on the final netlist in run r24.

Memory BIST
-----------

BIST runs March C- over all 12 SRAMs through their BIST ports at the functional clocks, with readout stopped. The
procedure at the ports is:

#. Write 0 to ``CONTROL.run`` and wait until ``STATUS.idle`` reads 1. Each lane stops at its next bin start, or 256
   cycles after its last sample when the front end is silent, and the pipeline and the search then drain. A stop in
   a silence after a whole bin counts no bin error, and one in mid-bin counts the cut bin once.
#. Raise ``mbist_start`` from a ``clk_core`` register of the top, within its 50% budget. Only a rising edge while
   the block is stopped and drained starts BIST. The pin has no synchronizer, so an edge that meets the sampling edge
   can be missed, and BIST then never starts and leaves no trace.
#. Wait for ``mbist_done``, which rises 2,567 ``clk_core`` cycles (18.3 us) after the edge at which
   ``STATUS.mbist_busy`` rises, and 2,568 after the first edge that samples ``mbist_start`` high. ``mbist_fail`` is
   valid with it and is 1 when any SRAM failed. Both hold until the next start, and ``STATUS`` mirrors them.
#. Load the map again, because BIST leaves march data in every SRAM, and start readout.

On the delivered netlist ``tcf_top.v`` the BIST run passes: each single-port bank sees 1,280 writes and 1,280 reads on
its BIST port, each two-port buffer 1,280 writes on port A and 1,280 reads on port B, and ``mbist_fail`` stays 0
(``reports/mbist_netlist.log``).

Open items
==========

- The kit's extra DRC rules found nothing on release 1.5's layout nor on ``tcf28``'s release 2.2 (run r24, sign-off's
  ``drc`` group, 3 of 3 on each); the release runs themselves skip them at this size. The top's own DRC reads the
  block's GDS with the same deck.
- The kit's density rules were not run on the block, which carries no fill. The stricter antenna deck was not run
  either. The abstract carries the antenna areas of every connected pin.
- The block is built with 20 pads per lane, so it reads 80 pads where 112 were planned. It synthesizes to 52,216
  cells, about 63% above the estimate of 32,000.
- At the peak pattern the tracklet builder drops no seed. Where many seeds find no partner in dense rows its search
  falls behind, and the seeds it cannot reach are dropped and counted in ``SEEDS_DROPPED`` (review row I-1).
- The timing views describe ``func`` and ``mbist``, whose constraints are the same. With ``scan_en`` held low they have
  no arcs from ``scan_in``, ``scan_en`` or ``test_mode``. The top times scan shift with the netlist, the SPEF and
  ``sdc/tcf_top_shift.sdc``.
- The views have no ``pg_pin`` groups. The supplies are named only in the abstract and the netlist with supplies.
- The factor of 1.12 on resistance in the slow SPEF is our choice, since the kit has a single model. Flat timing with it
  reads a worst setup slack of 0.330 ns at the slow corner, where sign-off, with nominal resistance, read 0.341 ns on
  lane 3's path into its window clock gate (r24). A top that times the block flat with the slow SPEF has 330 ps in
  hand.
- The hold slack of the block is 0.129 ns at the fast corner in ``func`` and in ``shift`` (an SRAM data input of
  point buffer 2), and 0.120 ns flat with the hand-off's fast SPEF (r24).
- A ``tracklet_ready`` pause past the limits of section Tracklet stream loses tracklets out of proportion to the
  excess (review row H-12).
- The SDC files name registers of the block as reference pins, so they serve the block's netlist and not its views.

Figures and their sources
=========================

Every figure of ``tcf`` in this note comes from the release run r24 (``make signoff RECORD=--release`` in a clean
clone of commit e04852d) and ``make handoff`` in the same clone, unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Source
     - Run
   * - Outline, pins, taps (tables)
     - ``build/handoff/tcf_top.lef``, held to release 1.3's by ``make check-handoff``
     - r24, hand-off
   * - Clock insertion, crossing slack, worst flat slack (0.330 and 0.120 ns)
     - ``build/handoff/reports/clocks_*.rpt``
     - r24, hand-off
   * - Tap currents, 181.8 mA per rail, current density 0.644, rails 0.352
     - ``build/handoff/reports/ir_em.txt``
     - r24
   * - Rails at 0.964 with 53 um straps
     - ``build/checks/em/report.txt`` of the layout with release 1.3's straps
     - r22
   * - Drop of 5.13 and 5.66 mV, 0.53% and 0.59% at 1.25 times, worst points
     - ``build/handoff/reports/ir_em.txt``
     - r24
   * - Power 174.5 mW, clock 26.3 mW, SRAMs 51.7 mW, the steady window
     - ``build/handoff/reports/signoff.txt``
     - r24
   * - BIST and shift power
     - ``build/handoff/reports/power_*.rpt``
     - r24, hand-off
   * - Setup 0.341 ns (1.366 ns on ``clk_axi``), hold 0.129 ns
     - ``runs/signoff.csv``, sign-off's timing reports
     - r24
   * - Scan chains, 17,101 flops
     - ``build/chains/chains.rpt``, and the floorplan check on the final DEF
     - r24
   * - BIST outcome, ``mbist_done`` 2,568 cycles after ``mbist_start`` is first sampled high
     - ``build/handoff/reports/mbist_netlist.log``, whose count of 2,566 starts some cycles after the pin rises
     - r24, hand-off
   * - Differences between the views and flat timing
     - ``make check-handoff``
     - r24, hand-off
   * - Tracklet stall limits, 768 and 664 cycles
     - ``runs/r13_eco2/README.rst``, ``make sim-eco2``, and the stall runs of CI
     - r13, CI
   * - DRC with the kit's extra rules
     - Sign-off's ``drc`` group without ``--release`` on the same layout
     - r24
   * - 52,216 synthesized cells
     - ``runs/signoff.csv``
     - r24
   * - Skew bound from release 1.3, 12 and 7 cycles
     - ``make sim-eco3-run-start``, runs ``phases_p20_bins28``, ``phases_p20_idle8``, ``phases_p20_idle8_latest`` and
       ``phases_p20_bins20``, and the bench runs ``skew_eco3`` and ``late_start_eco3`` (``make sim-eco3-errors``)
     - CI

Derivative tcf28
================

``tcf28`` is the same block at 28 pads per lane, so that the ASIC reads all 112 pads. Its top module ``tcf28_top`` has
exactly the ports of ``tcf_top`` and holds it with ``PADS_PER_LANE`` = 28, so one library can hold the views of both
blocks. Clocks, modes, resets, supplies, port names, port budgets, the scan and BIST procedures and the pin sides are
those of ``tcf``, and the sections above hold for it except where this section says otherwise. Its first release was
2.0, and releases 2.1 and 2.2 are new layouts with the RTL of releases 1.4 and 1.5. The pins, taps, supply, clock,
drop and EM figures here come from ``make signoff`` and ``make tcf28-handoff`` of release 2.2 in run r24
(``runs/r24_own_start/README.rst``); a figure that names another run says so.

Views
-----

``make tcf28-handoff`` builds the same views as ``make handoff`` into ``build/tcf28/handoff``, from the routed layout
in ``build/tcf28/final`` and the sign-off run in ``build/tcf28/signoff/full``. Every file is named after
``tcf28_top`` (``tcf28_top.lef``, ``lib/tcf28_top_slow.lib``, ``sdc/tcf28_top_func.sdc`` and so on), and the Liberty
cell and the LEF macro are ``tcf28_top``. ``make tcf28-check-handoff`` reads them back with the same checks and
tolerances as for ``tcf``, and ``make tcf28-signoff`` runs it after the sign-off command. ``tcf28`` has no earlier
release, so its abstract is held to its own routed DEF only and not to the pins of another abstract.

Outline and pins
----------------

The die is 4,490.40 x 1,122.66 um (3.9998:1) with its origin at the lower left corner, and the core is 4,470.24 x
1,099.98 um with ``tcf``'s margins. It is placed in R0, and the abstract blocks Metal1 to TopMetal2 over the whole
outline, as for ``tcf``. The pins keep ``tcf``'s layers, depth and order. The south pins of lane k lie in the middle
half of its quarter of the length. The north pins lie within 280 um centred on the spine at x = 2,245.20 um, and the
west pins between the 20 um corner keep-outs.

Every signal pin stays where the first full layout (run r15) put it: the flow places each pin from a list generated
from that layout (``flow/tcf28_pins.tcl``), not by the pin placer, so later netlists keep the pins. The table below
was printed from the abstract of release 2.2 (run r24), and equals those of releases 2.0 and 2.1.

.. Generated by scripts/handoff_tables.py pins from build/tcf28/handoff/tcf28_top.lef

=====  ===================  =========  ======  =====  ===========================
Edge   Pins                 Direction  Layer   Count  Centres along the edge (um)
=====  ===================  =========  ======  =====  ===========================
south  fe0_sample[9:0]      input      Metal2  10     360.48 to 381.60
south  fe0_valid            input      Metal2  1      847.20
south  fe0_bin_start        input      Metal2  1      848.16
south  fe1_bin_start        input      Metal2  1      1407.84
south  fe1_sample[9:0]      input      Metal2  10     1408.80 to 1417.44
south  fe1_valid            input      Metal2  1      1418.40
south  fe2_bin_start        input      Metal2  1      2525.28
south  fe2_sample[9:0]      input      Metal2  10     2526.24 to 2534.88
south  fe2_valid            input      Metal2  1      2535.84
south  fe3_bin_start        input      Metal2  1      3642.72
south  fe3_sample[9:0]      input      Metal2  10     3643.68 to 3652.32
south  fe3_valid            input      Metal2  1      3653.28
north  cluster_data[63:0]   output     Metal2  64     2143.20 to 2355.36
north  cluster_ready        input      Metal2  1      2186.40
north  cluster_valid        output     Metal2  1      2246.88
north  tracklet_valid       output     Metal2  1      2292.96
north  tracklet_ready       input      Metal2  1      2293.92
north  tracklet_data[63:0]  output     Metal2  64     2294.88 to 2385.12
west   scan_in[7:0]         input      Metal3  8      20.58 to 26.46
west   axi_awaddr[15:0]     input      Metal3  16     27.30 to 591.78
west   axi_araddr[15:0]     input      Metal3  16     28.98 to 584.22
west   clk_core             input      Metal3  1      275.10
west   scan_en              input      Metal3  1      355.74
west   axi_rdata[31:0]      output     Metal3  32     497.70 to 543.06
west   axi_rresp[1:0]       output     Metal3  2      507.78 to 970.62
west   axi_bresp[1:0]       output     Metal3  2      510.30 to 968.10
west   clk_axi              input      Metal3  1      512.82
west   axi_wdata[31:0]      input      Metal3  32     515.34 to 585.90
west   axi_wstrb[3:0]       input      Metal3  4      528.78 to 553.98
west   axi_rready           input      Metal3  1      547.26
west   axi_bready           input      Metal3  1      548.10
west   axi_bvalid           output     Metal3  1      548.94
west   axi_rvalid           output     Metal3  1      549.78
west   axi_wready           output     Metal3  1      554.82
west   axi_awready          output     Metal3  1      556.50
west   axi_arready          output     Metal3  1      557.34
west   axi_awvalid          input      Metal3  1      559.02
west   axi_wvalid           input      Metal3  1      562.38
west   axi_arvalid          input      Metal3  1      566.58
west   mbist_done           output     Metal3  1      586.74
west   mbist_fail           output     Metal3  1      592.62
west   rst_axi_n            input      Metal3  1      593.46
west   mbist_start          input      Metal3  1      594.30
west   rst_core_n           input      Metal3  1      595.14
west   test_mode            input      Metal3  1      596.82
west   scan_out[7:0]        output     Metal3  8      963.90 to 971.46
=====  ===================  =========  ======  =====  ===========================

Supply
------

Each rail has three TopMetal2 straps of 99 um along the full length, and each strap is drawn as three bars of 29 um
with slits of 6 um between them. The bars are joined only by 12 um end pieces under the taps. As for ``tcf``, the ring
must reach all twelve taps from the short ends. Each tap is 99 um wide and 10 um deep, centred on its strap.

====  =============================  ==========================
Rail  Tap centres, y (um)            x (um)
====  =============================  ==========================
VDD   236.835, 603.495, 970.155      5.0 (west), 4,485.4 (east)
VSS   53.505, 420.165, 786.825       5.0 (west), 4,485.4 (east)
====  =============================  ==========================

At 1.25 times the peak workload (184.6 mW) each rail carries 192.3 mA, and the taps carry 26.1 to 39.2 mA each:

====  ============================  ============================
Rail  West taps, mA (y ascending)   East taps, mA (y ascending)
====  ============================  ============================
VDD   39.2, 37.0, 30.4              28.6, 28.9, 28.1
VSS   33.4, 37.8, 36.3              26.1, 28.4, 30.3
====  ============================  ============================

The west taps carry more than the east ones, because the units at the west end draw more (run r16 placed the power of
every cell and found 104.5 of 179.3 mW in the west half). ``reports/ir_em.txt`` lists the current of every tap. The
worst current density on the grid is 0.633 of the LEF limit, on the Via4 array of a map bank's pin at (2,635.80,
759.33 um), against the specification's 0.70; the Metal1 rails read 0.572 and the Via1 to Via3 stacks 0.512. These are
the figures of run r24.

``tcf28`` takes ``tcf``'s share of the static drop, 0.94% per rail at 1.25 times its peak power, so the top keeps the
same 1.06% (12.7 mV) for its ring and grid. The block's sign-off holds the share as a goal of 0.752% at the workload's
own power. Run r24 measured:

====  ==================  ================  =========================================  ======================
Rail  At the steady peak  At 1.25 times     Worst point                                Share at 1.25 x
====  ==================  ================  =========================================  ======================
VDD   6.36 mV (0.53%)     7.96 mV (0.66%)   a centroid divider register, mid-length    0.94%, top 1.06%
VSS   6.07 mV (0.51%)     7.59 mV (0.63%)   a repair buffer beside the spine           0.94%, top 1.06%
====  ==================  ================  =========================================  ======================

The measured drop leaves about 0.28 points of the share in hand, which a later layout of the block may use, but the
share itself does not change.

Front-end skew and run start
----------------------------

From release 2.0 the run control arms the lanes only in the first cycle of a common middle of a bin while all four
lanes wait, or after 128 consecutive waiting cycles without a common middle. At P = 28 the front end must keep the
four lanes' bin starts at most 11 cycles apart, and every run then starts all lanes at the same bin, whatever the
cycle in which run = 1 is written. With bin starts 12 to 14 cycles apart every lane more than 11 cycles ahead of the
latest starts one bin late, and no bin error shows it. Where the bin starts lie so far apart that the lanes share no
middle, the time-out arms them, and each lane starts at its own next bin start, so their first bins lie within one
bin of each other (the specification, section Run start and stop). A bin at P = 28 has no idle cycle, so a cycle
with ``fe<k>_valid`` low inside a bin loses a sample and counts a bin error, after which software must restart the
run.

A pause of the front end of any length keeps the lanes together when it holds all four inside one bin or each lane
between its own bins, that is when every lane sees it at the same point of its own stream. The front end must not
hold the lanes between their bin starts of one bin, after some lanes have taken the bin start and before the others
have, long enough for 128 cycles to pass from the earliest lane's bin start to the latest lane's (about 120 cycles of
pause at a skew of 11), because the time-out then starts the early lanes one bin after the others (the specification,
section Run start and stop, open). A pause between bins holds every pad count at 28, inside the
middle, so the lanes wait through it without a time-out. A run started after the common middle of the bin before a
pause has begun therefore starts at the second bin after the pause, and so does a run started in the silence before a
frame by lanes that stopped at that frame's first bin start (bin 1 of the frame), so bin 0 is not recorded. Lanes that
stopped in a silence of 256 cycles or more, at a bin start of their own, are armed by the time-out 128 cycles after a
write of run = 1 and start at bin 0 of a frame that begins after that. Such a stop counts no bin error after whole
bins, and exactly one, for the bin that it cut, in mid-bin, so a stop in the pause between two frames leaves
``BIN_ERROR_k`` as it was and calls for no restart. A front end that needs its first bin recorded
should let run = 1 reach the lanes before the pause, or start the frame with one bin of no interest.

Tracklet stream
---------------

At the sustained peak with the reset link settings, a ``tracklet_ready`` pause of up to 664 cycles (4.7 us) loses
nothing at P = 28, and a pause of 665 cycles loses one tracklet. The serializer should keep its pauses well inside
that bound. The remaining rules of section Tracklet stream hold unchanged.

Power and clocks
----------------

The functional figure is sign-off's own over the steady state of ``peak_p28``, and the BIST and shift figures come
from the netlist testbenches, as for ``tcf`` (section Power by mode). Run r24:

.. Generated by scripts/handoff_tables.py power from build/tcf28/handoff/reports

=================  ======================  ==========  ==========  ==========
Mode               Activity from           Total (mW)  Clock (mW)  SRAMs (mW)
=================  ======================  ==========  ==========  ==========
func, steady peak  sign-off                184.6       29.3        50.7
mbist              BIST netlist run        99.0        22.9        52.3
shift              scan shift netlist run  39.4        12.1        2.5
=================  ======================  ==========  ==========  ==========

The clock insertion at each corner, from the hand-off's clock reports and Liberty views of run r24, which the top's
tree must match:

.. Generated by scripts/handoff_tables.py clocks from build/tcf28/handoff/reports/clocks_*.rpt and lib/*.lib

========  =======  ===============  =====  =========  =============  ===========  ===================
Clock     Corner   Sinks            Count  Mean (ns)  Earliest (ns)  Latest (ns)  View tree path (ns)
========  =======  ===============  =====  =========  =============  ===========  ===================
clk_core  slow     registers        19652  2.918      2.669          3.366        1.851 to 3.206
clk_core  slow     SRAM clock pins  32     1.909      1.758          2.088        -
clk_axi   slow     registers        101    2.826      2.677          2.980        2.818 to 2.843
clk_core  typical  registers        19652  1.875      1.707          2.149        1.181 to 2.046
clk_core  typical  SRAM clock pins  32     1.237      1.122          1.367        -
clk_axi   typical  registers        101    1.798      1.704          1.895        1.793 to 1.808
clk_core  fast     registers        19652  1.281      1.149          1.471        0.798 to 1.401
clk_core  fast     SRAM clock pins  32     0.855      0.758          0.953        -
clk_axi   fast     registers        101    1.224      1.158          1.289        1.219 to 1.230
========  =======  ===============  =====  =========  =============  ===========  ===================

Differences from tcf
--------------------

=================================  ===============================  ===============================================
Item                               ``tcf``, release 1.5 (run r24)   ``tcf28``, release 2.2 (run r24)
=================================  ===============================  ===============================================
Pads per lane                      20                               28
Top module, view names             ``tcf_top``                      ``tcf28_top``
Die                                4,067.52 x 1,016.82 um           4,490.40 x 1,122.66 um
Spine                              x = 2,033.76 um                  x = 2,245.20 um
TopMetal2 straps and taps          99 um in three bars, taps of     99 um in three bars, taps of 99 um
                                   53 um
Front-end skew bound               12 cycles at 5 MS/s when the     11 cycles
                                   first 10 samples of a bin
                                   follow its bin start, else 7;
                                   7 with bins back to back
Run start                          armed only as a common middle    the same
                                   begins, or after 128 waiting
                                   cycles
Loss-free ``tracklet_ready``       768 cycles                       664 cycles
pause
Flops in the scan chains           17,101, seven chains of 2,138    19,753, seven chains of 2,470 and one of 2,463
                                   and one of 2,135
Power at the steady peak           174.5 mW                         184.6 mW
Drop at 1.25 times                 0.53% (VDD), 0.59% (VSS)         0.66% (VDD), 0.63% (VSS)
Tap currents at 1.25 times         25.6 to 35.2 mA                  26.1 to 39.2 mA
Worst current density              0.644 of the LEF limit           0.633 of the LEF limit
Setup, hold slack                  +0.341 ns, +0.129 ns             +0.109 ns, +0.131 ns
=================================  ===============================  ===============================================

The insertion delay that the top's tree must match is ``tcf28``'s own, 2.92 ns at the slow corner against ``tcf``'s
2.90 ns. ``reports/clocks_*.rpt`` and the views give it at each corner.

Figures of tcf28 and their sources
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Source
     - Run
   * - Outline, tap places, pins
     - ``signoff/tcf28.toml``, ``flow/tcf28_pins.tcl``, the specification, chapter Derivative tcf28
     - r15, kept in r17
   * - Pins (table)
     - ``build/tcf28/handoff/tcf28_top.lef``, printed by ``scripts/handoff_tables.py``
     - hand-off of the release run
   * - Power 184.6 mW, drop, tap currents, 192.3 mA a rail, current density
     - ``build/tcf28/checks/em/report.txt``, ``build/tcf28/handoff/reports/ir_em.txt``
     - r24
   * - Setup and hold slack
     - ``runs/signoff.csv``
     - r24
   * - Tracklet stall limits, 664 and 665 cycles
     - ``make sim-tcf28-stalls``, the specification, chapter Derivative tcf28
     - r13, r15
   * - Skew bound and run start
     - The specification, section Run start and stop, the bench runs ``skew_p28``, ``late_start_p28`` and
       ``arm_timeout_p28``, and ``make sim-tcf28-run-start``
     - CI
   * - Scan chains
     - The floorplan check of the routed layout, the specification, chapter Derivative tcf28
     - r24
