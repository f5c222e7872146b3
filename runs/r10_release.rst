r10 Release 1.0 from a clean checkout
=====================================

The release runs were made on commit 79b15db in a fresh clone with an empty build folder
(``/var/cache/tcf-release/repo``), away from the working build, while run r09 and other work
went on beside them. Later commits change only documents and run records.

``make signoff``
----------------

``make signoff`` rebuilt everything from the RTL to the merged GDS, ran the sign-off command
and then the project's own checks, in 50 minutes (3,001 s) in all. The routed DEF came out
byte for byte equal to r08's (sha256 ``8a1a3c98...``). The merged GDS differs only in its
time stamps.

.. code-block:: text

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tcf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    Via4         0.652   0.0144 mA a cut  VDD: 0.009408 mA a cut of 0.0361 um2, 84 cuts at (2986.55, 638.67)
    EM PASS: every supply wire and via at or below 0.70 of the LEF limit
    SCAN SHIFT PASS: 8 chains
    XPROP PASS
    MBIST PASS: 12 SRAMs written and read
    HANDOFF PASS: abstract, Liberty views and port arcs agree with the routed block
    PASS: 0 of 9 checks failed on build/place/tcf_top.def

``record`` compared the run's figures with ``runs/signoff.csv`` of r08 and found them equal:
setup slack 0.393 ns, hold slack 0.055 ns, 170.7 mW. In the same run the EM, scan shift,
four-state reset, BIST, flow and hand-off checks each failed on their bad inputs, as they
should; the floorplan check's bad input runs in CI. ``lock`` had nothing to compare, since the clone has no folder of
locked limits beside it; the limits it includes are the project's copy, which r08 compared.

``signoff run signoff/tcf.toml --release``
------------------------------------------

The release run, with its own output folder (``build/signoff/release``), in the same clone
and on the same layout, started once ``make signoff`` had built it and took 89 minutes (5,363
s) beside the other runs:

.. code-block:: text

    signoff run signoff/tcf.toml --release --out build/signoff/release
    PASS  bench        16 of 16 items passed, 136 s
    PASS  drc          3 of 3 items passed, 5267 s
    PASS  mutants      2 of 2 items passed, 5304 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tcf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
        note: survivor 93 (control): rtl/tcf_map_bank.sv:55: u_map.g_bank[7].u_bank.bist_port[10] stuck at 0

Nothing was open: there is no pending list. As in the non-release run, the extra rules of the
DRC deck and the density rules were left out; run r09 runs the extra rules on this layout.

``make handoff``
----------------

``make handoff`` in the same clone, after ``make signoff``, built every view from the routed
layout and its sign-off run in 6 minutes (372 s): the merged GDS, the LEF abstract, Liberty
views at the slow, typical and fast corners, the netlist with and without supplies, SPEF at
each corner, the SDC of the three modes, the IR and EM report with the tap currents, the
sign-off excerpt, the BIST log on the final netlist, the clock reports and the BIST and shift
power. ``build/handoff/SHA256SUMS`` lists them. ``make check-handoff`` then read them back:

.. code-block:: text

    slow: input arcs against flat timing, largest difference +1.2 ps (setup of axi_araddr[7]), tolerance 10 ps
    slow: output arcs against flat timing, largest difference +7.8 ps (clock-to-output late of cluster_data[47]), tolerance 20 ps
    HANDOFF PASS: abstract, Liberty views and port arcs agree with the routed block

Not run here: DRC with the kit's extra rules (run r09, on the same layout) and the stricter
antenna deck.
