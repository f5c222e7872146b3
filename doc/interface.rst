======================
Namangan-TCF interface
======================

Namangan-TCF takes four sample streams from the front end at its south edge and delivers corrected clusters and
tracklets on two 64-bit valid/ready streams to the serializer at its north edge. An AXI4-Lite slave on the west edge
loads the distortion map, sets thresholds and windows, starts and stops readout and reads the counters. The stream
ports are on ``clk_core`` (7.142 ns), the AXI4-Lite ports on ``clk_axi`` (14.284 ns), which is synchronous to
``clk_core`` and rises with every second ``clk_core`` edge. How the units behave is described in the Namangan-TCF
specification.

Ports
=====

Budgets are the share of the port's clock period taken outside the block, counted from the mean clock arrival at the
registers. In ``shift`` mode both clocks run at 40 ns. Each ``fe<k>`` group exists for k = 0 to 3.

==========================  ===  =====  ==========  ============  =========================================================
Port                        Dir  Width  Clock       Budget        Meaning
==========================  ===  =====  ==========  ============  =========================================================
``fe<k>_sample``            in   10     clk_core    input 40%     ADC sample of the current pad of row k
``fe<k>_valid``             in   1      clk_core    input 40%     Sample valid
``fe<k>_bin_start``         in   1      clk_core    input 40%     With valid, marks pad 0 of a new time bin
``cluster_data``            out  64     clk_core    output 45%    Corrected cluster word
``cluster_valid``           out  1      clk_core    output 45%    Cluster word valid
``cluster_ready``           in   1      clk_core    input 45%     Serializer takes a cluster word
``tracklet_data``           out  64     clk_core    output 45%    Tracklet word
``tracklet_valid``          out  1      clk_core    output 45%    Tracklet word valid
``tracklet_ready``          in   1      clk_core    input 45%     Serializer takes a tracklet word
``axi_awaddr``              in   16     clk_axi     input 55%     Write address (byte address)
``axi_awvalid``             in   1      clk_axi     input 55%     Write address valid
``axi_awready``             out  1      clk_axi     output 55%    Write address ready
``axi_wdata``               in   32     clk_axi     input 55%     Write data
``axi_wstrb``               in   4      clk_axi     input 55%     Write byte strobes
``axi_wvalid``              in   1      clk_axi     input 55%     Write data valid
``axi_wready``              out  1      clk_axi     output 55%    Write data ready
``axi_bresp``               out  2      clk_axi     output 55%    Write response (OKAY or SLVERR)
``axi_bvalid``              out  1      clk_axi     output 55%    Write response valid
``axi_bready``              in   1      clk_axi     input 55%     Write response ready
``axi_araddr``              in   16     clk_axi     input 55%     Read address (byte address)
``axi_arvalid``             in   1      clk_axi     input 55%     Read address valid
``axi_arready``             out  1      clk_axi     output 55%    Read address ready
``axi_rdata``               out  32     clk_axi     output 55%    Read data
``axi_rresp``               out  2      clk_axi     output 55%    Read response (OKAY or SLVERR)
``axi_rvalid``              out  1      clk_axi     output 55%    Read data valid
``axi_rready``              in   1      clk_axi     input 55%     Read data ready
``clk_core``                in   1                                Core clock, 140 MHz
``clk_axi``                 in   1                                AXI clock, 70 MHz, from the same source as ``clk_core``
``rst_core_n``              in   1      clk_core    input 50%     Core reset, active low, synchronized inside
``rst_axi_n``               in   1      clk_axi     input 50%     AXI reset, active low, synchronized inside
``scan_en``                 in   1      clk_core    input 50%     Scan shift enable, also opens the clock gates
``test_mode``               in   1      clk_core    input 50%     Test mode, bypasses the reset synchronizers
``scan_in``                 in   8      clk_core    input 50%     Scan chain inputs
``scan_out``                out  8      clk_core    output 50%    Scan chain outputs, low until the chains are stitched
``mbist_start``             in   1      clk_core    input 50%     Rising edge requests memory BIST
``mbist_done``              out  1      clk_core    output 50%    BIST finished, held until the next start
``mbist_fail``              out  1      clk_core    output 50%    BIST found a fault, valid with ``mbist_done``
``VDD``, ``VSS``            sup                                   Three TopMetal2 taps each at the west and east edges
==========================  ===  =====  ==========  ============  =========================================================

The resets, ``scan_en`` and ``test_mode`` change far more slowly than the clocks and are synchronized or sampled by a
register at the west pins, and half a period is ample for them. ``scan_en`` and ``test_mode`` are held for a whole mode
(1 in ``shift``, 0 in ``func`` and ``mbist``). The top must drive ``mbist_start`` from a ``clk_core`` register within
its 50% budget. Two ``clk_core`` registers sample the pin in parallel without a synchronizer, so an edge that meets the
sampling edge can be missed, and BIST then never starts and leaves no trace.

Sample streams
==============

Each lane samples its three inputs at every rising edge of ``clk_core``. A sample counts only with ``fe<k>_valid``
high, and ``fe<k>_bin_start`` is looked at only then. A lane takes at most one sample per cycle, and cycles without a
sample may fall anywhere. A bin must hold exactly ``PADS_PER_LANE`` samples (20 by default), the first one with
``bin_start`` high, in pad order. At 5 MS/s a bin starts every 28 cycles, so at P = 20 its 20 samples are followed by
8 cycles without a sample. A bin of another length is counted in ``BIN_ERROR_k`` and clears the lane's history.
After run falls, a lane stops at its next ``bin_start`` sample, or after 256 cycles without a sample, so a stop also
ends when the front end falls silent, in mid-bin too. A stop in a silence after a whole bin counts nothing in
``BIN_ERROR_k``. A stop in a silence in mid-bin counts the bin that it cut, once: the rest of that bin, if the front
end sends it, and the front end's next ``bin_start`` sample are not counted.

The lanes' bin starts must stay within the front-end skew bound (the specification, section Run start and stop) for a
run to start with one common time-bin origin. For ``tcf_top`` from release 1.3 the bound is 12 cycles when every lane
sends the first 10 samples of each bin right after its ``bin_start`` sample, with no cycle between them, and 7 cycles
when idle cycles may come before pad 10. With bins back to back (20 cycles) it is 7 cycles. Past the bound some lanes
may start one bin after the others, and those lanes always have the earlier bin starts. Samples that arrive while a lane is stopped or in reset are ignored,
apart from the bin-length check, which runs whenever the block is out of reset.

Output streams
==============

Both streams follow the usual valid/ready rule. A word moves at a rising edge of ``clk_core`` at which valid and ready
are both high. Once valid is high, it stays high and the data stays stable until that edge. Valid does not depend on
ready within a cycle, since both outputs come from registers. With ready held high each stream can move one word per
cycle.

Clusters of one lane leave in the order the lane found them (by time bin, then pad). Clusters of different lanes
interleave in the order of arbitration, which is not specified. Tracklets leave in the order of their seeds.

``cluster_ready`` low holds the cluster queue. The lanes go on finding clusters, and windows that find their lane
queue full are dropped and counted in ``OVERFLOW_k``. ``tracklet_ready`` low fills the four-entry tracklet queue (the
word on ``tracklet_data`` is one of the four). From release 1.2 the search then holds the next tracklet until the queue
takes it, and the point buffers go on filling behind it, so a stall loses nothing up to the limits that the
specification derives (section Tracklet queue and stalls): at the peak with the reset link settings, 768 cycles at
P = 20 and 664 at P = 28, as the stall runs measured. A longer stall loses seeds in row 0, counted in ``SEEDS_DROPPED``, or points
of rows 1 to 3 that a waiting search still needed, which are not counted. A stall of more than about 4,100 cycles
drops the groups that wait in the search 160 bins behind the front end, and counts their seeds with a match in
``SEEDS_DROPPED``; where no row fills, the seeds after the stall are searched in full. Where the rows fill, as at the
peak, seeds of the groups that leave the search without a match are lost without a count, and the seeds after the
stall are not all searched. The lanes, the cluster pipeline and the cluster stream never wait for ``tracklet_ready``. ``cluster_ready`` low does not hold the tracklet stream, but points lost at
the lane queues are missing from the search, so tracklets are fewer. The points that the lane queues held through the
stall are still searched, unless they reach the search 224 bins late (a stall of about 6,200 cycles at 28 cycles a
bin), and the seeds after the stall find their tracklets as without it.

Release 1.1 dropped a tracklet that found the queue full and counted it in ``TRACKLET_OVERFLOW``.

Cluster word
------------

=======  =====  ==========  ====================================================================================
Bits     Width  Field       Meaning
=======  =====  ==========  ====================================================================================
63       1      sat         1 when ``row_c`` or ``pad_c`` was clamped
62       1                  0
61:60    2      lane        Pad row (lane) of the cluster
59:46    14     Q           Charge, sum of the nine window samples
45:38    8      row_c       Corrected radial position, unit 1/32 row node, clamped to 0 to 255
37:24    14     pad_c       Corrected pad position, unit 1/256 pad, clamped to 0 to 16383
23:0     24     time_c      Corrected time, unit 1/256 bin, modulo 2^24 (bin counted from the run's start)
=======  =====  ==========  ====================================================================================

For example, a cluster of lane 1 with Q = 150 at row 75 (2.34 row nodes), pad 10.33 (``pad_c`` = 0x0A55) and time
bin 40.5 (``time_c`` = 0x002880) reads 0x1025_92CA_5500_2880.

Tracklet word
-------------

=======  =====  ===============================================================================================
Bits     Width  Field
=======  =====  ===============================================================================================
63:54    10     Pad of the row 0 point, unit 1/16 pad
53:40    14     Time of the row 0 point, unit 1/16 bin, modulo 2^14
39:30    10     Pad of the row 1 point
29:20    10     Pad of the row 2 point
19:10    10     Pad of the row 3 point
9:0      10     Time of the row 3 point less that of row 0, modulo 2^10 (reads as signed, since 3 Wt < 512)
=======  =====  ===============================================================================================

Register map
============

Registers are 32 bits wide at 16-bit byte addresses. The decode uses address bits [15:2], and bits [1:0] are ignored.
Unused bits read 0 and ignore writes. Writes to RW registers honour ``axi_wstrb`` per byte. The configuration registers
live on ``clk_core`` and take effect in the core cycle in which the write is taken. A RADIAL write applies to the
clusters whose correction starts after that cycle, and clusters already in the correction pipeline keep the old value.

========  =====================  ======  ==========================================================  ===========
Offset    Name                   Access  Fields                                                      Reset
========  =====================  ======  ==========================================================  ===========
0x000     CONTROL                RW      [0] run                                                     0x00000000
0x004     STATUS                 RO      [0] idle, [1] lanes_stopped, 1 when all four lanes are      0x00000003
                                         STOPPED (0 while they wait for a run start),
                                         [2] mbist_busy, [3] mbist_done, [4] mbist_fail
0x008     THRESHOLD_01           RW      [9:0] lane 0, [25:16] lane 1                                0x00140014
0x00C     THRESHOLD_23           RW      [9:0] lane 2, [25:16] lane 3                                0x00140014
0x010     RADIAL                 RW      [7:0] lane 0, [15:8] lane 1, [23:16] lane 2,                0xE0954B00
                                         [31:24] lane 3, unit 1/32 row node
0x014     LINK                   RW      [6:0] Wp (1/16 pad), [14:8] Wt (1/16 bin),                  0x00082020
                                         [20:16] G (bins)
0x018     TIME_BIN               RO      [15:0] lane 0's time-bin count                              0x00000000
0x01C     COUNTER_CLEAR          WO      [0] write 1 to clear all counters, reads 0                  0x00000000
0x020     OVERFLOW_0 to _3       RO      [15:0] lane queue overflows, at 0x020 + 4k                  0x00000000
0x030     BIN_ERROR_0 to _3      RO      [15:0] bin-length errors, at 0x030 + 4k                     0x00000000
0x040     SEEDS_DROPPED          RO      [15:0] unsearched row 0 points overwritten                  0x00000000
0x044     TRACKLET_OVERFLOW      RO      [15:0] cycles with a tracklet held at a full queue          0x00000000
0x4000    MAP_LOW(n)             RW      [15:0] Dr, [31:16] Dp of node n, at 0x4000 + 8n             not reset
0x4004    MAP_HIGH(n)            RW      [15:0] Dt of node n, [31:16] read 0, at 0x4004 + 8n         not reset
========  =====================  ======  ==========================================================  ===========

A threshold is the value that a cluster centre must exceed. The reset thresholds are 20. The reset radial positions are
7k/3 row nodes for lane k (0, 2.34, 4.66 and 7.0), and values above 0xE0 act as 7.0. The reset link windows are two pads
and two bins with a span of 8 bins, and LINK is written only while STATUS.idle is 1: a search still running in the
flush after run falls, which a stalled tracklet stream can lengthen, reads it too. STATUS reads 0x3 after reset,
because a reset block is drained and stopped. TIME_BIN
returns to 0 on a core reset. The remaining addresses (0x048 to 0x3FFF and 0x8000 to 0xFFFF) are unmapped.

Map window
----------

The map occupies 0x4000 to 0x7FFF, two words per node. The node index is n = {r[2:0], p[3:0], d[3:0]} = 256 r + 16 p
+ d, with r the radial node (0 to 7), p the pad node (0 to 15) and d the drift node (0 to 15). Address bits [13:3] hold
n and bit [2] selects the high word. All three displacements are signed 16-bit, Dr in 1/256 row node, Dp in 1/256 pad
and Dt in 1/256 bin.

For example, node (2, 5, 9) has n = 0x259, its MAP_LOW word at 0x52C8 and its MAP_HIGH word at 0x52CC. It is stored in
bank 3 at address 0x54.

Every map access answers SLVERR and changes nothing unless CONTROL.run = 0 and STATUS.idle = 1. A map write needs
``axi_wstrb`` = 0xF. A MAP_LOW write stores its node number and data in a staging register, replacing anything staged. A
MAP_HIGH write of node n writes Dr, Dp and Dt to the map when node n is staged, and clears the staging. When another
node or nothing is staged it answers SLVERR, writes nothing and leaves the staging as it was. Every other refused map
write also leaves the staging as it was (a MAP_LOW or MAP_HIGH without all four strobes, or any map write while the
window is closed), and a core reset clears it but an AXI reset keeps it. Map reads return the stored node, not the
staging register. The map keeps its contents through a core reset and an AXI reset. After BIST it holds march data
and must be loaded again.

AXI4-Lite responses
===================

The slave serves one transfer at a time. Write address and write data may come in either order or together. A
response stays valid until the master takes it. An access takes a few AXI cycles, and the master must not rely on a
fixed latency. Only OKAY (0b00) and SLVERR (0b10) are returned. Read data is 0 with every SLVERR.

==========================================================  ============================  ===============================
Access                                                      Write                         Read
==========================================================  ============================  ===============================
RW register                                                 OKAY, bytes by WSTRB          OKAY, value
CONTROL with WSTRB[0] = 0                                   OKAY, no change
CONTROL while BIST runs                                     SLVERR, no change             OKAY, value
RO register                                                 SLVERR, no change             OKAY, value
COUNTER_CLEAR                                               OKAY, clears if bit 0 is 1    OKAY, 0
                                                            with WSTRB[0]
Unmapped address                                            SLVERR                        SLVERR
Map window with run = 1 or idle = 0                         SLVERR, no change             SLVERR
Map window, WSTRB other than 0xF                            SLVERR, no change, staging
                                                            kept
MAP_LOW, window open                                        OKAY, staged                  OKAY, Dr and Dp
MAP_HIGH of the staged node, window open                    OKAY, node written            OKAY, Dt
MAP_HIGH of another node or with nothing staged             SLVERR, nothing written,
                                                            staging kept
Transfer accepted before a core reset and not yet answered  SLVERR. A caught MAP_HIGH      SLVERR
                                                            may still have written its
                                                            node.
Write whose address or data was taken before a core reset   SLVERR when the other half
                                                            comes after the reset,
                                                            nothing written
==========================================================  ============================  ===============================

Counters
========

All counters are 16 bits wide, saturate at 0xFFFF and are read through their registers. A write of 1 to
COUNTER_CLEAR bit 0 and a core reset clear all of them. BIST, an AXI reset and a run start keep them.

======================  ===================================================================================
Counter                 Counts
======================  ===================================================================================
``OVERFLOW_k``          Windows of lane k dropped at a full lane queue
``BIN_ERROR_k``         Bins of lane k whose length was not P, once per bin, also while the lane is stopped
``SEEDS_DROPPED``       Row 0 points overwritten in their buffer before the seed loader read them, seeds
                        discarded 96 bins behind the front end before their search, seeds with a match whose
                        group waits in the search until 160 bins behind it, and row 0 points that reach the
                        search 224 or more bins behind it
``TRACKLET_OVERFLOW``   Cycles in which the search holds a tracklet because the tracklet queue is full (release
                        1.2; release 1.1 counted tracklets dropped there). It measures how long the serializer held
                        the stream while tracklets waited, and counts no loss
======================  ===================================================================================

A ``tracklet_ready`` stall of N cycles that begins right after the handshake of the first tracklet of a group with six
or more tracklets, with ``tracklet_ready`` high before it, adds N - 2 to ``TRACKLET_OVERFLOW``: the queue holds one word
when the stall begins, the next three pushes fill it, the search holds from the stall's third cycle, and the cycle in
which ``tracklet_ready`` rises still counts, because a pop makes room only from the next cycle.

Memory BIST
===========

``mbist_start`` is registered, and its rising edge starts BIST only while CONTROL.run = 0 and the block is drained
(STATUS.idle = 1). Any other rising edge is ignored. The edge detector resets high, so a pin held high through a core
reset does not start BIST until it has fallen and risen again. ``mbist_done`` and ``mbist_fail`` are 0 after a core
reset. At the start both fall and STATUS.mbist_busy rises. BIST takes 2,567 ``clk_core`` cycles (18.3 us) from that
edge, and 2,568 from the first edge that samples ``mbist_start`` high. At the
end ``mbist_done`` rises, ``mbist_fail`` is 1 when any of the 12 SRAMs failed, and both hold until the next start.
STATUS mirrors them. When BIST ends the lanes, queues and tracklet buffers are empty, the configuration, counters and
TIME_BIN are kept, and the map must be loaded again.

Reset behaviour at the ports
============================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Core reset alone
     - AXI reset alone
   * - ``fe<k>_*``
     - Ignored
     - Taken as usual
   * - ``cluster_valid``, ``tracklet_valid``
     - Low, also while ready is low: a word on the port is withdrawn without a handshake
     - Words keep coming
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - Low from the first ``clk_axi`` edge that sees the synchronized reset until every region of the core is out
       of reset
     - Low
   * - ``axi_bvalid``, ``axi_rvalid``
     - A transfer caught in the reset completes with SLVERR
     - Low, and a transfer in progress gets no response
   * - ``mbist_done``, ``mbist_fail``
     - Low
     - Kept

A core reset seen at one ``clk_core`` edge is enough. The AXI readies drop within two AXI cycles of ``rst_core_n``
falling, before the core's own registers reset, and the core stays in reset for at least two AXI cycles. After a core
reset the registers hold their reset values, the counters are 0, readout is stopped, and the map is kept. An access
that the master issues in the first AXI cycle after ``rst_core_n`` rises is held off by the readies until the core is
out of reset, and then served normally.

An AXI reset alone leaves the core running. A request that the core had already taken completes inside the block (a
register or map write takes effect) but is not answered, so software should read back what it wrote before the reset.
An access issued in the first AXI cycle after ``rst_axi_n`` rises is served normally.

Requests that meet
==================

==============================================  ===================================================================
Requests                                        Outcome
==============================================  ===================================================================
A write and a read in the same cycle            When AW or W has arrived, the write is served first, and a read of
                                                the same register returns the new value. A read that the slave
                                                takes before AW or W has arrived is served first and returns the
                                                old value.
Map write and a pipeline read of one bank       Cannot meet. Map accesses are served only while idle, when the
                                                lanes are stopped and the pipeline is empty, and a run cannot start
                                                while a map access is in progress.
COUNTER_CLEAR and an increment in one cycle     The clear wins and the increment is lost.
``mbist_start`` during traffic                  Ignored. Readout and outputs are not affected.
``mbist_start`` and a write of run = 1          Decided by the cycle in which the sequencer takes the edge (the
                                                cycle after the first ``clk_core`` edge that samples the pin high)
                                                against the cycle in which the CONTROL write executes. Earlier: BIST
                                                runs and the write gets SLVERR with run unchanged. Later: the edge
                                                is ignored and the run starts. In the same cycle both are taken. The write gets OKAY and run reads 1,
                                                the lanes stay stopped while BIST runs, and once it has ended they
                                                start the run over the map that BIST left (all zero), so the map
                                                must be loaded again before such a run means anything. Software
                                                should not issue the two together.
``mbist_start`` during BIST or a map access     Ignored, because the block is not drained.
CONTROL write during BIST                       SLVERR, run unchanged. Other registers are written as usual.
Map access during BIST                          SLVERR, because idle is low.
MAP_LOW twice before MAP_HIGH                   The second replaces the first. MAP_HIGH of the second node writes
                                                it, and MAP_HIGH of the first node answers SLVERR.
A tracklet into a full tracklet queue           Held in the search until the queue has room, and the cycle counted
                                                in ``TRACKLET_OVERFLOW``, also when the queue is popped in the same
                                                cycle: the push then follows in the next cycle.
A point into a full row buffer                  The row's oldest entry is dropped to make room. It counts in
                                                ``SEEDS_DROPPED`` when it is an unsearched row 0 point.
A window into a full lane queue                 Dropped and counted in ``OVERFLOW_k``, unless the arbiter pops the
                                                queue in the same cycle, in which case it is taken.
run = 1 written before the block is drained     The run starts once the block is drained.
run = 0 written while lanes wait for a start    The lanes return to stopped without a run.
==============================================  ===================================================================

Derivative tcf28
================

``tcf28_top`` has exactly the ports, register map, reset values, word layouts and timing budgets of ``tcf_top``, and
is built with ``PADS_PER_LANE`` = 28 where ``tcf_top`` has 20. No register reads back P or a figure derived from it.
What a user sees differently follows from P alone, apart from the run start of release 2.0 (the specification,
section Derivative tcf28):

=============================================================  ========================  ========================
Item                                                           ``tcf_top`` (P = 20)      ``tcf28_top`` (P = 28)
=============================================================  ========================  ========================
Samples in a bin (another length counts in ``BIN_ERROR_k``)    20, then 8 cycles         exactly 28, with no gap
                                                               without a sample          between bins
Front-end skew bound between the lanes' bin starts             12 cycles, 7 with idle    at most 11 cycles
                                                               cycles before pad 10
                                                               (release 1.3)
Run start within the skew bound                                same first bin, for       same first bin, for
                                                               run = 1 in any cycle of   run = 1 in any cycle
                                                               a bin (release 1.3)       of a bin
Lanes whose bin starts share no middle of a bin                as ``tcf28_top``          armed 130 cycles after
                                                               (release 1.3)             WAIT, each at its own
                                                                                         next bin start
Run start while the front end pauses between bins              as ``tcf28_top``          second bin after the
                                                               (release 1.3)             pause, or the first if
                                                                                         the middle before the
                                                                                         pause armed the lanes
Lane queue depth (windows before ``OVERFLOW_k`` counts)        7                         9
Loss-free ``tracklet_ready`` stall at the peak                 768 cycles                664 cycles
Largest LINK.G at which the peak drops no seed                 31                        28
Map pad nodes that clusters read                               0 to 10                   0 to 14
=============================================================  ========================  ========================

At 5 MS/s a lane of ``tcf28_top`` therefore takes a sample with ``fe<k>_valid`` high in every cycle, and
``fe<k>_bin_start`` is high every 28th sample. A cycle with ``fe<k>_valid`` low inside a bin is then a lost
sample, and the bin counts in ``BIN_ERROR_k``. The windows of that lane around the bin are corrupted or lost, and a
lost or extra ``bin_start`` flag leaves the lane's time bin one off the other lanes' until the next run start.
Software must stop and restart the run after any bin error during a run.

From release 2.0 ``tcf28_top`` arms its lanes only in the first cycle of a common middle of their bins, or after they
have waited 128 consecutive cycles without a common middle (the specification, section Run start and stop). Within the
skew bound of 11 cycles every run start then gives all four lanes the same first bin, whichever cycle of a bin the
write of run = 1 reaches them in. This also holds through pauses of the front end, except a pause that holds the
lanes after some of them have taken a bin start and before the others have, long enough for 128 cycles to pass from
the earliest lane's bin start to the latest lane's (open).
Lanes that wait through a pause between bins, and see no common middle begin before it, start at the second bin
after the pause. With bin
starts 12 to 14 cycles apart every lane more than 11 cycles ahead of the latest starts one bin after the others, and with lanes that share no middle,
or a lane that gets no bin starts, each lane starts at its own next bin start after the time-out, so that first bins
differ by at most one and no run start hangs. ``tcf_top`` arms its lanes in the same way from release 1.3, with the
bounds of section Sample streams.

Release 1.2 of ``tcf_top`` arms its lanes in any cycle of a common middle and has no time-out. A run whose lanes reach
WAIT in the last three cycles of a common middle can then start the earliest lanes one bin late at any skew, so only
bin starts with no skew are safe in every run, and lanes that share no middle are never armed. Its nominal bound was
15 cycles, and a run start during a pause between bins started at the first bin after the pause.

The stall limit holds at the sustained peak
with the reset link settings, and a stall of 665 cycles loses one tracklet there. LINK.G still accepts up to 31, but
above 28 row 0 of the point buffers can overflow at the peak and the seeds it drops count in ``SEEDS_DROPPED``.
