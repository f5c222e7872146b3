r22 Sign-off of releases 1.4 (tcf) and 2.1 (tcf28)
==================================================

``make signoff RECORD=--record`` ran in the working build: ``tcf28``'s sign-off of its r21b layout (routed DEF
``5fa8822f842b...``) with the configuration of commit 0bfc765, then its own checks. ``tcf``'s layout changed after that
run had started (run r21, pins frozen, straps at release 1.3's taps, 30% in hand for slew), so its part was stopped
and the same target ran for ``tcf`` alone in a clean clone of commit e23d5ec (``make signoff SIGNOFF_BLOCKS=tcf``,
eight cores), on the r21d layout (routed DEF ``c60fdf9e2089...``). The two sign-offs overlapped only in ``tcf28``'s
DRC. ``tcf28``'s configuration then still listed four builder runs, ``tcf``'s five (with ``sparse_rows``). Both wrote
their figures to ``runs/signoff.csv``.

Results
-------

======================  ==================================================  ==================================
Item                    ``tcf28`` 2.1                                       ``tcf`` 1.4
======================  ==================================================  ==================================
Sign-off                ``SIGNOFF PASS tcf28: 29 passed``                   ``SIGNOFF PASS tcf: 28 passed``
``rtl`` group           7 of 7, 1,282 s                                     7 of 7, 935 s
DRC, kit's extra rules  3 of 3, done at 11,805 s                            3 of 3, done at 8,312 s
Setup, hold             +0.262 ns, +0.105 ns                                +0.030 ns, +0.139 ns
Power, drop             183.1 mW; 0.52% and 0.56%                           174 mW; 0.74% and 0.74%
Own checks              every check passing, each failing on its bad        ``EM FAIL: Metal1 above 0.70 of
                        input; EM worst 0.668 (Via1 to Via4 stack);         the LEF limit`` (0.964, a VSS rail
                        XPROP PASS on the final netlist; HANDOFF PASS       at x = 3,221.21 um, y = 442 um);
                                                                            the later checks did not run
Mutants, own bench      all 30 of 30, control 17 of 20 (90, 97, 108)        all 29 of 30 (12), control 20 of 20
======================  ==================================================  ==================================

``tcf``'s drop at 1.25 times is 0.92% (VDD) and 0.93% (VSS), and its taps carry 26.1 to 34.9 mA.

Not done: the fix of ``tcf``'s Metal1 rail current and its remaining own checks (scan shift, four-state reset and
BIST on the final netlist, hand-off views, floorplan), the release runs (``--release``) of both blocks and the tags.
The group lists of both runs follow.

``tcf28``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  placement    3 of 3 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  antenna      1 of 1 items passed, 251 s
    PASS  grid         7 of 7 items passed, 267 s
    PASS  crossings    4 of 4 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  parasitics   3 of 3 items passed, 706 s
    PASS  macros       11 of 11 items passed, 707 s
    PASS  electrical   28 of 28 items passed, 707 s
    PASS  corners      15 of 15 items passed, 720 s
    PASS  slack        63 of 63 items passed, 722 s
    PASS  power        4 of 4 items passed, 1062 s
    PASS  gatesim      24 of 24 items passed, 1082 s
    PASS  exceptions   3 of 3 items passed, 1104 s
    PASS  clocks       24 of 24 items passed, 1106 s
    PASS  constrained  26 of 26 items passed, 1106 s
    PASS  sdc          30 of 30 items passed, 1107 s
    PASS  rtl          7 of 7 items passed, 1282 s
    PASS  ir           2 of 2 items passed, 1590 s
    PASS  routing      6 of 6 items passed, 1605 s
    PASS  mutants      2 of 2 items passed, 1978 s
    PASS  lvs          11 of 11 items passed, 2020 s
    PASS  drc          3 of 3 items passed, 11805 s
    N/A   levels       no macro is a hardened block with a gds and no netl
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not co
    SIGNOFF PASS tcf28: 29 passed; not applicable: frozen, rebuilt, levels

``tcf``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  placement    3 of 3 items passed, 178 s
    PASS  crossings    4 of 4 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  antenna      1 of 1 items passed, 270 s
    PASS  grid         7 of 7 items passed, 301 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  macros       11 of 11 items passed, 609 s
    PASS  parasitics   3 of 3 items passed, 618 s
    PASS  electrical   28 of 28 items passed, 628 s
    PASS  corners      15 of 15 items passed, 635 s
    PASS  slack        63 of 63 items passed, 636 s
    PASS  gatesim      24 of 24 items passed, 742 s
    PASS  power        4 of 4 items passed, 757 s
    PASS  rtl          7 of 7 items passed, 935 s
    PASS  exceptions   3 of 3 items passed, 944 s
    PASS  constrained  26 of 26 items passed, 946 s
    PASS  clocks       24 of 24 items passed, 947 s
    PASS  sdc          30 of 30 items passed, 948 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  routing      6 of 6 items passed, 1170 s
    PASS  mutants      2 of 2 items passed, 1402 s
    PASS  lvs          11 of 11 items passed, 1599 s
    PASS  drc          3 of 3 items passed, 8312 s
    N/A   levels       no macro is a hardened block with a gds and no netl
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not co
    SIGNOFF PASS tcf: 28 passed; not applicable: lock, frozen, rebuilt, le
