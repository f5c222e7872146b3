r03 Routed layout and the first full sign-off
=============================================

RTL of commit aacb87d (``PADS_PER_LANE`` = 20), flow of commit 64cb645, built from a clean
``build/`` by ``make signoff`` (8 threads): synthesis 9 s, floorplan 1 s, scan flops 0 s,
grid 4 s, global placement 14 s, chains 2 s, placement 3 s, clock tree 30 s, repair 12 s,
global route 14 s, detailed route with routed repair 48 s, GDS merge 11 s. The sign-off run
took 26 minutes, most of it in DRC and LVS.

Clock tree and scan
-------------------

``clk_core`` enters at the west edge and runs through a trunk of nine ``sg13g2_buf_16`` to the
spine, where the balanced tree starts. The SRAM clock pins carry a latency of -1.0 ns in the
clock tree's constraints, which the tree builds as the lead of their subtree.
``clk_axi`` gets four delay cells at its root so that its west-end registers see the same
insertion delay as ``clk_core``'s.

=========================================================  =============  =============
Figure                                                     Slow corner    Fast corner
=========================================================  =============  =============
SRAM clock lead over the registers within 100 um           0.95-1.05 ns   0.41-0.46 ns
Mean arrival, clk_core registers at the west end           2.597 ns       1.159 ns
Mean arrival, clk_axi registers                            2.628 ns       1.140 ns
=========================================================  =============  =============

Eight chains of 1,750 flops (one of 1,747), 13,997 in all, stitched by location after global
placement, with one lockup latch where chain 0 passes from ``clk_axi`` to ``clk_core``
registers. The synchronizer pairs stay adjacent in their chain, so no chain ends on a first
stage.

Hold into the SRAMs (review finding DR-7)
-----------------------------------------

Worst hold slack into any SRAM data or address pin, functional pins / BIST pins, in ns, from
the layout tool's own timing; the figures are equal in ``func`` and ``mbist``. The mask pins
are tied in the RTL, so no path is timed into them.

===========================  ==============  ==============
Stage                        Slow corner     Fast corner
===========================  ==============  ==============
After the clock tree         0.169 / 0.366   0.071 / 0.125
After repair                 0.232 / 0.295   0.098 / 0.127
Routed and extracted         0.340 / 0.359   0.153 / 0.168
===========================  ==============  ==============

With the 1.0 ns lead, no SRAM input pin misses hold even before repair, where the plan's
0.3 to 0.6 ns lead missed by up to 0.30 ns.

Routing and the fixes on the way
--------------------------------

Global route with capacity adjustments of 0.3 on Metal2, 0.2 on Metal3 and 0.05 on Metal4
and Metal5 left nine gcell edges one track over the adjusted capacity and none over the real
one; setup went from -0.850 ns to +0.417 ns with the repair at global route. Detailed routing
ended with no router marker and no antenna violation.

- Abutted SRAM pairs broke Metal1 to Metal3 spacing (16 router markers): the pairs now stand
  2.88 um apart.
- Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast
  one, and read setup about 0.37 ns and hold about 0.08 ns worse than the flow's own
  extraction. The repair after detailed routing now keeps 0.4 ns of setup and 0.15 ns of
  hold margin, and 20% of slew and capacitance margin.
- The clock trunk and the lockup latch had instances and nets of the same name, which stopped
  the netlist reader of the power and gate-simulation checks; they are renamed.
- Leaf clusters are held to 60 um, which cleared clock-pin slews of up to 0.23 ns.

Sign-off
--------

The run gave ``SIGNOFF OPEN``: 29 checks passed and only ``record`` was open, because
``runs/signoff.csv`` had no row yet. From its report:

.. code-block:: text

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_clusters_per_cycle=1 synth_cells=40321 power_mw=54.695
             setup_slack_ns=0.34716 hold_slack_ns=0.039851 timed_endpoints=94299

========  ======  ==============================  ==============================
Mode      Corner  Setup slack (ns)                Hold slack (ns)
========  ======  ==============================  ==============================
func      slow    0.347                           0.285
func      typ     1.897                           0.161
func      fast    2.474                           0.040
shift     slow    12.489                          0.279
shift     fast    15.809                          0.040
mbist     slow    0.347                           0.285
mbist     fast    2.474                           0.040
========  ======  ==============================  ==============================

Static IR drop was 0.235% (2.8 mV) at 54.7 mW from the peak run, fed at the twelve TopMetal2
taps. Utilization after routing was 57.2% with 62,730 placed cells and 4.72 m of signal wire.
DRC ran without the kit's extra rules, as sign-off does at this size, and without the density
rules. The ``rtl`` check rests 377 of its 45,140 compare points on random simulation rather
than proof (the lanes' window registers). The stricter antenna deck of the closing notes was
not run.

An earlier full run on the same RTL failed ``structure`` on two constant outputs
(``axi_bresp[0]`` and ``axi_rresp[0]``, since only OKAY and SLVERR are answered) and four
unread inputs (``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, since registers are word
aligned); they are now listed under ``[[allow]]`` with those reasons.
