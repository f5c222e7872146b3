r02 First placement and the long paths
======================================

Two placements at the slow corner (1.08 V, 125 C, 5% derate, 3% setup uncertainty,
estimated parasitics after global and detailed placement and ``repair_design``, no timing
repair), ``make place timing``:

- r02a on the RTL of commit 68a4a58 at ``PADS_PER_LANE`` = 28;
- r02b on the RTL of commit aacb87d at ``PADS_PER_LANE`` = 20, with the flow of commit 0831f09.

The worst paths of r02a, grouped by start and end:

==================================================================  ==========  =========
Paths                                                               Worst (ns)  Endpoints
==================================================================  ==========  =========
``u_interpolator.g_column[*].fraction`` to ``column[*]`` (drift)    -1.470      20
``u_map.g_bank[*].u_bank.read_data`` to ``u_interpolator.column``   -0.665      1
``u_mbist.busy`` to ``u_mbist.step[*]``                             -0.340      3
``u_core_reset.stretch`` to the point buffers (recovery)            -0.272      8
==================================================================  ==========  =========

The drift lerp did the swap select, the 17-bit difference, the 17 x 5 product and the sum in
one cycle, and its fraction bits fan out to 48 products. The core reset reached about 14,000
reset pins from one register, and repair built it as a chain of some thirty buffers across
the die. The fixes went into the RTL (commit aacb87d): each lerp registers the swapped lower
value and the difference first, the row lerp takes its difference in the transport cycle
(correction latency 11 of the 13 allowed cycles), the dividers make one quotient bit per
stage, the MBIST start is decoded a cycle early, and the core reset reaches each region
through a register of its own.

==========================  ==========  ==========
Figure                      r02a        r02b
==========================  ==========  ==========
Setup WNS, func (ns)        -1.470      +0.152
Setup TNS, func (ns)        -17.08      0.000
Setup WNS, mbist (ns)       -1.470      +0.152
Cells after synthesis       41,013      40,333
Without buffers and ties    40,003      39,369
Utilization after placing   not kept    54.4%
==========================  ==========  ==========

The worst path of r02b is the recovery of the point buffers' write registers from the tracklet
builder's reset copy (+0.152 ns). Hold is not judged before the clock tree (ideal clocks).
The split lerps and the reset copies add about 1,470 cells at P = 20 (37,899 in r01, 39,369
here), so the count is now 23% above the planned 32,000. The target of this stage, setup within 5% of the period (-0.36 ns), is met in both modes.
