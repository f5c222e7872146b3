==========================
Namangan-TCF specification
==========================

Namangan-TCF is the digital back end of the TPC readout ASIC. It takes one sample stream from each of the four pad
rows, finds clusters as local maxima in a 3x3 pad-by-time window, computes each cluster's charge-weighted centroid,
corrects the centroid for space charge with a 3D distortion map, and chains the corrected points of the four rows into
tracklets. Corrected clusters and tracklets leave on two 64-bit valid/ready streams to the serializer. The block is
flat on IHP SG13G2, runs on ``clk_core`` at 140 MHz (7.142 ns) and contains 12 SRAMs. Ports, registers and word
layouts are given in the Namangan-TCF interface.

Data flow
=========

Each lane reads one pad row of ``PADS_PER_LANE`` (P) pads at 5 MS/s per pad, pad after pad within a time bin. P was
planned at 28 (112 pads) and accepted from 20 to 28 after trial synthesis. It is set to 20 (section Outline), and every
rule below holds for any P from 20 to 28. A bin starts every 200 ns (28 cycles), so at P = 20 a bin holds 20 samples
followed by 8 cycles without a sample. The block is nevertheless sized for one sample per cycle on every lane with
bins back to back, which is how the peak case drives it.

A cluster takes this path:

#. Lane k registers its sample at the pins, keeps the last two bins of its row and tests one 3x3 window per sample.
#. A window that passes is pushed through three pipeline registers to the lane's queue at the spine.
#. The arbiter grants one queue per cycle, round robin, while it holds an output credit.
#. The centroid unit sums the charge and divides the pad and time moments.
#. The correction pipeline reads the eight corners of the map cell, interpolates the displacement and adds it.
#. The corrected cluster goes into the cluster queue and out on ``cluster_data``. The same point is written into the
   tracklet builder's buffer of its row.

================================================  ==================================================================
Unit                                              Function (place)
================================================  ==================================================================
``tcf_lane`` (x4)                                 Input register, pad counter, history of 2P+3 samples with a valid
                                                  count, window test, time-bin count (under its pins)
``tcf_push_pipeline`` (x4)                        Three registers from the lane to its queue, push only (lane band)
``tcf_lane_queue`` (x4)                           Window queue with saturating overflow counter (spine, lane band)
``tcf_arbiter``                                   Round-robin grant on true queue occupancy, credit counter (spine)
``tcf_centroid``, ``tcf_divider``                 Charge sum, moments, two pipelined dividers (spine, centre channel)
``tcf_map_address``                               Map coordinates, clamping, bank addresses, swap selects (spine)
``tcf_map_memory``, ``tcf_map_bank`` (x8)         256x48 single-port banks with address and capture registers, load
                                                  and BIST muxes (bank rows)
``tcf_interpolator``, ``tcf_lerp``                Trilinear tree (drift, pad, row) on three components (centre
                                                  channel)
``tcf_corrector``                                 Adds the displacement, saturates, builds the cluster word (spine)
``tcf_stream_fifo``                               Cluster queue and output registers (spine, tracklet band)
``tcf_tracklet_builder``                          Four 256x32 two-port point buffers, grouped search in three stages, tracklet queue
                                                  (tracklet band and top row)
``tcf_axi_slave``, ``tcf_config``                 AXI4-Lite slave on ``clk_axi``, registers, idle (west end)
``tcf_run_control``                               Common run start of the four lanes (spine)
``tcf_mbist``                                     March sequencer for the 12 SRAMs (centre channel, mid-length)
================================================  ==================================================================

Lanes
=====

Samples and bins
----------------

Each lane takes ``fe<k>_sample``, ``fe<k>_valid`` and ``fe<k>_bin_start`` into an input register by its pins, and
everything below refers to that registered sample. A bin is the run of valid samples from one ``bin_start`` sample up
to the next. The pad index is 0 for the ``bin_start`` sample and counts up by one with each further valid sample, and a
correct bin holds pads 0 to P-1. A lane accepts at most one sample per cycle, and gaps (valid low) are allowed anywhere.

History and window
------------------

The history is a shift register of the last 2P+3 accepted samples, with age 0 the newest, and a valid count V
(0 to 2P+3, saturating). An accepted sample shifts in and increments V.

When the sample of bin t and pad p is accepted, the lane evaluates the window whose centre is the sample of age P+1.
That is pad p-1 of bin t-1, or pad P-1 of bin t-2 when p = 0. The nine taps are numbered i = 3(dt+1) + (dp+1), with dt
the time step (-1 is the earlier bin) and dp the pad step (-1 is the lower pad). A tap's age is (P+1) - dt P - dp.

========  ========  =======  =======  =======  ==========  =======  =======  =======  =======
Tap       0         1        2        3        4 (centre)  5        6        7        8
(dt, dp)  (-1, -1)  (-1, 0)  (-1, 1)  (0, -1)  (0, 0)      (0, 1)   (1, -1)  (1, 0)   (1, 1)
Age       2P+2      2P+1     2P       P+2      P+1         P        2        1        0
========  ========  =======  =======  =======  ==========  =======  =======  =======  =======

A tap reads zero when its age is V or more (the sample is not valid), when dp = -1 and the centre is pad 0, and when
dp = +1 and the centre is pad P-1. A window is evaluated only while its centre is valid (P+1 < V).

Local maximum and the tie rule
------------------------------

A window passes when the centre is above the lane's threshold (unsigned 10-bit compare), strictly greater than its four
earlier neighbours (taps 0 to 3) and greater than or equal to its four later neighbours (taps 5 to 8). Zero taps take
part like any other value. A centre that passes is at least 1, and the charge sum is never zero.

The rule guarantees no two adjacent maxima. It does not give one cluster per flat top. With a saturated L-shaped
plateau at (t, 3), (t+1, 1) and (t+1, 2), both (t, 3) and (t+1, 1) pass because each one's equal neighbour lies later in
order, and their windows overlap. A V shape at (10, 5), (10, 7), (11, 6) does the same. The reference model applies the
same comparison, and such pairs are expected output.

A passing window is pushed with its nine samples, the centre pad (5 bits), the centre's time bin (16 bits) and the late
flag. A lane pushes at most one window per accepted sample.

Time-bin count
--------------

Each lane keeps a 16-bit count B of its bins since its run started. B is 0 for the bin that starts the run and counts
up at each later ``bin_start`` that the lane accepts, modulo 2^16. A window's time bin is B of its centre's bin, that
is B - 1 for p >= 1 and B - 2 for p = 0. The four copies agree because all lanes start their run at the same physical
bin (section Run start and stop). Lane 0's B is readable as ``TIME_BIN``, and its low eight bits are the front-end
progress F used by the tracklet builder.

The late flag is set at the bin start that brings B to 512 and stays set until the next run starts. Each window carries
the flag's value when it is evaluated. The map's last drift node is bin 480 (15 nodes of 32 bins, 96 us at 5 MS/s). From
bin 480 to 511 the drift coordinate is clamped at the last node anyway. From bin 512 on the late flag keeps it there,
because ``time_pos`` wraps with B and would otherwise fall back to the first node.

Queues, arbiter and credits
===========================

Each lane's push pipeline has ``PUSH_STAGES`` = 3 registers and no back pressure. Its last stage writes into the
lane's queue at the spine. A window that finds its queue full is dropped and counted in the lane's overflow counter. A
push and a pop in the same cycle on a full queue are both taken and do not count as overflow.

In each cycle in which the credit counter is above zero and some queue holds a window, the arbiter grants one queue and
pops it in the same cycle. The search starts at the lane after the last one granted (lane 0 after reset). It decides on
the queues' true occupancy, not on a delayed flag, and a queue that has just given its last window is not granted
again. The granted window and its lane number are registered at the arbiter output and enter the centroid.

Lane queue depth
----------------

At the peak pattern each lane has a maximum on every second pad in alternate bins. In an active bin the four lanes
push 2P windows in P cycles (56 at P = 28) and none in the next bin. The arbiter then has one window per cycle on
average and no slack. The first grant of a bin comes two cycles after the bin's first push reaches the spine, which
leaves P - 2 grants in the active bin and P + 2 windows over. Round robin shares that backlog evenly, and no lane holds
more than ceil((P+2)/4). We add one entry of margin.

=========================================  ====================  ======  ======
Queue                                      Depth                 P = 28  P = 20
=========================================  ====================  ======  ======
Lane queue (``LANE_QUEUE_DEPTH``)          ceil((P+2)/4) + 1     9       7
Cluster queue (``CLUSTER_QUEUE_DEPTH``)    N + L + 1             26      26
Tracklet queue                             fixed                 4       4
=========================================  ====================  ======  ======

The leftover windows drain in the quiet bin, and the last two bridge the gap to the next bin's first push, which keeps
the grants going without a pause. This needs the queues beside the arbiter. With a registered link of 1.5 mm between a
queue and the arbiter, a grant would see a push two or three cycles late and the backlog would exceed the depth.

Cluster queue depth and the credit loop
---------------------------------------

The pipeline after the arbiter never stalls, and the arbiter must know that a window it grants will find room in the
cluster queue. It keeps a credit counter that starts at ``CLUSTER_QUEUE_DEPTH``, takes one credit per grant and gets
one back per pop of the cluster queue, delayed by ``CREDIT_RETURN_STAGES`` = 2 registers.

Let N be the number of cycles from a grant to the write into the cluster queue, and L = 2 the cycles a pop needs to
return its credit. A credit spent in cycle g is written into the queue at g + N, popped one cycle later at the
earliest, and counted again at g + N + L + 1. With depth D the arbiter can grant at most D times in any N + L + 1
cycles, and D = N + L + 1 is the smallest depth at which ``cluster_ready`` held high sustains one cluster per cycle.
With D = N the rate would be N / (N + 3), and the lane queues would overflow within the second burst.

N is the sum of the stage latencies in ``tcf_pkg``:

==============================================  ======
Stage                                           Cycles
==============================================  ======
Arbiter output register                         1
Centroid (``CENTROID_LATENCY``)                 10
Correction (``CORRECTION_LATENCY``)             11
Cluster queue write                             1
N (``GRANT_TO_QUEUE``)                          23
==============================================  ======

With L = 2 the depth is 26. The credit-loop model (``model/credit_loop.py``) reads N and L from the package and runs
the peak pattern at P = 20. At depth 26 it delivers 1.000 clusters per cycle with no overflow. At depth 25 it delivers
0.963 per cycle and 11 windows overflow.

When ``cluster_ready`` is low the credits run out, grants stop, and the lane queues fill and count their overflow. An
RTL assertion checks that a push never finds the cluster queue full.

Throughput
----------

The block must deliver one corrected cluster per cycle, sustained, with all four lanes at one sample per cycle. We
measure it on the peak run with ``cluster_ready`` high for at least 20 bins. The peak run sends its bins back to back
(20 cycles each at P = 20), so the four lanes offer exactly one window per cycle. The other runs send a bin every 28
cycles, 20 samples and 8 idle, at which the same pattern offers only 40 windows in 56 cycles. The steady window runs
from the first to the last cluster handshake of the run, both included. The figure is the number of handshakes in the
window divided by its length in cycles. The specification's limit is 1.0, which means a handshake in each cycle of the
window. All four overflow counters must read zero at the end of the run. The same run at P = 28 (``peak_p28``), in a
build of its own, must meet both.

Centroid
========

From the nine window samples s0 to s8 (by tap number):

==============  =========================================  ==========================================
Quantity        Definition                                 Range and unit
==============  =========================================  ==========================================
Charge Q        s0 + s1 + ... + s8                         14 bits unsigned, at most 9,207
Pad moment Mp   (s2 + s5 + s8) - (s0 + s3 + s6)            signed
Time moment Mt  (s6 + s7 + s8) - (s0 + s1 + s2)            signed
Offset          off = sign(M) floor(abs(M) x 256 / Q)      abs(off) <= 255, since abs(M) < Q
``pad_pos``     256 pad + off_p                            signed 14 bits, 1/256 pad
``time_pos``    (256 bin + off_t) mod 2^24                 24 bits, 1/256 bin
==============  =========================================  ==========================================

Each divider is a pipelined restoring divider with one quotient bit per stage, eight stages for the eight fraction bits.
With the sum register ahead of the dividers and the output register behind them, the centroid output register is
``CENTROID_LATENCY`` = 10 cycles after the arbiter output register. For example, a centre of 100 with 50 on its upper
pad neighbour and zeros elsewhere gives Q = 150, Mp = 50 and off_p = floor(50 x 256 / 150) = 85.

The centroid output register carries the lane, Q, ``pad_pos``, ``time_pos``, the low eight bits of the uncorrected bin
(``bin_low``) and the late flag. The correction latency counts from this register.

Space-charge correction
=======================

Map and banks
-------------

The distortion map has nodes (r, p, d) with r from 0 to 7 (radial), p from 0 to 15 (pad, two pads apart) and d from 0
to 15 (drift, 32 bins apart). Each node holds three signed 16-bit displacements, Dr in 1/256 row node, Dp in 1/256 pad
and Dt in 1/256 bin. The nodes are spread over eight single-port 256x48 banks by index parity. Node (r, p, d) lies in
bank {r[0], p[0], d[0]} at address {r[2:1], p[3:1], d[3:1]}. The eight corners of any cell then lie in eight different
banks and are read in one cycle. For example, node (2, 5, 9) is in bank 3 (binary 011) at address 0x54.

Coordinates and clamping
------------------------

Coordinates are fixed point with five fraction bits (1/32 node). With a pad node every two pads, 1/32 node is 1/16
pad, and ``pad_pos >>> 4`` is already the pad coordinate. With a drift node every 32 bins, 1/32 node is one bin, and
``time_pos >>> 8`` is the drift coordinate. No multiplier is needed ahead of the banks.

=====  ==================================================================  ==========================
Axis   Coordinate                                                          Node and fraction
=====  ==================================================================  ==========================
Row    Rc = min(R, 224), R the lane's ``RADIAL`` field (3.5 bits)          r0 = Rc[7:5], fr = Rc[4:0]
Pad    uc = clamp(``pad_pos`` >>> 4, 0, 480)                               p0 = uc[8:5], fp = uc[4:0]
Drift  vc = 480 when late, else clamp(``time_pos`` >>> 8, 0, 480), with    d0 = vc[8:5], fd = vc[4:0]
       ``time_pos`` taken as signed 24 bits
=====  ==================================================================  ==========================

Only the row limit and the drift clamp at the top act in practice. At P <= 28 the highest centre pad is 27, so
``pad_pos`` stays below 28 x 256 and the pad coordinate is at most 447, below the last node at 480. The RTL therefore
builds no upper pad clamp. The centroid never gives a negative ``pad_pos``, nor a negative ``time_pos`` before the
late flag is set, because the earlier neighbours of a centre at pad 0 or in the first valid bin read zero and its
offset there is not negative. The lower clamps are built but never act.

The shifts are arithmetic (floor). The lower corner on each axis is the integer part x0. In the bank of parity b the
corner index is x0 when x0[0] = b and x0 + 1 otherwise. The swap selects sr = r0[0], sp = p0[0] and sd = d0[0] tell the
tree which bank holds the lower corner.

At the last node the upper corner lies one past the end (r = 8, p = 16 or d = 16). Its address takes the low bits and
wraps to node 0 of that axis, and its weight is zero because the fraction there is zero. Lane 3's reset radial position
of 7.0 (0xE0) hits this case on each of its clusters, and the tests use a map whose rows 6 and 7 differ to show a wrong
corner.

Interpolation
-------------

Each component is interpolated on its own with

   lerp(a, b, f) = (32 a + (b - a) f) >>> 5

for signed 16-bit a and b and f from 0 to 31. The result lies between a and b (lerp(100, 200, 8) = 4000 >>> 5 = 125,
and lerp(-1, 0, 1) = -1). The order is part of the bit-exact result:

#. Drift. Column c = {r[0], p[0]} (0 to 3, west to east) has bank {c, 0} in the south row and {c, 1} in the north row.
   The lower value is the north bank's when sd = 1. col[c] = lerp(lower, upper, fd).
#. Pad. Half h = r[0] combines col{h, 0} and col{h, 1}, lower chosen by sp. half[h] = lerp(lower, upper, fp).
#. Row. D = lerp(lower, upper, fr) over half[0] and half[1], lower chosen by sr.

Corrector
---------

==========  ==================================================  ==============
Field       Value                                               Unit
==========  ==================================================  ==============
``row_c``   Rc + (Dr >>> 3), clamped to 0 to 255                1/32 row node
``pad_c``   ``pad_pos`` + Dp, clamped to 0 to 16383             1/256 pad
``time_c``  (``time_pos`` + Dt) mod 2^24, Dt sign-extended      1/256 bin
``sat``     1 when ``row_c`` or ``pad_c`` was clamped
==========  ==================================================  ==============

The cluster word carries ``sat``, the lane, Q, ``row_c``, ``pad_c`` and ``time_c``. The tracklet builder gets the lane,
``pad_c``, ``time_c`` and ``bin_low`` of the same point.

Latency
-------

The corrected point is in the corrector's output register ``CORRECTION_LATENCY`` = 11 cycles after the centroid
output register. The specification's limit is 13 cycles, which leaves two to spare. Each lerp takes two cycles, the
swap and the difference in the first and the product, sum and shift in the second, which keeps the 17-bit subtraction
out of the multiplier's cycle. An RTL assertion holds the figure both ways (a centroid output at n gives a corrected
point at n + 11, and no corrected point appears without one).

=====  =====================================================  ===================
Cycle  Step                                                   Place
=====  =====================================================  ===================
1      Map coordinates, clamp, bank addresses, swap selects   Spine
2      Bank address register                                  At each bank
3      SRAM samples the address                               Each bank
4      Read data in the capture register                      Each bank, pin side
5      Drift lerp, swap and difference                        Each column
6      Drift lerp, product                                    Each column
7      Pad lerp, swap and difference                          Each half
8      Pad lerp, product                                      Each half
9      Transport to the spine, row lerp swap and difference   Spine
10     Row lerp, product                                      Spine
11     Add and saturate, cluster word                         Spine
=====  =====================================================  ===================

Ahead of this, a sample passes the input register, the window evaluation, three push registers, the lane queue, the
arbiter output register and the centroid. Behind it, the word is written into the cluster queue and leaves from its
output register.

Tracklet builder
================

The builder keeps one point buffer per row (row k is lane k), each a ring of 256 entries in a two-port 256x32 SRAM.
Points are written on port A. Searches and the seed loader read on port B, and the pointer advancer reads on port A in
cycles in which that row is not written. A row holds at most 255 live entries. The write slot then stays outside the
live range, so no read on either port targets the entry being written, which matters because the macro has no
same-address conflict handling. A port B read whose address equals the port A write address of the same cycle is not
issued at all (it can only be an entry that the write has just dropped), and the wrapper asserts this rule. An entry
holds the pad (``pad_c[13:4]``, 1/16 pad), the time (``time_c[17:4]``, 1/16 bin, modulo 2^14) and the uncorrected bin
(``bin_low``, modulo 256).

Each corrected point is written at its row's write pointer in arrival order. Within a row, arrival order is the order
of uncorrected bins, because a lane's windows keep their order through its queue and the pipeline. Corrected times do
not keep that order, since Dt depends on the pad. When a row already holds 255 live entries its oldest one is dropped.

Linking rule
------------

Rows of one bin can reach the builder up to about 32 cycles apart, and the queues add their own delay. A seed is
therefore searched only when the front end has moved well past it. The configuration gives a pad window Wp (1/16 pad),
a time window Wt (1/16 bin) and a span G in bins. LAG is fixed at 6 bins, and F is lane 0's 8-bit bin count. Software
writes LINK only while ``STATUS.idle`` is 1, because the builder reads it at all times and a change would alter
searches in progress: during a run, and also in the flush after run falls, which a ``tracklet_ready`` stall can
lengthen without bound.

* Seeds are row 0 entries, searched in arrival order.
* Seed s is eligible when (F - s.bin) mod 256 >= G + LAG, or at once while the builder flushes.
* For an entry c of row r, delta = c.bin - s.bin, taken from the two bins' ages behind F, which are exact (section
  Span, live range and wrap). Only entries with -G <= delta <= G are candidates, and a candidate is inside the windows when abs(c.pad - prev.pad) <= Wp and
  abs(c.time - prev.time) <= Wt, with the time difference taken as a signed 14-bit number. prev starts as the seed and
  becomes the match.
* Row r = 1, 2, 3 is searched bin by bin in the order s.bin, s.bin + 1, ..., s.bin + G, then s.bin - 1, s.bin - 2,
  ..., s.bin - G. In the first of these bins that holds a candidate inside the windows, the candidate with the
  smallest pad distance abs(c.pad - prev.pad) is taken, the earlier in arrival order on a tie.
* A row without a match ends the seed without a tracklet, and a match in row 3 gives a tracklet.
* A point may belong to several tracklets.

For example, with G = 8 and LAG = 6, a seed from bin 40 is searched once lane 0 is in bin 54. In each row it looks at
bin 40 first, then at bins 41 to 48, then at bins 39 down to 32. Rows are judged by uncorrected bins, and a point
whose correction moves it ahead of or behind its neighbours in time is still found.

Earlier revisions scanned each row from the oldest candidate and took the first one inside the windows. In a dense
timeframe that is often a neighbouring track: at the peak pattern with the reset windows, 63% of row 1 matches lay 2
bins before the seed, and maxima exactly 2 pads apart (the reset Wp) made the lower neighbour pass the pad window. It
also made every seed read the whole older half of its span before reaching its own bin. Starting at the seed's bin
and taking the nearest pad there links the straight partner when there is one, and lets the search end after the
seed's bin.

The tracklet word holds the pads of all four rows, the time of row 0 and the time difference from row 0 to row 3
(modulo 2^10). Tracklets leave in seed order through a four-entry tracklet queue, whose four entries include the word
on ``tracklet_data``. A tracklet that finds the queue full waits in stage 3 until the queue takes it (section Tracklet
queue and stalls). The builder never stalls the cluster pipeline.

Seed groups and search stages
-----------------------------

The search works on groups of seeds, and each row is read once for a whole group. A group is all seeds of one bin,
at most ceil(P/2) by the tie rule, so the builder has S = ceil(P/2) slots in each stage (10 at P = 20, 14 at P = 28).
The loader reads seeds from row 0 on port B in arrival order, at most two ahead of the group it is filling, and holds
them in its capture register and one register of its own. A seed is taken when its read is issued, and it then leaves
row 0's live range. The loader closes a group when it reads a seed of another bin, which opens the next group, or when
row 0 holds no further seed and the group is eligible. The open group waits in the loader until it is eligible and
stage 1 is free. The loader fills a group of 10 in about 25 cycles and one of 14 in about 35.

Three search stages follow, one for each of rows 1 to 3. A group moves from the loader to stage 1, then to stage 2,
then to stage 3, and each stage works on a different group. A slot holds its seed, the pads found so far, the window
of prev and its best candidate with its pad distance. Stage r reads its row on port B, one entry per cycle, and every
slot compares each entry with its own window at once. The decision follows the read by four cycles (address, SRAM
output, capture, compare), and reads are issued ahead of the decisions. The sweep has two parts:

#. Forward part, from the group's start entry (``mid[r]`` when the group entered the stage) upwards in arrival order,
   while delta <= G. When it reaches the newest entry of the row it ends one cycle later, and a point written in
   between is not read. Eligibility makes sure that every point of bins up to s.bin + G has been written by then.
#. Backward part, for slots still without a match, from the entry below the start entry downwards, while
   -G <= delta <= -1, and never below the oldest live entry.

A slot with a candidate locks it when the sweep reads an entry of another bin, or when the part ends. The sweep ends
as soon as every slot is locked or has passed both parts. Reads in flight at that point are discarded. Slots without a
match in row r are emptied, and the group moves on when the next stage is free. A group with no slot left is dropped.
Stage 3 pushes one tracklet per cycle into the tracklet queue in slot order, and takes the next group after its last
push. A slot is released only by a push that the queue takes, so at a full queue stage 3 keeps its group and stays
busy, and the groups behind it wait in stage 2, stage 1 and the loader at the same hand-over.

At the peak pattern at P = 20 (maxima on every odd pad in alternate bins, reset windows) each row gets 10 points in
every second bin, and a bin lasts 20 cycles. A peak bin's 10 seeds form one group, and every slot locks a partner in
its own bin when the sweep reads the first entry of the next peak bin, after 11 reads. A stage then spends about 11
reads, 4 cycles of latency and 1 cycle of hand-over per group, and stage 3 adds 10 pushes: 26 of the 40 cycles
between peak bins. At P = 28 it is 15 + 4 + 1 + 14 = 34 of 56 cycles.

Pointers and the advancer
-------------------------

Each of rows 1 to 3 keeps ``mid[r]``, the first entry whose bin is not older than the next group that stage r will
take. The advancer moves it with reads on port A, one read in each cycle in which the row is not written, issued
ahead of the decisions, and reads in flight are discarded when it stops. It moves ``mid[r]`` past entries with
delta < 0 against the bin of the next group for stage r (in an earlier stage or the loader), or, when no group is
waiting, against F - LAG. While the loader is fetching a seed whose bin is not known yet, the pointer holds. A pointer
that reaches the write pointer is in place there, and an entry that a lagging lane then writes at that pointer is
checked again before the group enters, since it can belong to an older bin. A group enters stage r only when ``mid[r]`` is in place for it, and the stage keeps its own
copy as the start entry, so the advancer can go on for the next group.

A second advancer of the same kind keeps the row's floor, ``floor[r]``, the first entry less than 224 bins behind F.
Its target is F - 223, and it reads on port A only in cycles that the row's writes and ``mid[r]`` leave free. The
backward part of a sweep never reads below the floor.

At the peak the advancer moves past each entry once, 10 reads per 40 cycles at P = 20 with 30 cycles free, and 14 per
56 at P = 28 with 42 free, plus about 3 discarded reads at each stop.

When a full row drops its oldest entry, a pointer or start entry on it moves one entry on, a backward part that
reaches it ends, and a read of it in flight is discarded, as if the drop had come first.

Span, live range and wrap
-------------------------

An entry keeps its bin modulo 256. The builder compares two bins by their ages behind F, (F - bin) mod 256, which
are exact while both bins lie less than 256 bins behind F: an entry is older than a group when its age is greater,
and delta is the difference of the ages. Four bounds keep every bin that a comparison reads that young:

* The loader discards its open group, and counts its seeds in ``SEEDS_DROPPED``, when (F - s.bin) mod 256 >= 96
  before the group has entered stage 1.
* A group that has finished its sweep in stage 1 or 2 and still waits for the next stage is dropped when
  (F - s.bin) mod 256 reaches 160, and its seeds that hold a match count in ``SEEDS_DROPPED``. If the next stage
  becomes free in that cycle, the drop wins. A sweep reads each live entry of its row at most once, in under 270
  cycles, which is under 14 bins even with bins of 20 cycles, so no group in a search lies 174 bins or more behind F.
  A group in stage 3 is never dropped, since its search has ended.
* The backward part never reads below ``floor[r]``, the first entry less than 224 bins behind F. A search needs
  entries at most 174 + 31 = 205 bins behind F, so the floor never hides a candidate.
* A point whose bin is 224 or more bins behind F when it leaves the centroid unit is not written into its row, since
  it could link only to groups that have been dropped. The centroid unit compares the window's 16-bit bin with lane
  0's 16-bit bin count, and a seed lost so counts in ``SEEDS_DROPPED``. Without this, a point held in a lane queue
  through a long ``cluster_ready`` stall could reach its row more than 256 bins late.

Entries that rows 1 to 3 receive late, after a ``cluster_ready`` stall, lie in bin order like all others. The advancers
pass them once they are older than their targets, and a forward part that meets one older than its group reads on.
So no comparison that decides a candidate, a window or a pointer move wraps, for entries of sparse rows, entries
written late and groups held in any stage. A time difference is taken only between entries whose bins are candidates,
so it stays far within the range of the 14-bit times.

An entry of rows 1 to 3 must stay live until the last group within G bins of it has passed its row, about 2G + LAG
bins plus the groups in the pipeline after its own bin. At the peak a row receives P/4 points per bin on average (5 at
P = 20, 7 at P = 28). With 255 live entries the backward part is complete for G up to 21 at P = 20 and 14 at P = 28.
Row 0 must hold the seeds of G + LAG bins and the groups being loaded, which allows G up to 31 (the largest value of
the field) at P = 20 and 28 at P = 28.

At the peak pattern every match lies in the seed's own bin, so the forward part decides alone, and the builder keeps
up at every span up to those row 0 limits. The ``peak_span`` run shows it at G = 31 and P = 20. Over 150 sustained
peak bins with the reset windows, the builder drops no seed and delivers all 1,010 tracklets of the model at P = 20
(``peak``), and all 1,316 at P = 28 (``peak_p28``), which the runs hold it to. Entries that a row
drops in rows 1 to 3 are not counted, and a search that needed one does not find it. The reference model assumes that
all points of bins up to s.bin + G have arrived before seed s is searched. That holds without back pressure, and
holds under a ``tracklet_ready`` stall too, since a stall only delays searches, which then find more points written
behind the ones they need. Runs with a stall within the limit of the next section therefore expect the model's
tracklets exactly. Beyond such limits, a search whose best point a row has dropped may take the next candidate
inside the windows, and the tracklet then differs from the model's while still being a valid chain by the linking
rule. Runs with random back pressure, and runs past the limits, check tracklets only as valid chains.

A sweep that finds no match reads the whole span, 2G + 1 bins. Where many seeds have no partner in dense rows, the
loader falls behind and row 0 drops the oldest seeds, which count in ``SEEDS_DROPPED``. The ``backlog`` run shows
this. It checks that the delivered tracklets are a subsequence of the model's, and, where rows 1 to 3 stay under 255
entries, that delivered tracklets plus ``SEEDS_DROPPED`` reach the model's count.

Tracklet queue and stalls
-------------------------

The tracklet queue holds four words. When ``tracklet_ready`` is low and the queue is full, stage 3 holds its next
tracklet and the slot that produced it, and releases the slot only in a cycle in which the push is taken. A pop of a
full queue makes room from the next cycle, so a push held in the cycle of a pop follows one cycle later. Stage 3 stays
busy while it holds, so it is not free for the next group; stage 2 then keeps its finished group, stage 1 its own, and
the loader its open group, exactly as when a stage is still sweeping. Nothing else waits: the lanes, the cluster
pipeline, the cluster queue and the point writes into the four rows go on, and ``tracklet_ready`` never holds the
cluster stream. ``cluster_ready`` does not hold the tracklet stream either, but its back pressure stops the grants, so
points are lost at the lane queues and the builder may find fewer tracklets; runs under it check tracklets only as
valid chains. The windows that the lane queues held through such a stall reach the rows late, in bin order, and the
searches of the seeds that follow the stall find their tracklets as they would without it.

``TRACKLET_OVERFLOW`` counts the cycles in which stage 3 holds a tracklet at a full queue (16 bits, saturating, cleared
by COUNTER_CLEAR, where a clear in the cycle of an increment wins). It counts no loss, and reads how long tracklets
waited for the serializer.

While the search waits, the rows fill. A stall that lasts too long ends in the losses that the sections above already
state, and in no other: a seed that row 0 drops when it is full is counted in ``SEEDS_DROPPED``, so is an open group
that reaches the 96-bin discard in the loader and a finished group that waits in stage 1 or 2 until 160 bins behind F,
and a point that rows 1 to 3 drop while a waiting group still needed it
is not counted, and that group's search does not find it. A flush at the end of a run waits for the held tracklets as
it waits for any search (section Drained, idle and flush).

The longest stall that loses nothing follows from the rows' depth, the eligibility lag, the groups in the pipeline and
the rate at which the search catches up. At the peak pattern the bins come back to back, T = P cycles each, and each row
receives P/2 points in every second bin, r = 1/4 point per cycle at any P. A row's 255 live entries therefore cover
255 / r = 1,020 cycles: once rows 1 to 3 are full, which they are in a long run since only drops and the flush empty
them, an entry is dropped 1,020 cycles after it was written.

* Row 0. A group enters stage 1 when F reaches its bin plus G + LAG, so row 0 holds the seeds of about G + LAG bins,
  (G + LAG) P / 4 entries (70 at P = 20 and 98 at P = 28 with the reset G = 8). A stall of S cycles delays the
  loader's hand-over by about S, and r S more seeds arrive meanwhile. Row 0 drops a seed once
  (G + LAG) P / 4 + S / 4 > 255, that is S > 1,020 - (G + LAG) P.
* Rows 1 to 3, matches in the seed's own bin or later (the peak pattern). The group that waits behind stage 3 needs
  the row 3 points of its own bin, written about (G + LAG) T cycles before its search would start without the stall.
  They are dropped after 1,020 cycles, so the stall must stay under 1,020 - (G + LAG) T. With T = P this is the row 0
  bound again.
* Rows 1 to 3, matches up to G bins before the seed (backward part). The oldest points needed are G bins older, so
  the bound falls by G T: S < 1,020 - (2 G + LAG) T.
* The 96-bin discard needs a wait of (96 - G - LAG) T, more than the 51 bins that a row covers at the peak at
  P = 20 (36 at P = 28), so at the peak the rows bind first. In sparse traffic, below about 0.11 points per cycle and
  row at T = 28, the discard binds instead, after about (96 - G - LAG) T cycles (2,300 at T = 28): the loader drops
  its open group, counts its seeds and goes on with the next, so row 0 seeds never wait much more than 96 bins. In a
  cycle in which a group reaches the discard and stage 1 becomes free, the discard wins.

Each bound moves by a few tens of cycles, t, for the pipeline: the stage 3 pushes still owed when the stall ends
and the hand-overs shorten it, and the cycles between a bin's start and the write of its points (about 47 to 87)
and the time in which stage 3 would have waited for its next group anyway lengthen it. The stall runs of the peak
case measure the limits: 768 cycles lose nothing at P = 20 and 769 lose a tracklet, and at P = 28 the figures are 664
and 665. So t is about -28 cycles at P = 20 and -36 at P = 28, and the lengthening terms win. After the stall stage 3 takes a group every 26 cycles at P = 20 (34 at
P = 28) while new groups come every 40 (56), so each later group waits 14 (22) cycles less than the one before it.
The first group behind the stall waits longest, the same bound holds for every group, and the delay is gone after
about 40 S / 14, 2.9 S cycles at P = 20 (2.5 S at P = 28). A second stall before then adds to what is left of the first.

==================================================  ==============================  ============  ============
Peak pattern, reset link settings (G = 8, LAG = 6)  Bound                           P = 20        P = 28
==================================================  ==============================  ============  ============
Matches in the seed's bin                           1,020 - (G + LAG) P - t         740 - t       628 - t
Measured in the peak runs (no loss up to)                                           768           664
==================================================  ==============================  ============  ============

At the largest spans the bound shrinks to little: 280 - t at P = 20 and G = 31, and 68 - t at P = 28 and G = 28, which
holds no useful stall. The ``peak_span`` run therefore runs without a stall.

Matches before the seed's bin cannot come at the peak's rate: a sweep that needs its backward part first reads the
forward part to the end of the span, about 51 reads at G = 8 and P = 20, and a group then takes about 80 cycles in
stage 3 against a period of 40, so the search falls behind without any stall (section Span, live range and wrap). For
traffic of r points per cycle and row, a group period of Tg cycles and stage 3 work of W < Tg cycles a group, with
matches up to G bins before the seed, the bound is 255 / r - (2 G + LAG) T - t, and a group's delay shrinks by
Tg - W after the stall.

The ``peak`` run holds ``tracklet_ready`` low for 500 cycles in mid-run at P = 20, within the bound, and expects every
tracklet of the model.

Past the limit the losses do not stay in proportion to the excess. A slot whose partner in its own bin was dropped
has no candidate there, and its sweep reads the forward part to the end of the span, about 51 reads at G = 8 and
P = 20: stage 3 then needs some 56 cycles for the group where 26 sufficed. At the peak, with the rows full and the
waiting groups at their oldest end, that overrun drops the next group's points in turn, and the search stays behind
for as long as the peak lasts. At P = 20, a stall of 769 to 771 cycles loses one tracklet, which its slot replaces by
the next candidate (a valid chain not in the model), while 772 cycles lose 225 of 1,010 tracklets, give 54 that the
model does not hold and drop 9 seeds, counted, before the traffic of the run ends. At P = 28 the losses grow
gradually (one at 665 cycles, seven at 680). All these losses are of the kinds stated above: seeds that row 0 drops,
counted, and points of rows 1 to 3 dropped before a search, not counted.

A group enters stage 1 about G + LAG bins behind F, so a stall of about (160 - G - LAG) T cycles, 4,100 at T = 28 with
the reset link settings, drops the groups that wait in stages 1 and 2, their matched seeds counted. Where no row
fills, the loader then discards each open group at 96 bins until the stall ends, the search of every seed after the
stall is whole, and the run is short by exactly the seeds that ``SEEDS_DROPPED`` counts. Where the rows fill, as at
the peak, a group whose partners were dropped leaves the search without a match, so the loader's groups go on into it
and their seeds are lost without a count, and, as past the limit above, the seeds after the stall are not all
searched while the peak lasts.

Release 1.1 dropped a tracklet that found the queue full and counted it in ``TRACKLET_OVERFLOW``; stage 3 released
the slot whether or not the push was taken. A stall of 500 cycles at the peak lost about 121 of its 125 tracklets.

Control and special cases
=========================

Run start and stop
------------------

``CONTROL.run`` starts and stops readout. Each lane runs a small state machine.

==========  ===========================================================================================================
State       Behaviour
==========  ===========================================================================================================
STOPPED     Accepts nothing. Goes to WAIT when run = 1 and the block is drained.
WAIT        Reports ``mid_bin`` while its pad count (samples since the last bin start) is at least floor(P/2) and at
            most P, so not before the first bin start and not for the rest of a long bin. Goes to ARMED on ``arm``,
            to STOPPED when run = 0.
ARMED       At its next ``bin_start`` sample, clears V, sets B = 0, clears the late flag, accepts the sample and goes
            to RUNNING. Goes to STOPPED when run = 0, and a ``bin_start`` sample in that cycle is not accepted.
RUNNING     Accepts samples. Goes to STOPPING when run = 0. A ``bin_start`` sample in that cycle is accepted as usual,
            and the lane stops at the bin start after it.
STOPPING    Accepts samples up to and including the next ``bin_start`` sample, then goes to STOPPED. After 256 cycles
            without a sample it takes a bin start of its own, a zero sample with the flag, which ends the stop and
            the bin as a ``bin_start`` sample from the front end would, so a stop ends within 256 cycles of the
            front end's last sample. After that bin start the lane waits for the front end's next ``bin_start``
            sample, as after reset: the rest of a bin that the stop cut is neither counted nor checked, and the
            next ``bin_start`` sample begins a bin.
==========  ===========================================================================================================

The run control registers the four lanes' WAIT and ``mid_bin`` reports. In ``tcf`` from release 1.3 and
in ``tcf28`` from release 2.0 it raises ``arm`` in a cycle in which the reports show all four lanes in WAIT and one of
these:

- a common middle begins: all four lanes report ``mid_bin``, and in the cycle before at least one did not;
- the time-out: all four lanes have reported WAIT in 128 consecutive cycles, none of them a cycle of a common middle
  (a cycle in which all four report ``mid_bin`` restarts the count).

Each lane then starts at its next bin start. Arming only as the common middle begins gives all lanes the same origin
for B whenever their bin starts are within the bound below, whatever the cycle of the run start.

The arming latency is exactly three cycles. ``mid_bin`` and WAIT come straight from the lane's registers, the run
control registers the four reports and then ``arm``, and a lane in WAIT is ARMED in the cycle after it sees ``arm``.
Let X be the cycle whose reports arm the lanes. Every lane is then ARMED from X + 3, and it starts at the first
``bin_start`` sample that reaches its input register in cycle X + 3 or later. For a common middle, X is the cycle in
which the latest lane's pad count reaches floor(P/2), which is floor(P/2) cycles after its ``bin_start`` sample when
its first floor(P/2) samples follow that sample without a gap. The earliest lane's next ``bin_start`` sample comes T
cycles after its own, with T cycles from one bin start to the next, so all lanes start at the same bin only when
their bin starts are at most T - floor(P/2) - 3 cycles apart.

A second limit comes from lanes that are still in their previous bin. A lane reports ``mid_bin`` from pad count
floor(P/2) until its next bin start, so a lane late in its previous bin counts toward a common middle. A common middle
can therefore begin as the earlier lanes reach floor(P/2) while a later lane has not yet taken its bin start. ``arm``
then reaches the later lane before that bin start when it comes floor(P/2) + 3 or more cycles after the earlier lanes'
bin starts, and the later lane starts one bin before them. Take P = 20 with a bin every 28 cycles, lanes 0, 2 and 3 with
bin starts together and lane 1 13 cycles after them. The common middle begins as lanes 0, 2 and 3 reach pad count 10,
while lane 1 is in the idle end of its previous bin with its count at 20. All four are ARMED 3 cycles later, in the very
cycle in which lane 1's ``bin_start`` sample reaches its input register, so lane 1 starts at that bin and the other
three at their next one. The skew bound for the front end is the smaller of the two limits, T - floor(P/2) - 3 and
floor(P/2) + 2 cycles: 11 cycles at P = 28, and at P = 20 12 cycles with a bin every 28 cycles (5 MS/s) and 7 cycles
with bins back to back.

At P = 20 and 5 MS/s a bin has 8 idle cycles, and the interface lets them fall anywhere in the bin. Idle cycles before
pad 10 delay the lane's pad count of 10 by as many cycles, which shortens the first limit by the same amount when they
fall in the latest lane, and lengthens the second when they fall in the earlier lanes. With up to 8 idle cycles before
pad 10 allowed in any lane, the bound of ``tcf`` from release 1.3 is therefore 7 cycles. The run control and lanes
alone measure these bounds in ``make sim-eco3-run-start``: every placement of the four bin starts within a spread,
each with run = 1 in every cycle of a bin, and the bound taken as the largest spread at which no run start splits the
first bins.

=================================================  ==========  ============================================
Front end at P = 20                                Skew bound  Run of ``make sim-eco3-run-start``
=================================================  ==========  ============================================
Bins every 28 cycles, no idle cycle before pad 10  12 cycles   ``phases_p20_bins28`` (27,132 trials)
Bins every 28 cycles, 8 idle cycles before pad 10  7 cycles    ``phases_p20_idle8`` (8,008 trials)
The same in the latest lane alone                  7 cycles    ``phases_p20_idle8_latest`` (12,740 trials)
Bins back to back (20 cycles)                      7 cycles    ``phases_p20_bins20`` (5,720 trials)
=================================================  ==========  ============================================

The same bench with k idle cycles before pad 10 in every lane, run once by hand for k = 1 to 7 (``+early_idle=k``, not
part of the target), measured 13, 13, 12, 11, 10, 9 and 8 cycles, the smaller of 12 + k and 15 - k. Run once by hand at
P = 28 on ``tcf28``'s run control, it measured 11 cycles, with only lanes at least 12 cycles ahead of the latest
starting late, as stated in chapter Derivative tcf28. Past the bound at P = 20 the runs show two outcomes only: all four
lanes start at the same bin, or some lanes start one bin after the others, and those are always the lanes with the
earlier bin starts. Unlike at P = 28, a late lane can lead the latest by as little as one cycle: with lane bin starts 0,
13, 12 and 12 cycles after lane 0's, lanes 0, 2 and 3 can start one bin after lane 1.

Lanes that reach WAIT before a common middle begins are armed at its first cycle. Lanes that reach WAIT inside a
common middle, or in its first cycle but too late for the reports, are not armed there and wait for the next one, T
cycles later, so they start one bin later, again all together. Take P = 28 and lanes 0 to 3 with bin starts 11, 4, 0
and 7 cycles after lane 2's. The common middle begins when lane 0's pad count reaches 14, 25 cycles after lane 2's
bin start, and lane 2 is ARMED from 28 cycles after it, the very cycle in which its next ``bin_start`` sample reaches
the input register. All four lanes start at that bin. One cycle more of skew, and the earliest lane starts one bin
after the others, as long as the four still share a middle (up to 14 cycles at P = 28). Its B then stays one lower
for the whole run, its windows carry a time bin one lower, and no bin error is counted.

Where the four lanes share no cycle of ``mid_bin``, no common middle begins and the time-out arms them. This happens
with lane bin starts spread over a bin (at P = 28, for example, three lanes 10 and 20 cycles apart, and at P = 20 four
lanes 0, 7, 14 and 21 cycles apart, since a lane there is outside its middle for only 9 cycles of a bin), and when a
lane gets no bin starts, because its pad count then stays past P. The last of the 128 cycles is X, so the lanes are
ARMED 130 cycles after they entered WAIT, and each starts at its own next bin start. Their first bins therefore differ
by at most one, and a lane without bin starts stays ARMED until run falls. The time-out is longer than four bins of 28
cycles, so it never comes before a common middle that exists.

The time-out can only expire while some lane's pad count lies outside the middle, because every cycle of a common
middle clears its count. The middle of a bin lasts until the earliest lane's next bin start, so the count starts
from there at the earliest. Within the bound the latest lane reaches floor(P/2) of the new bin before any lane takes
its following bin start, a common middle begins there, and it clears the count and arms the lanes. A time-out
therefore always comes before that middle and arms every lane before any of them takes its next bin start, so they
still start together. This holds when the front end pauses while all four lanes are inside one bin, however long
the pause.

One case is left open (review row D28-13). If the front end holds all lanes at once while their bin starts of one
bin are under way, some lanes are already in the new bin and the others still in the old one. The count runs from
the earliest lane's bin start, and a pause that lets 128 cycles pass from there to the latest lane's bin start (a
pause of about 120 cycles at a skew of 11) lets it expire before the later lanes take theirs.
The lanes that had already taken their bin start then start one bin after the others. A pause that every lane sees
at the same point of its own stream, as when the skew arises behind the point where the front end pauses, never
falls between the bin starts in this way.

A pause between two bins holds every pad count at P, which is inside the middle, so the lanes wait through it without
a time-out. If they reached WAIT before the common middle of the last bin began, that middle has armed them and they
start at the first bin after the pause. Otherwise the first bin start after the pause ends the middle, the next
common middle begins as the latest lane reaches floor(P/2), and all four start at the second bin after the pause. For
example, lanes that stopped at the first bin start of the next frame and see run = 1 again start at its bin 1. Lanes
that stopped in a silence of 256 cycles, at a bin start of their own, wait for a bin start and report no middle, so a
run = 1 in that silence arms them by the time-out 128 cycles after they wait, and they start at the next frame's bin 0
if it begins after that, or at its bin 1 if it begins before the time-out.

Release 1.2 of ``tcf`` has the first arming rule, which release 1.3 replaces by the rule above (functional ECO 3,
whose sources take ``tcf28``'s patch of the run control as it stands). In release 1.2 ``arm`` is raised in every cycle in which all four lanes are in WAIT and report ``mid_bin``, with the same latency
and no time-out. A run whose lanes reach WAIT in the last three cycles in which all of them report ``mid_bin`` is
then armed only after the earliest lane's next ``bin_start`` sample has passed, while a later lane can still take its
own, so a skew of a single cycle can split the origin. The cycle in which the lanes reach WAIT follows the write of
run = 1, or the block becoming drained, and bears no relation to the bins, so with bin starts three or more cycles
apart about three run starts in 28 meet this case. Lanes that share no middle are never armed there.

The first bin of a run is evaluated with an empty earlier bin, because V was cleared. On a stop, the ``bin_start``
sample that ends STOPPING still evaluates the last centre two bins back. The last bin whose centres are all tested is
therefore the one before the last complete bin, also when the lane takes the bin start itself. One that it takes in
a silence in mid-bin ends a short bin, which counts in ``BIN_ERROR_k`` as a short bin from the front end does, once.
One that it takes after a whole bin counts nothing, and in either case the samples after it and the front end's next
``bin_start`` sample count nothing either (section History validity and bin-length errors).

History validity and bin-length errors
--------------------------------------

A bin whose length is not P would shift each tap by a pad for two bins. The lane counts such a bin once in its 16-bit
saturating bin-error counter and clears V.

===========  ==========================================================================================================
Case         Action
===========  ==========================================================================================================
Short bin    A ``bin_start`` arrives after fewer than P samples of the previous bin. Counted, and V is cleared before the
             new sample shifts in. The first bin start after reset or a clear is not an error.
Long bin     A sample without ``bin_start`` arrives after P samples. Counted, V cleared, and the lane ignores all samples
             up to the next ``bin_start``, which is not counted again.
No bin yet   Samples before the first ``bin_start`` since reset or a clear are ignored and not counted.
Own start    A stopping lane's bin start of its own, after 256 cycles without a sample, counts as a short bin when it
             cuts one, like a ``bin_start`` sample. The lane then waits for a bin as after reset: samples before the
             front end's next ``bin_start`` are ignored and not counted, and that ``bin_start`` is not an error.
===========  ==========================================================================================================

V is also cleared on reset, when a lane starts a run and by the BIST clear. Bin errors are counted whether or not the
lane runs. A stop and restart in mid-bin cannot mix frames, because the restart clears V and waits for a bin start.

The lane finds a wrong length only at its end, so the clear protects the bins after it, not the windows evaluated
while the wrong bin arrived. Take bin t without its sample of pad m, a short bin of P - 1 samples. The samples of
bin t evaluate the centres of bin t - 1, and from the centre at pad m - 1 on, the later taps (dt = +1) at or past pad
m read the sample one pad higher. The last two centres of bin t - 1 and all centres of bin t are never evaluated,
and bin t + 1 is evaluated against an empty earlier bin, like the first bin of a run. With k samples missing, the
taps past the gaps read k pads too high and the last k + 1 centres of bin t - 1 are lost. A long bin t loses
the last centre of bin t - 1 and all centres of bin t, and the bin after it again starts with an empty earlier bin.
B stays right in both cases, because the lane counts every ``bin_start`` that it accepts.

A lost ``bin_start`` flag at bin t + 1 makes bin t a long bin. The lane ignores all of bin t + 1 and takes the flag
of bin t + 2 without a second error, so it has counted one bin start fewer, and its B stays one below the other
lanes' until the next run start. An extra flag inside a bin splits it into two short bins, both counted, and B stays
one above. Only ``BIN_ERROR_k`` shows either case, and it does not tell a lost sample from a lost flag. Software
must therefore stop and restart the run after any bin error that it sees during a run, which starts every lane's B
at the same bin again.

Drained, idle and flush
-----------------------

==================  =================================================================================================
Term                True when
==================  =================================================================================================
``flush``           All four lanes are STOPPED, and the push pipelines, lane queues, arbiter output, centroid and
                    correction pipeline are empty
``drained``         ``flush`` holds, the tracklet builder has no live entry, no search and no held tracklet, the
                    tracklet and cluster queues are empty, no BIST runs, no map access is in progress and the map load port has no
                    request or read in flight
``STATUS.idle``     run = 0 and ``drained``
==================  =================================================================================================

When run falls, each lane stops at its next bin start, or 256 cycles after its last sample if the front end falls
silent, and everything it found drains to the outputs. Once ``flush``
holds, all seeds become eligible. When all seeds are done the builder empties its four rows and reports empty. The
flush ends when the search of every remaining seed has ended, whether or not it gives a tracklet, so the block can
become drained well after the last tracklet has left. The points of the last bins are linked in their own run and do
not mix into the next one. ``idle`` rises only after the
last cluster and tracklet have left through the ports, and a stalled serializer keeps it low. From release 1.2 a
stall also holds the flush itself: stage 3 keeps its group while the queue is full, the groups behind it wait, and the
rows are emptied only once every seed is done, so the last bins' tracklets are all delivered once ``tracklet_ready``
rises, and points keep their rows until then. A run starts only from a drained block, and a write of run = 1 before
that waits: it is answered OKAY at once, and the lanes leave STOPPED once the block is drained. A map access before
then answers SLVERR at once and changes nothing, and an ``mbist_start`` edge is ignored and not remembered. A core
reset during a stall empties the builder and the queue, the held tracklet included: ``tracklet_valid`` falls without a
handshake, the word is withdrawn, and ``TRACKLET_OVERFLOW`` reads 0. An AXI reset during a stall leaves the core, the
held tracklet and the counters as they are.

Map loading
-----------

The map is written and read over AXI4-Lite through a window of two words per node. A map access answers SLVERR and
changes nothing unless run = 0 and ``idle`` = 1. The banks are single port, and this rule keeps a load from meeting a
pipeline read. An assertion in the bank wrapper checks it.

A node takes two writes. The low word (Dr, Dp) goes into a staging register with its node number, replacing anything
staged before. The high word (Dt) of the same node writes all 48 bits to the bank and clears the staging. A high word
whose node does not match the staged one answers SLVERR and writes nothing. Pairing by address rather than by count
keeps an interrupted load from shifting later nodes. Map reads return the bank contents, and map writes need all four
byte strobes. A refused write leaves the staging as it was, whether it is a high word of another node, a high word or
low word without all four strobes, or any map write outside the window. A core reset clears the staging.

Memory BIST
-----------

BIST covers all 12 SRAMs through their BIST ports. A rising edge on ``mbist_start`` starts it only while run = 0 and
the block is drained, and is ignored otherwise. The edge detector resets high, so a pin held high through a core reset
starts nothing until it has fallen and risen again.

#. Both memory enables are held low for one cycle, ``*_BIST_EN`` rises, and the enables stay low one more cycle. The
   SRAM datasheet forbids an active enable in the cycle on either side of a change of ``*_BIST_EN``.
#. March C- runs on all 12 SRAMs in parallel, one operation per cycle over addresses 0 to 255, with all-zero or
   all-one data and all mask bits set: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). The banks
   use port A. The point buffers write on port A and read on port B. That is 2,560 operations (about 18.3 us).
#. The enables go low for a cycle, ``*_BIST_EN`` falls, and after one more cycle ``mbist_done`` rises.

Each wrapper compares its own read data with the expected pattern in a local register and keeps a sticky fail bit.
``mbist_fail`` is the OR of the 12. When BIST ends, a clear pulse empties the lane histories (lanes STOPPED, no bin
start seen), push pipelines, lane queues and the builder's rows and queue. The map holds march data afterwards and must
be loaded again. Configuration, counters, B and the late flag are kept. An RTL assertion in each wrapper checks the
enable rule at the SRAM pins. A core reset during BIST ends it with ``mbist_done`` and ``mbist_fail`` low and leaves
march data in the SRAMs.

Reset of one clock domain
-------------------------

Each reset is synchronized by two flops in its own domain, and asserts and deasserts on that domain's clock. In
``test_mode`` the synchronizers are bypassed.

A core reset alone must not leave the AXI slave waiting for an answer that the core will not give. It runs in this
order:

#. A low level on ``rst_core_n`` passes the two-flop synchronizer and sets the synchronized request.
#. The AXI slave samples the request at its next ``clk_axi`` edge, sets its hold flag and from that edge drives
   ``axi_awready``, ``axi_wready`` and ``axi_arready`` low.
#. The core's internal reset asserts only after the core sees the hold flag. It lasts at least four core cycles (two
   AXI cycles) and until the synchronized request clears.
#. Each region takes the internal reset through a copy register of its own (``tcf_reset_copy``), one cycle later. The
   regions are each lane with its push pipeline, the lane queues, the correction path from the arbiter to the cluster
   queue, the map, the tracklet builder and the control (configuration, run control and BIST).
#. A transfer accepted before the hold flag rose, and not yet answered, ends with SLVERR (read data zero).
#. The slave clears the hold flag when the request has cleared and the internal reset has ended, and the readies
   return. The core reports its reset as active until the copies have released too, so the readies return only after
   every region is out of reset.

A low level on ``rst_core_n`` seen at a single ``clk_core`` edge still gives a complete reset of at least two AXI
cycles. The core reset empties the pipeline, queues and point buffers, returns configuration and counters to their
reset values, sets B to 0, clears the map staging, stops the lanes and keeps the map. During it the lanes ignore
samples and both output streams hold ``valid`` low. In ``test_mode`` the copy registers are bypassed like the
synchronizers.

An AXI reset alone resets the slave's registers, and a transfer in progress ends without a response. The core keeps
running and finishes any request it had taken (a write still takes effect), and its answer is ignored. A new request
cannot pick up that stale answer, because requests and answers are matched by a one-bit tag. The hold flag is 1 while
the slave is in reset, so a core reset that arrives during an AXI reset goes ahead without waiting for the slave.

Clocks and resets
=================

``clk_axi`` (14.284 ns) comes from the same source as ``clk_core``, and its rising edges coincide with every second
``clk_core`` edge. It has its own port and tree. The two are timed as one synchronous system with no exception between
them and no synchronizer on the crossings. The core learns the AXI clock's phase from ``axi_phase``, an AXI register
that toggles every AXI cycle. It takes an AXI request only in the first core cycle of an AXI cycle and holds each
answer for at least a whole AXI cycle, which keeps a pulse from falling between two ``clk_axi`` edges. All ``axi_*``
outputs come from ``clk_axi`` registers, because a ``clk_core`` launch would have 7.142 ns less the 7.856 ns output
budget.

======  ============  ================  ======================  ================
Mode    ``clk_core``  ``clk_axi``       Setup uncertainty       Hold uncertainty
======  ============  ================  ======================  ================
func    7.142 ns      14.284 ns         0.215 / 0.429 ns (3%)   50 ps
mbist   7.142 ns      14.284 ns         0.215 / 0.429 ns (3%)   50 ps
shift   40 ns         40 ns, in phase   1.2 ns                  50 ps
======  ============  ================  ======================  ================

Clock tree
----------

The ``clk_core`` pin is on the west edge. A buffered trunk carries it to the spine at mid-length, and a balanced tree
spreads it from there, which gives both ends of the 3.9 mm block the same insertion delay. ``clk_axi`` serves only the
AXI slave at the west end, and its insertion delay is matched to that of ``clk_core`` there within 150 ps. OCV on the
two unshared trees costs about 0.25 ns on the crossings, which the timing repair absorbs.

The SRAM clock pins are tapped ahead of the registers around them, by about 1.0 ns at the slow corner and 0.45 ns at
the fast corner. We need the lead for hold. The SRAMs' input hold at the slow corner is 1.08 ns on the single-port
data and mask pins, 1.03 ns on the two-port ones and 0.85 ns on addresses, and it rises to about 1.17 ns at 0.107 ns
clock slew. A register beside a bank changes its output about 0.32 ns after its own clock edge. With a 0.6 ns lead that
is 0.92 ns after the SRAM edge, a slack of -0.21 to -0.30 ns on some 2,800 pins. With 1.0 ns it is 1.32 ns, about
0.1 ns clear of the worst hold plus uncertainty. Hold cells close what the lead leaves, mainly at the fast corner.

The lead also helps the read path. The SRAM clock-to-output of 5.3 to 5.6 ns (5.84 ns derated) leaves only about
0.9 ns to the capture register without it. The paths into the SRAMs lose the 1.0 ns and keep about 4.5 ns after SRAM
setup, and they start at registers next to the SRAM with no logic between.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low, one per domain, each through ``tcf_reset_sync`` (two flops). The core's
internal reset comes from ``tcf_core_reset``, which stretches it and waits for the AXI slave as described in section
Reset of one clock domain. It reaches each region of the core through a copy register of its own, placed in that region,
so the reset tree and its recovery paths start close to the registers they reach. Each control register has an
asynchronous reset driven from these registered signals, and a reset changes a domain's registers only at that domain's
clock edges. Wide data arrays (queue storage, the history shift register) have no reset, while their valid bits do.

Scan and clock gating
=====================

Scan is full, with eight chains stitched by location after placement and balanced within 10%. At about 12,400 flops (the
trial synthesis at P = 20) a chain is about 1,550 flops long and shifts in 62 us at 25 MHz. A lockup latch is placed
wherever a chain passes from ``clk_axi`` to ``clk_core`` registers, because in shift the two clocks come from separate
ports and trees and their skew is not controlled. Each clock gate is ``sg13g2_slgcp_1`` inside ``tcf_clock_gate``, with
its test enable on ``scan_en``. The gates are open in shift, and capture exercises the functional enables. ``test_mode``
bypasses the reset synchronizers and copy registers to give the tester the resets. ``scan_out`` is tied low in the RTL
until the chains are stitched.

Floorplan
=========

Outline
-------

The outline is a 4:1 rectangle with the front end at the south edge and the serializer at the north edge. Its size is
set at RTL freeze from the measured area, such that standard cells (with their scan flops) plus macros fill 52% of the
core:

   A_core = (A_cells + A_macros) / 0.52,   height = sqrt(A_core / 4),   width = 4 x height

======================================================================  ==========================
Item                                                                    Area
======================================================================  ==========================
8 banks, 596.48 x 118.78 um                                             0.567 mm2
4 point buffers, 702.83 x 136.97 um                                     0.385 mm2
Cells, planned (about 11,000 scan flops at 69 um2, 21,000 other cells)  about 1.0 mm2
Core at 52%                                                             3.75 mm2 (3,875 x 969 um)
======================================================================  ==========================

Each 0.1 mm2 of cell area moves the width by about 100 um. The first floorplan used 4,000 x 1,000 um until synthesis
measured the area, which gives 48.8% with the planned figure. Macro positions are given relative to the spine and move
with the outline.

The RTL is frozen at commit aacb87d. Its synthesized cells take 1.143 mm2 counted with their scan flops, and the SRAMs
0.952 mm2, so the core is fixed at 8,432 sites by 263 rows (4,047.36 x 994.14 um) in a die of 4,067.52 x 1,016.82 um,
4.000:1, which gives 52.0% at the floorplan (run record "r03 Routed layout and the first full sign-off"). After the
clock tree, repair and hold cells the routed layout fills 57.2%. Later RTL changes need a reason from a report, a
review or a failing test.

The tracklet builder was redesigned after the freeze (review row I-1). Its 30 search slots add about 2,950 registers
and 6,800 other cells, so the block synthesizes to 49,133 instances without buffers and ties (run record "r07 The
grouped tracklet search laid out in the frozen outline"). The outline stays at its frozen size. Counted with scan
flops, the synthesized cells and the SRAMs fill about 58.7% of the core, against 52.0% at the freeze, and 60.9% once
placed with ties and buffers. The floorplan check allows up to 65% at placement. Above that the free area
between the macro rows would fall below what the clock tree, repair and hold cells took here (about 4 points from
placement to the routed layout), with some room left for the router. On the routed layout of a release the same check
allows 69%, the placement ceiling and those 4 points; it follows the scan chains through the hold delay cells.

Instances are counted on the synthesized netlist without buffers and ties, before scan, the clock tree and repair, and
the count includes the 12 SRAMs. The plan estimated about 32,000. The trial synthesis (run record "r01 Trial synthesis
and the pads per lane") counts 40,003 at P = 28 and 37,899 at P = 20. Even at the low end of the accepted range the
block stays about 18% above the estimate. We set P = 20 and state the difference, and the design is neither padded nor
cut. The excess lies mainly in the registers (about 12,400 against the planned 11,000, most of them in the four lane
queues, the cluster queue and the payload that travels beside the correction pipeline) and in the interpolator, whose 21
lerps take about 10,600 cells. That synthesis came before the two-cycle lerps, the one-bit divider stages, the reset copies and the
26-entry cluster queue. At RTL freeze the count is 39,369 at P = 20 (run record "r02 First placement and the long
paths"), 23% above the estimate, with 13,997 registers. The placed design adds the
clock, reset and scan-enable trees (IHP's fanout limit is 8), ties and hold cells on top.

Bands
-----

Data flows north along a spine at mid-length. The three macro rows have fixed heights, and the free height is shared
between the lane band, the centre channel and the tracklet band in the ratio 290 : 200 : 130. The 1,000 um column
assumes a 10 um core margin.

=================  ========  ======  =============================================================================
Band               1,000 um  969 um  Contents
=================  ========  ======  =============================================================================
Lane band          283       278     Lane k under its pins in the k-th quarter, push pipelines toward the spine,
                                     lane queues and arbiter at the spine
South bank row     119       119     Four banks with d even, flipped (MX) with their pins facing north, in two pairs
                                     from 1,293 to 100 um west of the spine and 100 to 1,293 um east of it
Centre channel     195       192     Capture registers along both pin rows, drift lerps per column, pad lerps per
                                     half, centroid, row lerp and corrector at the spine, BIST sequencer, map loader,
                                     AXI slave and configuration at the west end
North bank row     119       119     Four banks with d odd, R0, pins facing south, above their partners
Tracklet band      127       124     Cluster queue and output registers at the spine, tracklet builder
Point buffer row   137       137     Four two-port buffers, R0, pins facing south, two on each side of a 300 um gap
                                     at the spine
=================  ========  ======  =============================================================================

Bank columns from west to east hold (r[0], p[0]) = 00, 01, 10, 11, and the interpolation tree follows the layout. The
map data stays in the centre channel between the two bank rows and does not cross a macro, where Metal5 belongs to the
grid. The 200 um gap in each bank row at the spine carries the granted window north into the centroid and the
corrected point north to the outputs.

The lane queues are the largest group of flops at the spine (four queues of seven 112-bit windows at P = 20, about 3,100
flops and 0.22 mm2). They spread about 1.5 mm along the lane band around the spine. The longest push pipeline, from the
middle of lane 0 to the spine, is about 1.45 mm and is registered three times.

Pins
----

=============  ===================================================================  =====
Edge           Pins                                                                 Count
=============  ===================================================================  =====
South          ``fe0`` to ``fe3``, each lane under its own quarter, west to east    48
North          ``cluster_*`` and ``tracklet_*`` on about 280 um at the spine        132
West           AXI4-Lite                                                            114
West           Clocks, resets, scan, test and BIST                                  25
West and east  Three ``VDD`` and three ``VSS`` TopMetal2 taps at each end
=============  ===================================================================  =====

The north pins are about 2.1 um apart. The west edge takes 139 pins on 969 um.

The pin placer orders the pins within their sides by the netlist, so a new netlist moves them. From release 1.4 every
signal pin of ``tcf`` stays where release 1.3's routed layout has it, which is where release 1.0 put it:
``flow/tcf_pins.tcl``, generated from that DEF by ``scripts/pin_places.py``, places each pin in place of the placer.

Power grid
==========

The ASIC's core ring reaches the block only at its short ends. TopMetal2 carries three ``VDD`` and three ``VSS`` straps
along the full length, each ending in a tap at the west and the east edge, six taps per rail. TopMetal1 straps run
north to south about every 100 um. Metal5 straps cross each SRAM's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to
``VDD``, ``VSS!`` to ``VSS``). Each SRAM's Metal5 straps join TopMetal1 only under the TopMetal1 strap nearest the
SRAM's middle, one feed per rail. With a join at every crossing, the grid's own current ran from one TopMetal1 strap to
the next through the SRAM's supply pins, which the drop analysis takes as one node, and the Via4 arrays on the pins
carried up to 1.35 of the LEF limit at 1.25 times the sustained peak (run record "r07 The grouped tracklet search laid
out in the frozen outline"). Fed at one point, an SRAM carries only its own current. The Metal1 rails join TopMetal1 through via stacks of at least two cuts a level at each
crossing. Metal2 to Metal4, and Metal5 outside the SRAMs, carry no straps, which leaves those tracks to the map data and
the long pipelines.

The kit allows no TopMetal2 wider than 30 um without a slit (``Slt.c.TM2``). From release 1.4 the power grid stage
draws each strap as three bars of 29 um with 6 um slits between them, 99 um in all, joined only by 12 um end pieces
under the taps, as ``tcf28``'s are (section Power grid of the derivative). The taps stay 53 um wide and lie where they
lay in releases 1.0 to 1.3, and each strap keeps its tap's centre. The TopMetal1 straps are 12 um wide.

The straps are wider than the drop alone needs because of the Metal1 rails. Sign-off's solver joins the rail nodes
under each cell's supply pin, so a rail between two TopMetal1 stacks carries a share of the strap's current in
proportion to the fall along the strap, and that share crosses the short pieces of rail between cells. With 53 um
straps in two bars a ``VSS`` rail read 0.964 of the LEF limit at 1.25 times the peak (run record "r22 Sign-off of
releases 1.4 and 2.1"). With 99 um straps the worst rail read 0.476 and the worst element of the grid 0.642, a map
bank's Via4 array (run record "r23 Wider TopMetal2 straps of tcf and the release run"); on release 1.5's layout they read
0.352 and 0.644 (run record "r24 The lane's own bin start: releases 1.5 and 2.2"). Releases 1.1 to 1.3 had the same bars from
ECO 1, which also closed the slit across 26 um over each TopVia2 array (run record "r11 ECO 1: slits in the TopMetal2
straps"); sign-off's drop analysis takes such a piece as a wire across the strap, so the flow leaves the slit open
there. The slit stays at 6 um because TM2.bR asks 5 um between lines that run side by side for over 50 um.

Load
----

These figures are plan estimates at the typical corner. Signoff's power figure replaces them once the peak workload
runs on a netlist.

=====================================================================  ==============================
Load at the peak workload (estimate)                                   Power
=====================================================================  ==============================
Map reads, 8 x 37.8 pJ at 140 MHz                                      42 mW
Point buffers, up to a write and a read in each buffer every cycle     17 to 33 mW
Registers and clock tree (0.022 pJ per flop clock pin, plus the tree)  30 mW
Other logic                                                            25 mW
Total                                                                  115 to 130 mW, up to 108 mA
At 1.25 times peak power                                               135 mA
=====================================================================  ==============================

The first full sign-off (run record "r03 Routed layout and the first full sign-off") measured 54.7 mW at the typical
corner over the peak run at P = 20, less than half of the estimate, and a static drop of 0.235% (2.8 mV) fed at the
twelve taps. The grid is kept as planned, so its margin is larger than derived below.

IR drop
-------

The specification allows a static drop of 2% per rail (24 mV at 1.2 V) at 1.25 times peak-workload power. Static drop
scales with current, and at the workload's own power the same grid must stay under 24 / 1.25 = 19.2 mV, which is 1.6%.
Signoff runs at the workload's own power and checks 1.6%. The block is flat and this is its only level, and the drop
in the ASIC's ring ahead of the taps is outside this limit.

Fed from both ends, straps of total width W per rail drop between I R / 4 (load spread evenly) and I R / 2 (load at
mid-length), with R the resistance of half the length. TopMetal2 has 0.0145 ohm per square.

=====================================  ==================================================  ================
Part (per rail, 1.25 times peak)       Derivation (estimate)                               Drop
=====================================  ==================================================  ================
TopMetal2, W = 141 um (3 x 47 um)      R = 0.0145 x 2,000 / 141 = 0.206 ohm, I = 135 mA    6.9 to 13.9 mV
TopMetal1, via stacks, Metal1 rails    the rest of the budget                              up to 10.1 mV
Total                                  specification's limit                               24 mV
=====================================  ==================================================  ================

The worst drop is expected under the interpolator at the spine, where the load is densest and farthest from the taps.
If the run shows TopMetal1 or the rails taking more than their share, the TopMetal1 pitch is reduced at the spine.

Electromigration
----------------

Current density must stay under 70% of the technology LEF's DC limit on each supply wire and via, at 1.25 times peak
power. The project's own script reads signoff's per-segment currents and compares each with the LEF's limit in the
LEF's own unit. For wires that is mA per um of width. For cut layers it is mA per square um of cut area, which the
script multiplies by the cut area instead of reading it as a current per cut.

============================  ==========  =================  ====================================
Layer                         LEF limit   70% of it          Expected worst (estimate)
============================  ==========  =================  ====================================
TopMetal2 end piece, 12 um    16 mA/um    134 mA per tap     about 45 mA at a tap
TopMetal1 strap, 10 um        15 mA/um    105 mA per strap   a few mA
Metal1 rail, 0.44 um          1 mA/um     0.31 mA            below 0.1 mA
TopVia2, 0.9 um cut           10 mA/um2   5.7 mA per cut     large arrays at each crossing
TopVia1, 0.42 um cut          1.4 mA/um2  0.17 mA per cut    arrays at each crossing
Via1 to Via4, 0.19 um cut     0.4 mA/um2  10 uA per cut      tens of uA per rail crossing
============================  ==========  =================  ====================================

The small cuts of Via1 to Via4 are the tightest element. A rail crossing under a TopMetal1 strap gets a row of cuts
along the rail across the strap's width, well above the minimum of two a level. The report also gives the per-tap
currents that the hand-off needs.

Timing budgets
==============

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV. Hold is checked at the fast corner too.

=============================================  ==========================================  ===========================
Path                                           Room (ns)                                   Plan
=============================================  ==========================================  ===========================
``fe*`` input to first register                7.142 - 2.857 - 0.215 = 4.07                Input register by the pins
Register to ``cluster_*``, ``tracklet_*``      7.142 - 3.214 - 0.215 = 3.71                Output registers by the
                                                                                           north pins
``*_ready`` input to first register            7.142 - 3.214 - 0.215 = 3.71                Queues by the north pins
``axi_*`` to or from a register                14.284 - 7.856 - 0.429 = 6.00               Slave at the west end
``clk_core`` to ``clk_axi`` and back           7.142 - 0.215, less about 0.25 of OCV       Crossings at the west end
SRAM clock to capture register                 7.142 - 0.215 - 5.84 - setup = about 0.9,   No logic, capture within
                                               plus the 1.0 lead                           100 um
Register to SRAM input                         about 4.5 after the lead and SRAM setup     Registers at the bank
Lane to its queue, up to 1.5 mm                one cycle per hop                           Push-only pipeline
Address to the farthest bank, 1.3 mm           one cycle                                   Registered at the bank
Control and test ports                         50% of the port's clock                     Synchronized or sampled
                                                                                           by the west pins
=============================================  ==========================================  ===========================

Verification
============

A bit-exact reference model computes each cluster word per lane, each tracklet, the counters and the AXI responses.
The self-checking testbench drives the ports from generated cases and compares with the model. A separate cycle model
of the queues and credits (``model/credit_loop.py``) checks the depth rule.

===============  ==================================================================================================
Run              Checks
===============  ==================================================================================================
``peak``         Peak pattern at P = 20 with the reset link windows, 150 bins back to back after the point buffers
                 reach their steady state, zero overflow, one cluster per cycle, every tracklet of the model
                 delivered (``seeds_dropped`` and ``tracklets_missed`` 0). It is also the power workload.
``peak_p28``     The same at P = 28, in a build of its own
``peak_span``    The sustained peak at G = 31, the largest span
``random``       Random clusters with back pressure on both streams, delivered plus overflow equals found
``map``          Map load and readback, pairing by address, SLVERR cases, a write and a read together
``core_reset``   Core reset alone in traffic, SLVERR for a transfer caught in it, an access right after it,
                 resets in test mode through the synchronizer bypass
``axi_reset``    AXI reset alone in traffic, clusters keep coming, an access right after it
``stop``         Stop during the peak pattern, map writes refused until idle, tracklet flush, new map in the next run
``restart``      Restart in mid-bin, early and late bin starts, run rising between skewed lane bin starts
``mbist``        BIST request in traffic ignored, then stop, BIST, reload and run. Then 12 BIST runs from idle with
                 the testbench's SRAM models planting a stuck cell in the next SRAM each time
                 (``+sram_faults=rotate``), and every one of them must end with ``mbist_fail`` = 1
``shapes``       Plateaus, an inclined saturated track, map edges, lane 3 at radial 7.0, one lane draining its last
                 windows
``tracklets``    Corrected times out of order within a row, window edges, a run past bin 512, a seed whose
                 partners lie only behind it at the end of a run
``backlog``      Rows 1 to 3 past 255 live entries with pointers moved by the drops, then sweeps that read most of
                 a span of 31 bins before their match, so that the loader falls behind and row 0 drops seeds;
                 delivered tracklets plus the counted losses equal the model's count. A third run holds stage 1
                 behind a long sweep while the front end moves 96 bins past 15 unmatched seeds and 95 past a
                 16th, then pauses. Exactly the 15 are discarded and counted, so a discard one bin early or
                 late shows, and a later track still gives its tracklet
===============  ==================================================================================================

Functional ECO 3 (release 1.3)
==============================

Release 1.3 is release 1.2's routed layout with the run start of release 2.0 (section Run start and stop). The change
lies in ``tcf_run_control`` alone. Its arming rule needs the common-middle report of the cycle before and a count of
waiting cycles, so the run control gains eight registers and ``arm`` gets new input logic, while every other register
keeps its function. As in ECO 2 the change is a script on the routed database that puts new cells into filler sites
and keeps every other cell where it is. Unlike ECO 2 it places flops, so it also adds a clock leaf and lengthens one
scan chain.

The figures below come from two make targets, and no layout was changed or timed for them. ``make eco3-synth``
synthesizes release 1.3's copy as release 1.0's RTL was, into ``build/eco3/synth``. ``make eco3-survey`` reads release
1.2's routed DEF and netlist as text together with both syntheses and writes ``build/eco3/survey.rpt``. It read the
build of a clean clone of commit 8e77b4c, whose ECO 2 DEF is byte for byte that of runs r13 and r14 (sha256
a1b4817a54e3). ``make eco2-synth`` rebuilt release 1.2's copy for the comparison, byte for byte as in r14
(48905b27ef24).

Logic change
------------

The copy synthesizes to 50,710 cells with 16,958 registers, against 50,745 cells and 16,950 registers for release
1.2's copy. Synthesis maps the block as a whole, so the gate mix differs everywhere, and the ECO takes only the cones
of the registers whose inputs change. Registers keep their names in both netlists. The survey compares the input of
every register of the run control, and of every register that reads one, between the new synthesis and the routed
netlist over every assignment of its leaves. Only ``arm`` changes. The other nine registers of the run control and the
eight lane state registers that read ``arm`` keep their functions, and eight registers are new.

============================================  ====  ========================================  =====
New register (instance, k = 0 to 6)           Bits  Holds                                     Reset
============================================  ====  ========================================  =====
``u_run_control.middle_before$_DFF_PP0_``     1     all four lanes reported ``mid_bin`` in    0
                                                    the cycle before
``u_run_control.wait_cycles[k]$_DFFE_PP0P_``  7     cycles in which all four lanes wait       0
                                                    outside a common middle, held at 127
============================================  ====  ========================================  =====

Synthesis maps them to ``sg13g2_dfrbpq_1``. The ECO places them as ``sg13g2_sdfrbpq_1``, the scan flop of the run
control's ten present flops, as the scan stage would have. All eight take the new clock leaf, and the run control's
reset and scan enable through one new buffer each (section Nets below). The reset is asynchronous and the run
control's own. In the synthesis every register of the run control has its reset on one net, and in the layout the run
control's three reset nets all lead back to the copy register ``u_control_reset`` behind its test-mode mux
(``_038103_``).

=====================  =====  =======
Cell                   Added  Removed
=====================  =====  =======
``sg13g2_sdfrbpq_1``   8
``sg13g2_buf_2``       3
``sg13g2_a21oi_1``     6
``sg13g2_o21ai_1``     4
``sg13g2_nand2_1``     4
``sg13g2_nand2b_1``    3
``sg13g2_inv_1``       3
``sg13g2_and2_1``      2
``sg13g2_nor2_1``      2      1
``sg13g2_nor2b_1``     2
``sg13g2_and4_1``      1
``sg13g2_nor3_1``      1
``sg13g2_nand4_1``            1
Total                  39     2
=====================  =====  =======

The 28 gates are the wait count with its clear and its hold at 127, the start of a common middle and ``arm``'s new
input, at most nine gates deep. The three buffers are the new clock leaf and one buffer each for the new flops' reset
and scan enable. Of release 1.2's arming logic, the ``nand4`` of the waiting reports (``_063911_``) has the function
of a gate of the new netlist, so it stays and feeds two new gates. The ``nand4`` of the middle reports (``_063910_``)
and the ``nor2`` behind both (``_063912_``) are removed, since the new netlist takes the middle as an ``and4``. The
hold buffer ``hold27281`` ahead of ``arm``'s D pin stays and takes the new ``a21oi``, so ``arm`` keeps its D net with
its hold repair, its output net and its loads.

Place and free sites
--------------------

Nine of the run control's flops lie in the lane band at x = 1,181 to 1,271 um and y = 251 to 278 um, about 790 um west
of the spine, and ``start`` lies in the centre channel at (1,245.84, 451.71) um. The placer put them beside the eight
lane state registers that read ``arm``, which all lie within 91 um of it. ``arm`` drives a ``nand2`` 14 um away and
the next flop of its chain 39 um away. Every net of ``arm`` is therefore local, and each path from ``arm`` to a lane
passes one of those state registers, which the ECO does not touch.

Within 60 um in x and y of the run control's median (1,245.84, 266.49 um), fillers hold 2,641 sites (1,267.7 um of
row) in 154 runs. Of these, 27 runs are wide enough for a scan flop (16.80 um), and 17 of those have no Metal1 or
Metal2 of a clock net over them. The new cells need 426 sites (204.48 um), and the removed ones free 10. The eight
flops take the tightest group of those 17 runs, which keeps them within 19 um in x and 15 um in y:

==========  ========================  =====  =========
Row y (um)  Filler run, x (um)        Sites  New flops
==========  ========================  =====  =========
272.16      1,187.52 to 1,206.24      39     1
275.94      1,186.08 to 1,204.80      39     1
279.72      1,186.08 to 1,231.68      95     2
283.50      1,184.16 to 1,246.08      129    2
287.28      1,186.56 to 1,241.76      115    2
==========  ========================  =====  =========

The runs are given as the 60 um window cuts them. The gates, the leaf and the two buffers take the filler runs nearest
their loads, as in ECO 2, with every cell of the layout locked while the new ones are legalized.

Clock leaf
----------

The ten flops hang on five leaves of the ``clk_core`` tree, with at most three of them on one leaf. Leaf N below is
the buffer ``clkbuf_leaf_N_clock_spine``, and parent M is ``clkbuf_M_clock_spine``.

====  ============  =====  ==================================  ==========  ============  ======
Leaf  Cell          Sinks  Flops of the run control            Parent      Parent cell   Fanout
====  ============  =====  ==================================  ==========  ============  ======
362   ``buf_2``     5      ``mid_bin_seen[1]``, ``[2]``        10_42__f    ``buf_8``     7
365   ``buf_2``     5      ``arm``, ``waiting_seen[0]``        10_42__f    ``buf_8``     7
366   ``buf_2``     5      ``waiting_seen[1]`` to ``[3]``      10_42__f    ``buf_8``     7
769   ``buf_2``     5      ``mid_bin_seen[0]``, ``[3]``        10_113__f   ``buf_16``    7
762   ``buf_4``     7      ``start``                           10_112__f   ``buf_8``     7
====  ============  =====  ==================================  ==========  ============  ======

Eight more sinks on any of these leaves would pass the fanout limit of 8 (review row E3-1). The new flops therefore
get a leaf of their own, an ``sg13g2_buf_2``, which is the cell of four of the run control's five leaves and of 838 of
the tree's 1,306. Its input goes on ``clkbuf_10_42__f_clock_spine`` (``sg13g2_buf_8`` at (1,234.80, 251.37) um, 26 um
from the run control's median), whose fanout then reaches 8. The other two parents lie 236 and 264 um away. The leaf
is placed at the middle of its eight flops, near (1,200.6, 283.0) um and 66 um from the parent, and it drives only
them, well within the tree's cluster diameter of 60 um. The new input also loads the parent's net, so the clock
reaches the parent's seven present leaves a little later. The ECO's run record gives the new leaf's skew to the run
control's present flops and its clock-pin slew at the slow and the fast corner.

Scan chain
----------

The survey traces each chain backwards from every scan data pin through buffers, delay cells and inverter pairs. It
finds 2,119 flops in chains 0 to 6 and 2,117 in chain 7, as the release run r14 reported. All ten flops of the run
control are in chain 3, at places 1,092 to 1,110 of its 2,119 and ``start`` at 1,244. The new flops join chain 3
between ``mid_bin_seen[1]`` and ``mid_bin_seen[2]``, whose leaf 362 hangs on the new leaf's parent, so that the new
scan links stay within one branch of the tree. Chain 3 then holds 2,127 flops and the other seven keep their lengths,
0.47% above the shortest where the chains stage allows 10%. The ECO writes its own chain report,
``build/eco3/chains.rpt``, in the form of the chains stage's, and release 1.3's scan-shift check (``CHAIN_REPORT``)
and the hand-off tables (``scripts/handoff_tables.py --chains``) read it, not the chains stage's (review row E3-5).

Nets
----

The new logic reads the run control's registers and ``_063911_``. Its flops need a clock, a reset and a scan enable.
Distances are taken from the middle of the new flops to the net's nearest pin in the layout.

=================================  ==========================  ======  =========  ===========  ====================
Net of the layout                  Driver                      Fanout  New loads  Nearest pin  Action
=================================  ==========================  ======  =========  ===========  ====================
``u_run_control.mid_bin_seen[k]``  its flop                    2       1          17 to 22 um  none
``_030607_``                       ``_063911_`` (``nand4``)    1       2          45 um        none
``clknet_10_42__f_clock_spine``    parent 10_42__f             7       1          25 um        new leaf
``net17049``                       ``rebuffer17049``           5       1          17 um        ``buf_2`` for the
                                                                                               8 reset pins
``net22831``                       ``fanout22831``             7       1          16 um        ``buf_2`` for the
                                                                                               8 scan-enable pins
=================================  ==========================  ======  =========  ===========  ====================

``net17049`` carries the reset of ``arm`` and ``mid_bin_seen``, and ``net22831`` the scan enable of ``arm``. The run
control's reset pins are on three nets with room for two or three more loads, and its scan-enable pins on six nets,
five of which already drive 8. Eight new pins on any of them would pass the fanout limit. By ECO 2's rule each group
of up to eight new loads therefore gets an ``sg13g2_buf_2`` placed among them, which hangs on the net with room
nearest the new flops, ``net17049`` for the reset and ``net22831`` for the scan enable. No net that the new cells read
has its nearest pin beyond ECO 2's 150 um, so no buffer at a driver is needed. The new nets have at most five loads
each, and a new flop's output one more for its scan link.

The plan routes 47 nets again: 39 new ones (28 gate outputs, 8 flop outputs and the outputs of the leaf and the two
buffers) and the eight nets of the layout above, where ``mid_bin_seen[1]`` also takes the chain's new link. The nets
of the two removed gates go with them. The router will move some neighbours as well, as in ECO 2 (21 of its 272). All
of them are routed on Metal1 to Metal5, below the frozen supply layers. ``clknet_10_42__f_clock_spine`` is the first
clock net of ``tcf`` that an ECO routes again.

Sign-off configuration and margins
----------------------------------

``signoff/tcf_eco3.toml`` is written with the ECO. Its [frozen] table starts from release 1.2's DEF
(``build/eco2/tcf_top.def``) and keeps what ECO 2's keeps: ports, clock tree, placement, pins, pin order, outline, and
TopVia1 to TopMetal2. Its exceptions, with their reason, are the removed gates ``_063910_`` and ``_063912_`` of
release 1.2's arming logic, and the new leaf buffer with its eight flops. Whether the clock-tree check also names
``clkbuf_10_42__f_clock_spine``, whose fanout grows, shows only in its first run, and it would then join the list with
the same reason. The goals bound ``cells_added``, ``cells_removed`` and ``cells_moved`` at the record's counts. The
plan gives 39, 2 and 0, and hold or antenna cells that the ECO's own repair adds raise the first. The drop share keeps
ECO 2's goal of ``ir_drop_pct`` at most 0.758, against the 0.7507% that release 1.2 reads at the workload's current
(r13), since some forty cells beside the run control should not move it by a hundredth. The run start at P = 20 is
held by the extra bench of review row E3-4, not by goals.

The ECO keeps release 1.2's margins at sign-off, which are setup +0.059 ns on the seed loader's clock-gate enable,
hold +0.055 ns (r14: ``setup_slack_ns=0.059122``, ``hold_slack_ns=0.054684``) and a drop of 0.7507% against the goal's
0.758%. The loader's path runs from stage 3 at (3,248, 764) um to the loader's clock gate at (3,545, 310) um (release
1.2's DEF), over 2,000 um east of the run control and on other branches of the tree, so only a rerouted neighbour
could reach it. The arming paths change only through the clock, whose parent with the extra leaf delays its present
leaves a little. If a margin is lost, the record states what took it and why no better place was found.

The plan leaves three things to the ECO's run. It timed nothing, so the slack of the new paths, the leaf's skew and
slew, recovery through the new reset buffer and hold on the new scan links come from the record. The survey keeps a
gate of the layout only where the new netlist has a gate of the same function, while the router's netlist update,
which found ECO 2's change, may match differently (a complement, for example), so the stage's change list gives the
final counts. Sites under clock wires were judged from the Metal1 and Metal2 shapes of clock nets alone.

The change as made
------------------

``make eco3`` (``flow/eco3.tcl``) made the change on release 1.2's routed database in run r19 (run record "r19
Functional ECO 3: release 1.3's layout"). Where it departs from the plan above, the stage's change list
(``build/eco3/changes.rpt``) and its reports hold, for these reasons:

- Cells. The router's netlist update matched the arming logic differently from the survey. It keeps the ``nand4``
  of the middle reports (``_063910_``) and the ``nor2`` behind both (``_063912_``), and moves the ``nor2``'s first
  input onto a new inverter of the ``nand4``'s output, so the ``nor2`` gives "all four lanes wait and not all four
  are in the middle". Nothing is removed, and 38 cells are added: 27 gates (six ``a21oi``, four each of ``o21ai``,
  ``nand2`` and ``inv_1``, three ``nand2b``, two each of ``nor2b`` and ``and2``, one ``nor3`` and one ``nor2``), the
  eight ``sg13g2_sdfrbpq_1`` and three ``sg13g2_buf_2`` (the leaf and the reset and scan-enable buffers). No cell of
  release 1.2 moved, and the repair of the new gates resized none.
- ``arm``'s D pin. The netlist update moves it straight onto the new ``a21oi``. The stage moves the input of the
  hold buffer ``hold27281``, which fed that pin alone, instead, so ``arm`` keeps its D net and its hold repair, as
  planned.
- Clock of ``middle_before``. Its D comes from the middle reports, and two of the four ``mid_bin_seen`` bits sit on
  leaf 769. It takes that leaf (fanout 5 to 6) rather than the new one, so its capture clock is that of its own
  launching flops (review row E3-6). The new leaf drives the seven ``wait_cycles`` flops.
- Nets. The new logic and its nets are local to the run control, about 790 um west of the spine. 55 nets were routed
  again: the 46 whose pins changed (the 27 gate outputs, the 8 flop outputs, the outputs of the leaf and the two
  buffers, the two clock nets that gain a load, ``clknet_10_42__f_clock_spine`` and ``clknet_leaf_769_clock_spine``,
  the reset and scan-enable nets ``net17049`` and ``net22831``, ``mid_bin_seen[1]``'s output, which takes the chain's
  new link, and ``_030606_`` to ``_030608_``) and 9 neighbours that the router moved. The new cells took 81 filler
  cells, and 48 fillers were placed again in what they left.
- Scan chain. The chain runs ``mid_bin_seen[1]``, ``wait_cycles[3]``, ``[2]``, ``[0]``, ``[1]``, ``[6]``, ``[5]``,
  ``[4]``, ``middle_before``, ``mid_bin_seen[2]``: the new leaf's flops first, in the order of the shortest hops, and
  ``middle_before`` last. The new leaf's clock comes latest, so no scan link runs from leaf 769 into it. The first
  layout took the eight flops in hop order alone, which put ``middle_before`` ahead of ``wait_cycles[1]``, and
  sign-off's slack group read a hold of +0.052 ns on that link at the fast corner, below release 1.2's +0.055 ns.
  The stage traces all eight chains from their ports and writes ``build/eco3/chains.rpt``: chain 3 holds 2,127 flops,
  the others keep 2,119 (2,117 for chain 7), 16,958 in all.
- Frozen exceptions. The first run of the ``frozen`` group with the two parent buffers listed failed on "frozen.except
  names that match no change" for both: the clock-tree comparison does not count a buffer that gains a load. The
  exceptions are the leaf and the eight flops alone (review row E3-7).
- Places. The gates and flops took the filler runs nearest the middle of what they connect to, which spread the
  eight flops over 76 by 53 um between x = 1,207 and 1,283 um rather than the 19 by 15 um of the table above. The new
  leaf sits at (1,271.04, 272.16) um.

The stage's own timing of the change, on its own extraction in the functional mode with ``scan_en`` free (so that
the scan links are timed as well), is in ``build/eco3/timing.rpt`` and the record. Sign-off's figures are those of
the record and the release run.

Derivative tcf28
================

``tcf28`` is the block at the planned 28 pads per lane, so it reads all 112 pads of the ASIC. It has release 1.2's
function and an outline of its own. Its top module ``tcf28_top`` (``tcf28/rtl/tcf28_top.sv``) has exactly the ports of
``tcf_top`` and holds it as ``u_tcf`` with ``PADS_PER_LANE`` = 28, so that one library can hold the views of both
blocks. Clocks, modes, resets, supplies, port names and budgets are those of ``tcf``, and the rules of the chapters
above hold at P = 28. Figures measured at the trial synthesis and floorplan of ``tcf28`` are from the run record "r15
Derivative tcf28: first full pass". Figures of ``tcf`` are release 1.2's (run record "r14 Release 1.2 from a clean
checkout"), and the estimates below are scaled from them.

Sources and flow
----------------

``tcf28`` is synthesized from the copy that release 1.2 is built from, which is release 1.1's RTL with ECO 2's patches
applied whole (the held stage 3 push, ``TRACKLET_OVERFLOW`` counting held cycles and the row advancer's drop handling,
review row D28-4), plus the wrapper. ``make tcf28-src`` builds that copy in ``build/tcf28/src``. It applies ECO 2's
patches first and then those of ``tcf28/patches``, which name the wrapper as the top and point the bench at P = 28.
``rtl/`` and ECO 2's patches stay as they are, so releases 1.0 to 1.2 keep rebuilding byte for byte. A fix that
``tcf28`` needs in its RTL goes into ``tcf28/patches`` as a further patch. The run-start patch of release 2.0 also
changes the copy's reference model and case generator, so the cases at P = 28 are written from the copy
(``make cases-tcf28``), and ``tcf``'s own cases stay those of ``model/gen_cases.py``.

The layout runs through the same flow scripts with ``BLOCK=tcf28`` (or ``make tcf28-NAME``) in its own build folder.
``flow/tcf28.tcl`` is read after ``flow/settings.tcl`` and replaces settings of the same name: the core size, the
TopMetal2 and TopMetal1 strap widths and ``tm2_bars``, which makes the power grid stage draw each TopMetal2 strap as
bars with slits between them in the first pass. Releases 1.0 to 1.3 of ``tcf`` had solid straps in the flow (review
row D28-3), and from release 1.4 ``tcf``'s settings draw ``tcf28``'s three bars, with taps of release 1.3's width. The file also states the placement density, which stays at ``tcf``'s 0.62 because lower targets gave
longer wires and no better sign-off timing (run record "r16 Derivative tcf28: placement density"). The first release
of ``tcf28`` will be 2.0.

Function at 28 pads per lane
----------------------------

A bin holds exactly 28 samples, and at 5 MS/s a bin starts every 28 cycles. Every lane therefore takes a sample in
every cycle with no gap between bins, in every run and not only at the peak. The figures that depend on P are:

==================================================  ==============================  ==========  ============
Figure                                              Rule                            P = 28      P = 20
==================================================  ==============================  ==========  ============
Lane history (samples)                              2P + 3                          59          43
Front-end skew bound (cycles, bins every 28)        see section Run start and stop  11          12
Lane queue entries                                  ceil((P+2)/4) + 1               9           7
Slots in each search stage                          ceil(P/2)                       14          10
Stage 3 busy at the peak (cycles)                   reads + 4 + 1 + pushes          34 of 56    26 of 40
Loss-free ``tracklet_ready`` stall at the peak      1,020 - (G + LAG) P - t         628 - t     740 - t
Same, measured on release 1.2's RTL                                                 664         768
Largest span G at the peak                          row 0 within 255 entries        28          31
Largest G with a complete backward part             rows 1 to 3 within 255          14          21
Map pad nodes read                                  pad coordinate below 16 P       0 to 14     0 to 10
==================================================  ==============================  ==========  ============

The skew bound follows from section Run start and stop. The latest lane's pad count reaches 14 in the 14th cycle
after its ``bin_start`` sample. The common middle begins there, and the lanes are ARMED three cycles
later, in the 17th. The earliest lane's next ``bin_start`` sample comes 28 cycles after its own and must not come
before that, so the lanes' bin starts may be at most 11 cycles apart. Since only the first cycle of a common middle
arms, this holds for a run start in any cycle of a bin. At 12 to 14 cycles every lane more than 11 cycles ahead of the latest
starts one bin after the others, and its B stays one lower for the run without a bin error. Where the lanes share no middle, the time-out arms
them 130 cycles after they entered WAIT, and each starts at its own next bin start. The time-out needs 128 consecutive
waiting cycles without a common middle, so within the bound a pause of the front end splits the origin only when it
holds the lanes between their bin starts of one bin long enough for 128 cycles to pass from the earliest lane's bin
start to the latest lane's (review row D28-13, open). Lanes that
wait through a pause between bins start together at the second bin after it, or at the first if the middle before
the pause armed them. The integration notes give the top the bound. This arming is release 2.0's
and comes from ``tcf28``'s own patch of the run control (``tcf28/patches/15-run-start.patch``, review rows D28-7 and
D28-9). Release 1.2 of ``tcf`` still arms in any cycle of the common middle, and release 1.3 takes the same patch.

A bin at P = 28 has no idle cycle. A cycle with ``valid`` low inside a bin whose successor starts on time is
therefore a lost sample and makes a short bin, where at P = 20 the 8 idle cycles can take up a late sample. For
example, when lane 2 misses the sample of pad 10 in bin t, the windows centred at pads 9 to 25 of bin t - 1 are
evaluated with later taps one pad too high (all three from pad 11 on), those at pads 26 and 27 and all of bin t
are lost, and bin t + 1 is evaluated against an empty earlier bin. B stays right. A lost ``bin_start`` flag at bin
t + 1 loses the centre at pad 27 of bin t - 1 and all of bins t and t + 1, and that lane's B then stays one below
the others until the next run start (section History validity and bin-length errors). After any bin error during a
run, software must stop and restart the run. The run ``bin_errors_p28`` checks both cases and the restart.
``skew_p28`` checks skews of 0, 1, 11 and 12 cycles with the lanes waiting, ``late_start_p28`` a run start in each of
the 28 cycles of a bin at skews of 5 and 11 cycles, and ``arm_timeout_p28`` the time-out, with lane bin starts 0, 10,
20 and 5 cycles apart and with a lane that gets no bin starts, armed exactly at a bin start and one cycle after it.
The run control and lanes alone are checked against the arming rule by ``make sim-tcf28-run-start``, including
pauses of 100 to 190 cycles between bins and of 100 to 160 cycles inside a bin, each with run = 1 in 28 successive
cycles.

The stall limits come from section Tracklet queue and stalls with the reset link settings (G = 8, LAG = 6). The peak
runs of release 1.2's RTL at P = 28 lose nothing at 664 cycles, and at 665 cycles they lose one tracklet, which its
slot replaces by a valid chain that the model does not hold. That makes t about -36 cycles. ``tcf28``'s bench runs
the peak at P = 28 with stalls of 664, 665 and 666 cycles and expects exactly these outcomes (review row D28-5), and
sign-off's peak run holds ``tracklet_ready`` low for 500 cycles, as for ``tcf``.

At the peak each row receives 7 points a bin. Row 0 must hold the seeds of G + LAG bins and a group of up to 14 seeds
being loaded, which is 252 entries at G = 28 and 259 at G = 29, past its 255 (at G = 31 the bins alone need 259).
The span run of ``tcf28`` (``peak_span_p28``) therefore uses G = 28. A larger G at the peak makes row 0 drop seeds,
which are counted in ``SEEDS_DROPPED``.

Size
----

Instances are counted as for ``tcf`` (section Outline), on the synthesized netlist without buffers and ties, SRAMs
included. The architecture estimated about 55,000 instances and 19,700 registers for ``tcf28`` (Namangan-TCF
architecture, section "Derivative tcf28: 28 pads per lane").

======================================  ===================================  =================================
Item                                    ``tcf28``, trial synthesis           Reference
======================================  ===================================  =================================
Instances without buffers and ties      55,593                               about 55,000 (estimate), 49,121
                                                                             for release 1.0's RTL at P = 20
All synthesized cells                   56,963                               ceiling 64,000
Registers                               19,602 (19,559 ``sg13g2_dfrbpq_1``,  about 19,700 (estimate)
                                        43 ``sg13g2_dfrbpq_2``)
Clock gates                             194 ``sg13g2_slgcp_1``
Cell area at the scan twins' size       1,604,820.5 um2                      1,401,008.9 um2 in ``tcf``
SRAMs                                   951,865.7 um2                        the same 12 macros
Total                                   2,556,686 um2                        about 2.56 mm2 (estimate)
======================================  ===================================  =================================

Against release 1.0's RTL at P = 20, counted the same way, the count grows by 6,472 (13%), mostly in the lanes, their
queues and the twelve more search slots. The count lies 1.1% above the estimate. The synthesized cells stay 7,037 (11%) under the ceiling, which
is twice the specification's estimate of about 32,000 instances at 28 pads per lane.

Outline
-------

As for ``tcf``, the die is a 4:1 rectangle in whole sites (0.48 um) and rows (3.78 um), with core margins of 10.08 um
at the sides and 11.34 um at the bottom and top, and the measured area fills 52% of the core:

   A_core = 2,556,686 / 0.52 = 4,916,704 um2

With S sites and R rows the die measures (0.48 S + 20.16) x (3.78 R + 22.68) um. A die at 4:1 needs
S = 31.5 R + 147, and 0.48 S x 3.78 R = A_core then gives R = 290.98. We take 291 rows and 9,313 sites.

============================  ==============================================  ===================================
Item                          ``tcf28``                                       ``tcf``
============================  ==============================================  ===================================
Core                          9,313 sites x 291 rows, 4,470.24 x 1,099.98 um  8,432 x 263, 4,047.36 x 994.14 um
Core area                     4,917,175 um2                                   4,023,642 um2
Die                           4,490.40 x 1,122.66 um (5,041,192 um2),         4,067.52 x 1,016.82 um, 4.000:1
                              3.9998:1
Utilization at the floorplan  52.0% (0.51995)                                 52.0% at RTL freeze
Spine                         x = 2,245.20 um                                 x = 2,033.76 um
============================  ==============================================  ===================================

The architecture's estimate was a core near 4,440 x 1,110 um. The core is 22% larger than ``tcf``'s, while the
measured area grows by 9%, because ``tcf`` kept its outline frozen when the grouped search later added cells.

The outline is frozen here, at 9,313 sites by 291 rows and a die of 4,490.40 x 1,122.66 um (5,041,192 um2). In the
first full layout the cells with ties and buffers fill 54.0% of the core once placed and 57.3% once routed, with the
clock tree, repair and hold cells (run record "r15 Derivative tcf28: first full pass"). The floorplan check allows
``tcf``'s ceilings of 65% placed and 69% routed.

Bands
-----

The macro rows keep their heights, 118.78 um for the banks and 136.97 um for the point buffers. The free height is

   1,099.98 - 2 x 118.78 - 136.97 = 725.45 um

and ``flow/macros.tcl`` divides it 290 : 200 : 130, as for ``tcf``. Each macro row's lower edge is snapped to a whole
row above core_y0 = 11.34 um. The south bank row goes to 11.34 + 725.45 x 290 / 620 = 350.66, which rounds to
351.54 um (90 rows). The north bank row goes to 351.54 + 118.78 + 725.45 x 200 / 620 = 704.34, which rounds to 703.08
um. The point buffer row takes the highest row that holds it, 971.46 um, and 2.89 um are left above it.

=================  ===================  ======  ======  ==============================================
Band               y (um)               tcf28   tcf     Change
=================  ===================  ======  ======  ==============================================
Lane band          11.34 to 351.54      340.20  291.06  Four lane queues of 9 entries at the spine
South bank row     351.54 to 470.32     118.78  118.78
Centre channel     470.32 to 703.08     232.76  198.74  Same logic as in ``tcf``
North bank row     703.08 to 821.86     118.78  118.78
Tracklet band      821.86 to 971.46     149.60  126.92  Search stages of 14 slots
Point buffer row   971.46 to 1,108.43   136.97  136.97
=================  ===================  ======  ======  ==============================================

The lane band gains the most, and needs it. Its four queues of nine 112-bit windows hold 4,032 flops at the spine,
about 0.28 mm2 at 69 um2 a scan flop (3,136 flops and 0.22 mm2 at P = 20). The longest push pipeline, from the
middle of lane 0 to the spine, grows from 1,518 to 1,676 um and keeps its three registers, about 420 um a hop.

Macros
------

``flow/macros.tcl`` places the macros from the spine, and their offsets are those of ``tcf`` within a site. The map
banks keep their distance from the spine, so the address path to the farthest bank stays at 1.3 mm.

====================================  ===========  ======  ==========================================================
Macros (lower-left corners)           Orientation  y (um)  x (um)
====================================  ===========  ======  ==========================================================
Banks 0, 2, 4, 6 (d even)             MX           351.54  948.96, 1,548.48 (west pair), 2,345.28, 2,944.80 (east
                                                           pair)
Banks 1, 3, 5, 7 (d odd)              R0           703.08  the same x as banks 0, 2, 4, 6
Point buffers, rows 0 to 3            R0           971.46  685.92, 1,392.00, 2,395.20, 3,101.28
====================================  ===========  ======  ==========================================================

The bank pairs span 1,296.24 to 100.24 um west of the spine and 100.08 to 1,296.08 um east of it, around the 200 um
gap. The point buffers span 1,559.28 to 150.37 um west and 150.00 to 1,558.91 um east, around the 300 um gap.

Pins
----

=============  =================================================  =====  ===========================================
Edge           Pins                                               Count  Place
=============  =================================================  =====  ===========================================
South          ``fe0`` to ``fe3``                                 48     12 per lane in the middle half of its
                                                                         quarter (1,117.56 um), centred 1,676.34
                                                                         and 558.78 um west and east of the spine
North          ``cluster_*``, ``tracklet_*``                      132    within 280 um centred on the spine, about
                                                                         2.1 um apart
West           AXI4-Lite (114), clocks, resets, scan, test and    139    anywhere between the 20 um corner
               BIST (25)                                                 keep-outs
West and east  Three ``VDD`` and three ``VSS`` TopMetal2 taps at  12     at the strap centres, 10 um deep
               each end
=============  =================================================  =====  ===========================================

The block has 319 signal pins, and its abstract has 321 with ``VDD`` and ``VSS``. The west edge takes 139 pins on
1,122.66 um, one per 8.1 um on average against 7.3 um in ``tcf``. That is about 11% of the 1,289 places that the pin
placer's 0.84 um pitch gives between the keep-outs. In the trial floorplan the west pins lie between y = 20.58 and
971.46 um.

The pin placer orders the pins within their sides by the netlist, so a new netlist moves them. From release 2.0 every
signal pin of ``tcf28`` stays where r15's routed layout has it: ``flow/tcf28_pins.tcl``, generated from that DEF by
``scripts/pin_places.py``, places each pin in place of the placer, and the integration notes list the positions.

Power grid
----------

The grid has ``tcf``'s structure (section Power grid), with wider straps, slits drawn in the first pass and more
cuts near the taps.

===============================================  ===================================  =================================
Element                                          ``tcf28``                            ``tcf``, releases 1.1 to 1.3
===============================================  ===================================  =================================
TopMetal2 straps, three per rail                 99 um                                53 um
Slits along each strap                           two of 6 um, drawn by the power      one of 6 um, drawn by ECO 1
                                                 grid stage
TopMetal2 bars                                   3 x 29 um                            2 x 23.5 um
Closed pieces                                    12 um at each end                    12 um at each end, 26 um over
                                                                                      each TopVia2 array
TopVia2 arrays                                   14 x 6 cuts under each bar           27 x 5 cuts
TopMetal1 straps, 100 um pitch                   12 um                                10 um
Metal1 to TopMetal1 stacks                       29 cuts a level                      24 cuts a level
===============================================  ===================================  =================================

The straps of a rail are 366.66 um apart (a third of the core height), and ``VDD`` and ``VSS`` alternate. Their
centres are at y = 53.505, 420.165 and 786.825 um for ``VSS`` and y = 236.835, 603.495 and 970.155 um for ``VDD``, and
the taps at x = 5.0 and 4,485.4 um. The flow places a strap's centre a quarter pitch less half its width above the
core's lower edge, as for ``tcf``, so the wider straps sit 17.5 um lower than 64 um ones would.

Each bar is a stripe of its own, 29 um wide, under the slit rule's 30 um (``Slt.c.TM2``), and 6 um from its neighbour,
as TM2.bR asks of long lines. pdngen gives every bar its own TopVia2 array at each TopMetal1 crossing, and 12 um end
pieces join the three bars under each tap. ECO 1's drawing also closes the slits over every TopVia2 array. We drew
that first, and sign-off's drop analysis then took each closed piece as a wire across the strap through which the
bars' current had to pass at every crossing. With those pieces the drop stayed at 0.84% of the supply at the
workload's power, for 64 um straps with one slit as for 99 um straps with two, and with more closed pieces it rose to
1.06% (run record "r15 Derivative tcf28: first full pass", review row D28-2). Without them each bar carries its share
straight to its own arrays.

The load at the peak grows less than the logic. The SRAMs draw 49.1 of ``tcf``'s 170.7 mW at the peak, and they are
read at the same rate at P = 28. Scaling the clock's 26.5 mW with the registers (19,602 against 16,950, 1.157 times)
and the other 95.1 mW with the cell area (1.145 times) gives about 188.7 mW, 1.105 times ``tcf``'s, or about 197 mA a
rail at 1.25 times. This is an estimate, and we carry 1.10 to 1.15 as its range.

IR drop
-------

``tcf28`` takes ``tcf``'s share of the 2%, which is 0.94% per rail at 1.25 times peak power, the larger of ``tcf``'s
two rails (0.91% on ``VDD``, 0.94% on ``VSS``). The top's remainder of 1.06% is then unchanged (Namangan-TCF
integration notes, section Static drop). Static drop scales with current, so ``signoff/tcf28.toml`` holds the share as a
goal of ``ir_drop_pct`` <= 0.752 at the workload's own power (0.94 / 1.25). The specification's limit of 1.6% stays in
``signoff/tcf28.limits.toml``.

The drop along a strap fed from both ends scales with its length times its current over its width. Scaled from
``tcf``'s measured figure with one slit, as the review's first reading did:

=============================================  ====================  ====================================
Step (``VSS``, 1.25 times peak power)          Factor                Drop
=============================================  ====================  ====================================
``tcf``, release 1.2, measured                                       0.94%
Length, 4,490.40 / 4,067.52 um                 1.104                 1.04%
Current (estimate)                             1.105 (1.10 to 1.15)  1.15% (1.14% to 1.19%)
Width, bars of 3 x 29 against 2 x 23.5 um      0.540                 0.62% (0.62% to 0.64%)
=============================================  ====================  ====================================

The first full layout measures 0.63% on ``VDD`` and 0.66% on ``VSS`` at 1.25 times (0.50% and 0.53% at the workload's
own 175.8 mW), which meets the share with 0.28 points in hand. The load came out at 1.03 times ``tcf``'s 170.7 mW,
below the estimate's range. The drop is worst in the middle of the length, at a bank on ``VDD`` and beside the spine
on ``VSS``. Release 2.0 (run r17) measures 0.64% and 0.62% at 1.25 times (0.51% and 0.50% at its own
181.5 mW), with the worst points again in the middle of the length.

Electromigration
----------------

The via stacks under the TopMetal1 straps nearest the taps carry tap current, and in ``tcf`` they had under 8% in hand
(review row D28-1). Their current follows the tap current, and their density falls with the number of cuts:

=============================================  ===============================  ==================================
Element (1.25 times peak power)                ``tcf``, measured                ``tcf28``, first full layout
=============================================  ===============================  ==================================
Via1 to Via3 stacks                            0.649 of the LEF limit, 24 cuts  0.380, 29 cuts, worst at (1,785.08,
                                               (first ``VDD`` TopMetal1 strap,  529.20 um) in the middle of the
                                               at 85.08, 257.04 um)             length; the stacks beside the taps
                                                                                are no higher
SRAM Via4 arrays (84 cuts)                     0.651                            0.632, each SRAM's own current
TopVia2 arrays                                 135 cuts                         0.010 (84 cuts beside the west taps)
TopMetal2                                      0.240                            0.050, at the west end piece
Metal1 rails                                   0.558                            0.390
Tap currents                                   25.9 to 33.9 mA, 177.9 mA a      24.5 to 37.4 mA, 183.1 mA a rail
                                               rail
=============================================  ===============================  ==================================

The estimate before the layout put the stacks at 0.59 with 29 cuts (0.72 with 24, over the EM check's 0.70), and the
layout with bars measures less. The layout of release 2.0 (run r17) reads 0.581 on the stacks, worst at (2,835.08, 487.62 um) on
``VSS``, 0.641 on the SRAM Via4 arrays and 25.4 to 38.3 mA a tap, 189.0 mA a rail: its placement puts more of the
datapath's current beside that stack, close to the estimate. The SRAMs are each fed at one point and carry only their own current, which P does not
change, so their Via4 arrays stay the highest element. The EM check fails above 0.70.

Clock tree
----------

The clock tree has ``tcf``'s structure (section Clock tree): a trunk of ``sg13g2_buf_16`` at most 250 um apart from
the west pin to the spine, a balanced tree from there with 0.15 ns of skew at most, and the SRAM clock pins 1.0 ns
ahead. The spine lies 211.44 um farther from the west pin than in ``tcf``. In the trial floorplan the ``clk_core`` pin
is at y = 275.10 um, 2,266 um in a straight line from the trunk's end at the spine (y = 586.70 um, the middle of the
centre channel). The trunk script counts its steps on that line and takes ceil(2,266 / 250) = 10 buffers against 9
over 2,038 um in ``tcf``. The trunk is routed across and up, so each hop is about 222 um across and 31 um up, about
253 um of wire, and the routed trunk is about 2,530 um long (review row D28-6). The 250 um spacing is a rule of the
script, not a limit, and sign-off's clock checks judge the slew at every trunk buffer. The extra stage and wire add the
same delay at every register, so register-to-register paths do not see it. It raises the insertion delay that the
top's tree must match, and ``clk_axi``, whose insertion delay follows that of ``clk_core`` at the west end within
150 ps, gets as much more.

Timing
------

The budgets are those of section Timing budgets. In release 1.2 the worst path at sign-off (+0.059 ns) runs from stage
3's state into the seed loader's clock gate. It met timing only after ECO 2 merged an ``or4`` and an ``a22oi`` into one
``a21oi`` on the routed layout, which gained 0.38 ns. A fresh synthesis with 14 slots does not make that merge and
may miss by about 0.3 ns (estimate).

The placed timing of ``tcf28`` at the slow corner, with ideal clocks, OCV and uncertainty, must come within 5% of the
period, which is a WNS no worse than -0.36 ns. If it does not, or if the loader's enable misses later in the flow, the
fix goes into ``tcf28``'s sources as a patch in ``tcf28/patches`` with the path report as its reason. The stall limits
at P = 28 are then measured again, because a change to the loader can move them. The trial layout meets the rule.
Its only failing endpoint is a recovery path of the tracklet builder's reset, from its reset copy to a slot of stage
2, at -0.103 ns, and the loader's enable is not among the failing paths.

Routed and extracted, sign-off reads setup slack of +0.255 ns at the slow corner, on a recovery check from the
tracklet builder's reset copy into stage 3, +0.394 ns from register to register (lane 2's window clock gate), and hold
slack of +0.056 ns at the fast corner, in every mode (run record "r15 Derivative tcf28: first full pass"). The
loader's enable is not among the five worst paths of ``clk_core``, so ``tcf28`` needs no patch for it, and the stall
limits stand as measured on release 1.2's RTL.

The layout of release 2.0 (RTL with the run-start patch) first missed setup by 0.634 ns in sign-off on a
configuration read-back path whose wires run out to the lanes, while the flow's own routed timing read +0.42 ns
(run r16d). The platform's wire model gives each cut of Via1 to Via4 2 ohms where the kit's LEF and sign-off's
extraction give 20, so the flow saw long, via-rich wires as too fast and repair left them. ``flow/tcf28.tcl`` sets the
kit's cut resistances (``cut_resistance``) for every estimate and extraction of ``tcf28``. The release layout then
reads setup slack of +0.354 ns at the slow corner (lane 0's ``bin_count`` into its window), recovery +0.888 ns and
hold +0.146 ns at the fast corner, in every mode, with a placed WNS of -0.074 ns (run record "r17 Release 2.0 from a
clean checkout").

Scan
----

The 19,602 flops of r15 form eight chains, seven of 2,451 flops and one of 2,445, well within the 10% balance, with
one lockup latch where chain 0 passes from ``clk_axi`` to ``clk_core``. The run-start patch of release 2.0 adds eight
flops to the run control, and the chains hold 19,610, seven of 2,452 and one of 2,446. A chain shifts in 98 us at 25 MHz (85 us in
``tcf``). The 194 clock gates have their test enable on ``scan_en``, as in ``tcf``.

Sign-off
--------

``signoff/tcf28.toml`` includes ``signoff/tcf28.limits.toml``, which keeps ``tcf``'s limits and cell ceiling of
64,000, and runs on the patched copy's ``design.json`` with ``tcf28_top`` as its top. Its power workload is the steady
window of ``peak_p28``, fed at the six TopMetal2 taps of each rail. Its own goal holds the drop to ``tcf``'s share
(``ir_drop_pct`` <= 0.752 at the workload's own power), and it runs the kit's extra DRC rules on every layout, since
the slits are drawn in the first pass. The bench is ``tcf``'s, with the twelve runs at P = 28. Extra benches add
the stall runs and the runs ``skew_p28``, ``bin_errors_p28``, ``late_start_p28`` and ``arm_timeout_p28``
(``make sim-tcf28-stalls`` and ``make sim-tcf28-errors``). The outline joins the limits at the derivative's freeze,
as a goal on the die area of 5,041,192 um2.
