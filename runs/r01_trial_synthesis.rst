r01 Trial synthesis and the pads per lane
=========================================

Commit 68a4a58, RTL of every unit at full size, synthesized at the slow corner with
``constraints/tcf_func.sdc`` (``make synth``; the P = 20 point with the default of
``PADS_PER_LANE`` changed in a scratch copy of the same RTL).

The instance count that the size estimate refers to is that of the synthesized netlist
without buffers and ties, before scan, clock tree and repair. It includes the 12 SRAMs.

=============================  ===========  ===========
Figure                         P = 28       P = 20
=============================  ===========  ===========
Cells, all                     41,013       38,848
Buffers (buf_1, buf_2, buf_4)  1,008        947
Ties                           2            2
Cells without buffers, ties    **40,003**   **37,899**
Registers                      13,945       12,397
Clock gates                    86           78
Area, cells and SRAMs (um2)    1,896,227    1,812,753
Worst slack, synthesis (ns)    -1.11        -1.12
=============================  ===========  ===========

The plan estimated about 32,000 instances with about 11,000 scan flops. Even at the low end
of the accepted range the count is 18% above it, so ``PADS_PER_LANE`` is set to 20, the
nearest point, and the difference is stated in the specification and the README rather than
closed by cutting function. Most of the excess over the plan is in the registers (12,400
against 11,000, mainly the four lane queues of nine-sample windows, the 20-entry cluster
queue and the correction pipeline's payload) and in the interpolator, whose 21 lerps take
about 10,600 cells.

The synthesis estimate misses by 1.1 ns in two places: the lerps of the interpolator
(swap select, 17-bit difference, 17 x 5 product and sum in one cycle) and the centroid's
dividers (two quotient bits per stage). Both are taken up in the RTL before the next
placement (r02).
