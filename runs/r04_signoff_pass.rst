r04 Recorded sign-off, IR and EM at the peak workload
=====================================================

``make signoff RECORD=--record`` on commit 4692d05 (RTL frozen at aacb87d), after the flow's
checks became shared procedures: the layout was rebuilt from the floorplan and came out as in
r03. The command gave ``SIGNOFF PASS``, with its figures written to ``runs/signoff.csv``
(the ``record`` check compares them from the next run on), and then ran the project's own
checks on the same layout (``make checks check-floorplan``), which all passed.

.. code-block:: text

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``check-scan`` step failed once in this run, before any simulation: it refused the final
netlist as older than the chain report. The stages are redone only when their inputs' content
changes, so the rebuilt but equal route kept its older netlist while the chain report was
written again. The date test was wrong and is gone; a netlist of another stitch still fails
the shift itself. The checks were then run again on the same layout.

IR and EM report
----------------

From ``make check-em`` on the sign-off run's per-segment currents of the peak run (54.7 mW at
the typical corner), scaled to 1.25 times. Cut limits are the LEF's density per square micron
times the cut's area.

.. code-block:: text

    layer        ratio       limit  worst
    Metal1       0.207     0.44 mA        VDD: 0.09089 mA across 0.44 um
    Via1         0.257   0.0144 mA a cut  VSS: 0.003705 mA a cut of 0.0361 um2, 24 cuts
    Via4         0.432   0.0144 mA a cut  VDD: 0.00624 mA a cut of 0.0361 um2, 90 cuts
    TopVia1      0.127    0.247 mA a cut  VSS: 0.03146 mA a cut of 0.1764 um2, 10 cuts
    TopMetal2    0.012      848 mA        VDD: 10.6 mA across 53 um
    EM PASS: every supply wire and via at or below 0.70 of the LEF limit

=========  ============  ============  ======================================
Tap        VDD (mA)      VSS (mA)      Position
=========  ============  ============  ======================================
West 1     10.600        9.388         VDD y = 233 um, VSS y = 68 um
West 2     9.727         10.187        VDD y = 565 um, VSS y = 399 um
West 3     8.729         9.730         VDD y = 896 um, VSS y = 730 um
East 1     10.298        9.336
East 2     8.940         9.321
East 3     8.680         9.012
Total      56.974        56.974        at 1.25 times the workload
=========  ============  ============  ======================================

Static drop at 1.25 times: 2.82 mV (0.24%) on VDD, worst at a clock buffer of the spine at
(1949.5, 370.9) um, and 3.53 mV (0.29%) on VSS, against the specification's 2%. The worst
drop lies under the spine, as the plan expected, and the worst via is a Via4 array under an
SRAM's Metal5 strap at 0.43 of its limit. Links from the rails into cell pins (about 37,500 a
net, the largest 0.064 mA) are not judged.

Own checks on the final netlist
-------------------------------

=========================  ===========================================================
Check                      Result
=========================  ===========================================================
Scan shift, 40 ns          SCAN SHIFT PASS: 8 chains (1,750 x 7 and 1,747 flops)
Four-state reset           XPROP PASS: no control output unknown after reset
BIST on the netlist        MBIST PASS: 12 SRAMs, 1,280 writes and 1,280 reads each
Floorplan and scan         0 of 9 checks failed (outline 4.000:1, taps 3 and 3 a rail)
Bad inputs                 each of the eight checks fails on its bad input
=========================  ===========================================================
