=================================
Namangan-TCF integration notes
=================================

Namangan-TCF is the cluster finder of the TPC readout ASIC, one flat block on IHP SG13G2 at 140 MHz with 12 SRAMs. Chip
integration places it as a hard macro between the front end, which abuts its south edge, and the serializer at its
north edge. The AXI4-Lite controller sits across the die and reaches the west edge, and the core ring feeds the block
only at its short ends. This note tells the top what it gets, how to clock, reset, feed and test the block, and what is
still open. The ports and registers themselves are specified in the Namangan-TCF interface (``doc/interface.rst``).

Each figure names its source. Sign-off figures come from run r05 (``runs/r05_clean_signoff.rst``). The hand-off
figures are computed by ``make handoff`` on the same routed database, and the tables marked as generated are printed
by ``scripts/handoff_tables.py`` from ``build/handoff``. After the next closure run we rerun ``make handoff`` and
``make check-handoff``, print the tables again and paste them in place. Section Figures and their sources at the end
lists the rest.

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
     - Merged GDS of the block, a copy of ``build/final/tcf_top.gds``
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
within 20 ps, since those are read between two points of a load table. On r05 the largest differences were 0.7 ps on
an input and 7.6 ps on an output at the slow corner. ``make check-handoff-bad`` shows the check failing on a stand-in
block (``tests/cases/bad/handoff``) whose abstract has a pin on the wrong edge and whose setup arc lies 0.2 ns off its
flat figure.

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
edge. The south pins of each lane sit in the middle half of its quarter of the length, and the north pins take about 260
um around the spine at x = 2,033.76 um. The west edge carries the AXI4-Lite bus together with the clocks, resets, scan
and BIST pins, which the pin placer interleaved. The positions are pin centres along the edge, x on the south and north
edges and y on the west edge.

.. Generated by scripts/handoff_tables.py pins from build/handoff/tcf_top.lef

=====  ===================  =========  ======  =====  ===========================
Edge   Pins                 Direction  Layer   Count  Centres along the edge (um)
=====  ===================  =========  ======  =====  ===========================
south  fe0_sample[9:0]      input      Metal2  10     568.80 to 640.80
south  fe0_valid            input      Metal2  1      767.52
south  fe0_bin_start        input      Metal2  1      768.48
south  fe1_sample[9:0]      input      Metal2  10     1275.36 to 1284.00
south  fe1_bin_start        input      Metal2  1      1435.68
south  fe1_valid            input      Metal2  1      1436.64
south  fe2_bin_start        input      Metal2  1      2287.20
south  fe2_sample[9:0]      input      Metal2  10     2288.16 to 2296.80
south  fe2_valid            input      Metal2  1      2297.76
south  fe3_bin_start        input      Metal2  1      3299.04
south  fe3_sample[9:0]      input      Metal2  10     3300.00 to 3308.64
south  fe3_valid            input      Metal2  1      3309.60
north  tracklet_data[63:0]  output     Metal2  64     1910.88 to 2109.60
north  tracklet_ready       input      Metal2  1      2028.00
north  tracklet_valid       output     Metal2  1      2069.28
north  cluster_ready        input      Metal2  1      2110.56
north  cluster_valid        output     Metal2  1      2111.52
north  cluster_data[63:0]   output     Metal2  64     2112.48 to 2172.96
west   scan_in[7:0]         input      Metal3  8      20.58 to 26.46
west   scan_en              input      Metal3  1      167.58
west   clk_core             input      Metal3  1      382.62
west   axi_rdata[31:0]      output     Metal3  32     505.26 to 539.70
west   rst_axi_n            input      Metal3  1      517.02
west   axi_rresp[1:0]       output     Metal3  2      517.86 to 863.10
west   axi_bresp[1:0]       output     Metal3  2      520.38 to 858.06
west   mbist_fail           output     Metal3  1      522.06
west   axi_rvalid           output     Metal3  1      523.74
west   axi_bvalid           output     Metal3  1      530.46
west   axi_bready           input      Metal3  1      531.30
west   axi_rready           input      Metal3  1      532.14
west   mbist_done           output     Metal3  1      538.02
west   axi_wvalid           input      Metal3  1      538.86
west   axi_awvalid          input      Metal3  1      540.54
west   axi_awready          output     Metal3  1      541.38
west   axi_awaddr[15:0]     input      Metal3  16     542.22 to 994.14
west   axi_arvalid          input      Metal3  1      543.06
west   axi_arready          output     Metal3  1      543.90
west   axi_araddr[15:0]     input      Metal3  16     547.26 to 995.82
west   axi_wready           output     Metal3  1      552.30
west   axi_wdata[31:0]      input      Metal3  32     568.26 to 598.50
west   axi_wstrb[3:0]       input      Metal3  4      580.86 to 586.74
west   mbist_start          input      Metal3  1      583.38
west   clk_axi              input      Metal3  1      599.34
west   rst_core_n           input      Metal3  1      600.18
west   test_mode            input      Metal3  1      601.02
west   scan_out[7:0]        output     Metal3  8      856.38 to 865.62
=====  ===================  =========  ======  =====  ===========================

The unused address bits ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` connect to nothing inside, and ``axi_bresp[0]``
and ``axi_rresp[0]`` are tied low, because the slave answers only OKAY or SLVERR.

Clocks
======

``clk_axi`` is ``clk_core`` divided by two at the source. Its rising edges coincide with every second rising edge of
``clk_core`` at the block's pins, and the two are timed as one synchronous system with no exception between them. The
crossings inside the block were closed with both edges aligned at the pins, so the top must deliver them aligned. At
the fast corner the worst hold slack from ``clk_axi`` to ``clk_core`` registers is 0.106 ns and from ``clk_core`` to
``clk_axi`` registers 0.225 ns. The rising edge of ``clk_axi`` may therefore come at most about 0.1 ns before that of
``clk_core`` and about 0.2 ns after it, and we ask the top to keep the two within 50 ps of each other.

.. Generated by scripts/handoff_tables.py crossings from build/handoff/reports/clocks_*.rpt

=======  =================  ================  =================  ================  ===========  ==========
Corner   core to AXI setup  core to AXI hold  AXI to core setup  AXI to core hold  Worst setup  Worst hold
=======  =================  ================  =================  ================  ===========  ==========
slow     1.530              0.706             2.276              0.531             0.292        0.274
typical  2.157              0.417             4.194              0.253             1.938        0.153
fast     2.536              0.225             5.263              0.106             2.516        0.068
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
clk_core  slow     registers        13896  2.782      2.500          3.224        1.620 to 3.070
clk_core  slow     SRAM clock pins  32     1.713      1.539          1.901        -
clk_axi   slow     registers        101    2.647      2.506          2.787        2.638 to 2.656
clk_core  typical  registers        13896  1.786      1.581          2.114        1.039 to 2.013
clk_core  typical  SRAM clock pins  32     1.109      0.987          1.231        -
clk_axi   typical  registers        101    1.677      1.584          1.770        1.667 to 1.685
clk_core  fast     registers        13896  1.216      1.060          1.460        0.713 to 1.390
clk_core  fast     SRAM clock pins  32     0.765      0.677          0.849        -
clk_axi   fast     registers        101    1.141      1.075          1.207        1.132 to 1.149
========  =======  ===============  =====  =========  =============  ===========  ===================

The means are midway between early and late arrival with 5% derates, and the views' tree paths are without derates.
For example, at the slow corner a register of the top that sends ``fe0_valid`` should be clocked about 2.78 ns after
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

Three ``VDD`` and three ``VSS`` straps of 53 um on TopMetal2 run along the full length, and each ends in a tap at the
west and the east edge, 10 um deep. The ring must reach all twelve taps from the short ends only. The currents below
are those of sign-off's peak workload scaled by 1.25.

.. Generated by scripts/handoff_tables.py taps from build/handoff/tcf_top.lef and reports/ir_em.txt

===  ====  =========  ==================  ==================  ==========  =================
Net  Edge  Layer      x (um)              y (um)              Width (um)  mA at 1.25 x peak
===  ====  =========  ==================  ==================  ==========  =================
VDD  east  TopMetal2  4057.52 to 4067.52  206.875 to 259.875  53.0        10.3
VDD  east  TopMetal2  4057.52 to 4067.52  538.255 to 591.255  53.0        8.9
VDD  east  TopMetal2  4057.52 to 4067.52  869.635 to 922.635  53.0        8.7
VDD  west  TopMetal2  0.00 to 10.00       206.875 to 259.875  53.0        10.6
VDD  west  TopMetal2  0.00 to 10.00       538.255 to 591.255  53.0        9.7
VDD  west  TopMetal2  0.00 to 10.00       869.635 to 922.635  53.0        8.7
VSS  east  TopMetal2  4057.52 to 4067.52  41.185 to 94.185    53.0        9.3
VSS  east  TopMetal2  4057.52 to 4067.52  372.565 to 425.565  53.0        9.3
VSS  east  TopMetal2  4057.52 to 4067.52  703.945 to 756.945  53.0        9.0
VSS  west  TopMetal2  0.00 to 10.00       41.185 to 94.185    53.0        9.4
VSS  west  TopMetal2  0.00 to 10.00       372.565 to 425.565  53.0        10.2
VSS  west  TopMetal2  0.00 to 10.00       703.945 to 756.945  53.0        9.7
===  ====  =========  ==================  ==================  ==========  =================

Each rail carries 57.0 mA in total at 1.25 times the peak workload of run r05. The worst current density on the
block's grid is 0.43 of the LEF limit, on a Via4 array under a macro strap, against the specification's 0.70.

Static drop
-----------

The specification allows 2% of the 1.2 V supply (24 mV) per rail at 1.25 times the peak power, and the drops of the
block and of the top add. Run r05 measured 2.82 mV on ``VSS`` and 2.26 mV on ``VDD`` at the workload's power, which is
3.53 mV (0.29%) at 1.25 times. That power is averaged over the whole peak run, including the map load (section Power
by mode), and the steady peak can be two to three times higher. The block therefore takes 1% (12 mV) of the drop, and
the top's ring and grid must hold their own drop up to the taps within the other 1% (12 mV) at the same load. The
block's sign-off limit (``ir_drop_pct`` = 1.6 at the workload's own power) still gives it the whole 2% and would become
0.8 with this share.

Power by mode
=============

All figures are at the typical corner with nominal parasitics. The functional figure is sign-off's own. The BIST and
shift figures come from the netlist testbenches of ``checks.mk``, run again with a dump that the timer reads over the
whole run (``flow/handoff_power.tcl``), without glitches.

.. Generated by scripts/handoff_tables.py power from build/handoff/reports

==============  ======================  ==========  ==========  ==========
Mode            Activity from           Total (mW)  Clock (mW)  SRAMs (mW)
==============  ======================  ==========  ==========  ==========
func, peak run  sign-off                54.7        17.2        0.3
mbist           BIST netlist run        91.2        17.6        52.3
shift           scan shift netlist run  28.2        8.0         2.2
==============  ======================  ==========  ==========  ==========

The functional figure of r05 is averaged over the whole 11,297-cycle peak run, most of which loads the map and fills
the point buffers, so its SRAMs draw almost nothing. The sign-off configuration now takes the steady state only, and the
next closure run will report it. We dumped the same run on the r05 netlist and read it with the commands of
``flow/handoff_power.tcl``: 128 mW over its 480 steady cycles, 43 mW of it in the SRAMs, and 38 mW over the whole run,
where sign-off reads 54.7 mW. Until the next run we ask the top
to plan for 130 mW in ``func`` and about 90 mW in ``mbist``. During BIST all twelve SRAMs are accessed in nearly every
cycle. The BIST and shift figures are estimates.

Test
====

Scan
----

Scan is full, with eight chains stitched by location after placement. Chain 0 starts in the ``clk_axi`` registers at
the west end and passes to ``clk_core`` registers through one lockup latch (``sg13g2_dllrq_1``), which is open while
``clk_axi`` is low. Every clock gate is an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``, so the gates are open
in shift and capture exercises the functional enables.

.. Generated by scripts/handoff_tables.py chains from build/chains/chains.rpt

=====  ==========  ===========  =====  ==============  =================
Chain  Input       Output       Flops  Lockup latches  Clocks
=====  ==========  ===========  =====  ==============  =================
0      scan_in[0]  scan_out[0]  1750   1               clk_axi, clk_core
1      scan_in[1]  scan_out[1]  1750   0               clk_core
2      scan_in[2]  scan_out[2]  1750   0               clk_core
3      scan_in[3]  scan_out[3]  1750   0               clk_core
4      scan_in[4]  scan_out[4]  1750   0               clk_core
5      scan_in[5]  scan_out[5]  1750   0               clk_core
6      scan_in[6]  scan_out[6]  1750   0               clk_core
7      scan_in[7]  scan_out[7]  1747   0               clk_core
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
out after exactly the chain's length.

Memory BIST
-----------

BIST runs March C- over all 12 SRAMs through their BIST ports at the functional clocks, with readout stopped. The
procedure at the ports is:

#. Write 0 to ``CONTROL.run`` and wait until ``STATUS.idle`` reads 1.
#. Raise ``mbist_start``. Only a rising edge while the block is stopped and drained starts BIST, and the pin is
   sampled by a ``clk_core`` register.
#. Wait for ``mbist_done``, about 2,570 ``clk_core`` cycles (18.3 us). ``mbist_fail`` is valid with it and is 1 when
   any SRAM failed. Both hold until the next start, and ``STATUS`` mirrors them.
#. Load the map again, because BIST leaves march data in every SRAM, and start readout.

On the delivered netlist ``tcf_top.v`` the BIST run passes: each single-port bank sees 1,280 writes and 1,280 reads on
its BIST port, each two-port buffer 1,280 writes on port A and 1,280 reads on port B, and ``mbist_fail`` stays 0
(``reports/mbist_netlist.log``).

Open items
==========

- The functional power of r05, and with it the drop, the current density and the tap currents above, rest on a power
  averaged over the whole peak run. The next closure run gives the steady peak, and every figure of section Supply must
  then be refreshed.
- The timing views describe ``func`` and ``mbist``, whose constraints are the same. With ``scan_en`` held low they have
  no arcs from ``scan_in``, ``scan_en`` or ``test_mode``. The top times scan shift with the netlist, the SPEF and
  ``sdc/tcf_top_shift.sdc``.
- The views have no ``pg_pin`` groups. The supplies are named only in the abstract and the netlist with supplies.
- The factor of 1.12 on resistance in the slow SPEF is our choice, since the kit has a single model. Flat timing with it
  reads a worst setup slack of 0.292 ns at the slow corner, where sign-off, with nominal resistance, read 0.347 ns.
- The hold slack of the block is small: 0.040 ns at the fast corner in r05, and 0.068 ns flat with the hand-off's fast
  SPEF.
- The SDC files name registers of the block as reference pins, so they serve the block's netlist and not its views.
- DRC with the kit's extra and density rules, and the stricter antenna deck, were not run on the block (r05). The
  abstract carries the antenna areas of every connected pin.

Figures and their sources
=========================

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Source
     - Run
   * - Outline, pins, taps (tables)
     - ``build/handoff/tcf_top.lef``
     - r05 layout
   * - Clock insertion, crossing slack, worst flat slack (0.292 and 0.068 ns)
     - ``build/handoff/reports/clocks_*.rpt``
     - r05 layout, hand-off
   * - Tap currents, 57.0 mA per rail, 0.43 of the LEF limit
     - ``build/handoff/reports/ir_em.txt``
     - r05
   * - Drop of 2.82 and 2.26 mV, 0.29% at 1.25 times
     - ``build/handoff/reports/ir_em.txt``
     - r05
   * - Power 54.7 mW, clock 17.2 mW, SRAMs 0.3 mW
     - ``build/handoff/reports/signoff.txt``
     - r05
   * - BIST and shift power
     - ``build/handoff/reports/power_*.rpt``
     - r05 layout, hand-off
   * - 128 mW over the steady peak, 43 mW of it in the SRAMs, 38 mW over the whole run
     - A dump of the peak run of commit 4d986b3 on ``tcf_top.v``, read as ``flow/handoff_power.tcl`` reads its dumps
     - r05 layout, once
   * - Setup 0.347 ns, hold 0.040 ns
     - ``runs/signoff.csv``
     - r05
   * - Scan chains
     - ``build/chains/chains.rpt``
     - r05 layout
   * - BIST outcome
     - ``build/handoff/reports/mbist_netlist.log``
     - r05 layout, hand-off
   * - Differences between the views and flat timing
     - ``make check-handoff``
     - r05 layout, hand-off
