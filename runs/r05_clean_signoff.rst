r05 Sign-off from a clean checkout
==================================

``make signoff`` in a fresh clone of commit f3e48b3, which rebuilt everything from the RTL
(frozen at aacb87d) to the merged GDS in about 8 minutes and then ran the sign-off command
and the project's own checks.

The first attempt stopped at once: the recipe wrote its log into ``build/signoff/``, which a
clean checkout does not have. Commit 1cc3274 makes that folder first; with it pulled into the
same clone, the layout already built was kept (none of its inputs changed) and the sign-off
ran.

.. code-block:: text

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tcf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    EM PASS: every supply wire and via at or below 0.70 of the LEF limit
    SCAN SHIFT PASS: 8 chains
    XPROP PASS
    MBIST PASS: 12 SRAMs written and read
    PASS: 0 of 9 checks failed on build/place/tcf_top.def

The figures equal those of r04 (``record`` compares them with ``runs/signoff.csv``): setup
slack 0.347 ns, hold slack 0.040 ns, 54.7 mW, and the same EM ratios, tap currents and
drop. Each of the eight own checks failed on its bad input in the same run, as it should.

Not run: DRC with the kit's extra rules (sign-off leaves them out over 10,000 cells), the
density rules, and the stricter antenna deck of the closing notes.
