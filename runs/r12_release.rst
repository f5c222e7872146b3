r12 Release 1.1 from a clean checkout
=====================================

The release runs were made on commit bb0edee in a fresh clone with an empty build folder
(``/var/cache/tcf-rel11/repo``), away from the working build, while the DRC run of r11 went on
beside them. Later commits change only documents and run records.

The clone's ``make signoff`` rebuilt everything from the RTL to the routed layout and ran ECO 1.
The routed DEF came out byte for byte equal to release 1.0's (sha256 ``8a1a3c98...``, as in
r08 and r10), and the ECO's DEF equal to r11's (``1730847707da...``).

First attempt
-------------

The first attempt started ``make signoff`` at 05:56 UTC and, six minutes later, once the ECO
layout stood, ``signoff run signoff/tcf_eco1.toml --release -j 6`` beside it, with the DRC of
r11 also running. At about 06:32 and 06:35 the kernel's out-of-memory killer stopped the
main process of each sign-off run (about 10 GB each), while routing, equivalence with the RTL,
mutants, LVS and the DRC parts of both runs were working at once on 47 GB. Neither run gave a
verdict. We then ran them again on the same clone and build, and started the ``--release`` run
only once ``make signoff`` had passed its own memory peak. About 20 GB was in use at the
peaks of one full sign-off beside the DRC of r11.

``signoff run signoff/tcf_eco1.toml --release``
-----------------------------------------------

Started at 08:29 with its own output folder (``build/signoff/release``) and eight cores, after
a first start on three cores at 07:45 had been stopped as too slow. It took 36 minutes (2,157
s) and gave ``SIGNOFF PASS`` with nothing open (there is no pending list):

.. code-block:: text

    PASS  frozen       20 of 20 items passed, 791 s
    PASS  gatesim      24 of 24 items passed, 895 s
    PASS  ir           2 of 2 items passed, 1538 s
    PASS  mutants      2 of 2 items passed, 1559 s
    PASS  lvs          11 of 11 items passed, 2042 s
    PASS  drc          3 of 3 items passed, 2139 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tcf_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked

``record`` compared the run's figures with r11's rows of ``runs/signoff.csv`` and found them
equal (setup 0.393 ns, hold 0.055 ns, 170.7 mW). The mutant that survived release 1.0's
release run is caught now, by the ``mbist`` run:

.. code-block:: text

    93,control,caught,"test=mbist,sram_faults=rotate",rtl/tcf_map_bank.sv:55: u_map.g_bank[7].u_bank.bist_port[10] stuck at 0

A release of this size leaves the kit's extra rules out whatever the configuration says, so
they stand on r11's DRC run and on ``make signoff`` below.

Own checks and hand-off views
-----------------------------

In the same clone, on the ECO layout and its netlist (``build/eco1/tcf_top.v``): scan shift,
four-state reset, BIST on the netlist, the floorplan check and every check's bad input
(08:29 to 08:38), then the EM check on the release run, ``make handoff`` with that run's
reports and ``make check-handoff`` (09:09 to 09:15, 363 s). Each passed, and each bad input
failed as it should:

.. code-block:: text

    SCAN SHIFT PASS: 8 chains
    XPROP PASS
    MBIST PASS: 12 SRAMs written and read
    PASS: 0 of 9 checks failed on build/place/tcf_top.def
    Via4         0.651   0.0144 mA a cut  VDD: 0.009399 mA a cut of 0.0361 um2, 84 cuts at (2986.55, 638.67)
    VDD      8.70 mV at the workload,   10.88 mV (0.91%) at 1.25 times
    VSS      9.01 mV at the workload,   11.26 mV (0.94%) at 1.25 times
    EM PASS: every supply wire and via at or below 0.70 of the LEF limit
    LEF: 321 pins of build/handoff-1.0/tcf_top.lef compared, 331 shapes
    HANDOFF PASS: abstract, Liberty views and port arcs agree with the routed block

The hand-off check compared the abstract of release 1.1 with release 1.0's abstract, written
from the 1.0 database in the same clone: the same 321 pins with the same 331 shapes, the
twelve taps included, and the same size. The tables of the integration notes printed from
this hand-off equal those printed in the working build.

``make signoff``
----------------

Started again at 07:06 on the built clone, with the sign-off command on six cores. Every check but DRC, and the goals and record that
follow it, had passed by 07:47:

.. code-block:: text

    PASS  frozen       20 of 20 items passed, 662 s
    PASS  gatesim      24 of 24 items passed, 1121 s
    PASS  ir           2 of 2 items passed, 1894 s
    PASS  rtl          7 of 7 items passed, 2317 s
    PASS  lvs          11 of 11 items passed, 2325 s
    PASS  mutants      2 of 2 items passed, 2473 s

Its DRC runs the kit's extra rules, in nine parts, four at a time on one core each. None found
a marker, ``Slt.c.TM2`` included:

======  ========  ========  =========  =======
Part    Start     End       Time (s)   Markers
======  ========  ========  =========  =======
extra1  07:24     07:42     1,053      0
wells   07:42     07:53     674        0
front   07:53     08:10     991        0
extra2  07:24     08:15     2,602      0
back    08:10     08:28     1,090      0
extra5  08:15     08:41     1,586      0
extra4  07:24     08:49     4,950      0
extra3  08:28     09:09     2,444      0
extra0  07:24     10:12     9,726      0
======  ========  ========  =========  =======

The front-end part (``extra0``) ran from 07:24 to 10:12 (9,726 s) and found nothing. The DRC
group took 11,197 s in all, and the run gave ``SIGNOFF PASS`` with the kit's extra rules on and
every part of the deck finished. The own checks followed, reusing the hand-off views that the
clone had built from the same layout at 09:15, and each passed and failed on its bad input.
``make signoff`` took 3 h 8 min (11,303 s) from its restart and ended with status 0:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 11197 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tcf_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
        note: density was not checked
    EM PASS: every supply wire and via at or below 0.70 of the LEF limit
    SCAN SHIFT PASS: 8 chains
    XPROP PASS
    MBIST PASS: 12 SRAMs written and read
    LEF: 321 pins of build/handoff-1.0/tcf_top.lef compared, 331 shapes
    HANDOFF PASS: abstract, Liberty views and port arcs agree with the routed block
    PASS: 0 of 9 checks failed on build/place/tcf_top.def

Not run here: the density rules (the block carries no fill) and the stricter antenna deck, as
in r09.
