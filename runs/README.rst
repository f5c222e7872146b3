Runs
====

One line per run that decided something. Slack at the slow corner in ``func`` unless noted;
hold is not judged before the clock tree. Area is that of cells and SRAMs.

======  ========  =================  =========  =========  =========  ========  =====  ==========  ==============================
Run     RTL       Stage reached      WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (mm2)  Record
======  ========  =================  =========  =========  =========  ========  =====  ==========  ==============================
r01     68a4a58   synthesis, P = 28  -1.11      n/a        n/a        n/a       n/a    1.896       r01 Trial synthesis
r01     68a4a58   synthesis, P = 20  -1.12      n/a        n/a        n/a       n/a    1.813       r01 Trial synthesis
r02a    68a4a58   placement, P = 28  -1.470     -17.08     n/a        n/a       n/a    n/a         r02 First placement
r02b    aacb87d   placement, P = 20  +0.152     0.000      n/a        n/a       n/a    2.172       r02 First placement
r03     aacb87d   full sign-off      +0.347     0.000      +0.040     0 (9 *)   0      2.301       r03 Routed layout
r04     aacb87d   full sign-off      +0.347     0.000      +0.040     0 (9 *)   0      2.301       r04 Recorded sign-off
r05     aacb87d   clean sign-off     +0.347     0.000      +0.040     0 (9 *)   0      2.301       r05 Clean checkout
r06     aacb87d   ECO on r05 copy    +0.347     0.000      +0.054     n/a       n/a    2.301       r06 ECO demonstration
r07a    0aa591a   full sign-off      +0.315     0.000      +0.100     0         0      2.589       r07 Grouped search
r07b    0aa591a   power, ir only     n/a        n/a        n/a        0         n/a    2.589       r07 Grouped search
r08     0aa591a   recorded sign-off  +0.393     0.000      +0.055     0         0      2.610       r08 Recorded sign-off
r09     0aa591a   DRC, extra rules   n/a        n/a        n/a        n/a       6      2.610       r09 DRC extra rules
r10     0aa591a   release 1.0        +0.393     0.000      +0.055     0         0      2.610       r10 Release 1.0
r11a    0aa591a   ECO 1, 12 um       +0.393     0.000      +0.055     0         n/a    2.610       r11 ECO 1: slits
r11     0aa591a   ECO 1, recorded    +0.393     0.000      +0.055     0         0      2.610       r11 ECO 1: slits
r12     0aa591a   release 1.1        +0.393     0.000      +0.055     0         0      2.610       r12 Release 1.1
r13     e7eb7d5   ECO 2, recorded    +0.059     0.000      +0.055     0         n/a    2.611       r13 ECO 2: held push
r14     e7eb7d5   release 1.2        +0.059     0.000      +0.055     0         0      2.611       r14 Release 1.2
r15a    6246dcb   tcf28, one slit    +0.072     0.000      +0.068     0         n/a    n/a         r15 tcf28 first pass
r15b    6246dcb   tcf28, two slits   n/a        n/a        n/a        0         n/a    n/a         r15 tcf28 first pass
r15c    6246dcb   tcf28, bridged     n/a        n/a        n/a        0         n/a    n/a         r15 tcf28 first pass
r15     6246dcb   tcf28, sign-off    +0.255     0.000      +0.056     0         0      2.819       r15 tcf28 first pass
r16a    6d9ca43   tcf28, 0.62        -0.067     -0.067     -0.023     0 (496*)  n/a    2.837       r16 tcf28 placement
r16b    6d9ca43   tcf28, 0.50        -0.070     -0.070     -0.025     0 (107*)  n/a    2.809       r16 tcf28 placement
r16c    6d9ca43   tcf28, 0.55        -0.254     -0.938     +0.039     0 (170*)  n/a    2.828       r16 tcf28 placement
r16d    c350561   tcf28, r15 pins    -0.634     -0.715     +0.057     0         n/a    n/a         r16 tcf28 layout
r16e    da0ced2   tcf28, cut R       +0.354     0.000      +0.146     0         n/a    2.885       r16 tcf28 layout
r17     da0ced2   release 2.0        +0.354     0.000      +0.146     0         0      2.885       r17 Release 2.0
r18a    da0ced2   rtl group, alone   +0.354     0.000      +0.146     0         0      2.885       r18 rtl group
r18     da0ced2   2.0, signed again  +0.354     0.000      +0.146     0         0      2.885       r18 rtl group
r18b    da0ced2   2.0, release runs  +0.354     0.000      +0.146     0         0      2.885       r18 rtl group
r19a    c7fe5b8   ECO 3, first       +0.059     0.000      +0.052     0         n/a    2.612       r19 ECO 3: run start
r19     c7fe5b8   ECO 3, reordered   +0.059     0.000      +0.055     0         n/a    2.612       r19 ECO 3: run start
r20     c7fe5b8   release 1.3        +0.059     0.000      +0.055     0         0      2.612       r20 Release 1.3
r21a    a0afef7   tcf 1.4, timing    +0.128     0.000      +0.088     0         n/a    2.616       r21 New layouts
r21b    a0afef7   tcf28 2.1, timing  +0.262     0.000      +0.105     0         n/a    2.900       r21 New layouts
r21c    824976a   tcf, pins frozen   +0.146     0.000      +0.046     0         n/a    n/a         r21 New layouts
r21d    836f85b   tcf, margin 30%    +0.030     0.000      +0.139     0         n/a    n/a         r21 New layouts
r22a    0bfc765   tcf28 2.1, signed  +0.262     0.000      +0.105     0         0      2.900       r22 Sign-off 1.4, 2.1
r22b    e23d5ec   tcf 1.4 sign-off   +0.030     0.000      +0.139     0         0      2.644       r22 Sign-off 1.4, 2.1
r23a    66fc419   tcf, 99 um straps  +0.224     0.000      +0.072     0         n/a    2.712       r23 Straps, release run
r23     cc0b0ea   1.4 and 2.1        +0.224     0.000      +0.072     0         0      2.712       r23 Straps, release run
r24a    bddd133   tcf 1.5, record    +0.341     0.000      +0.129     0         n/a    2.665       r24 Own bin start
r24b    bddd133   tcf28 2.2, record  +0.109     0.000      +0.131     0         n/a    2.880       r24 Own bin start
r24     e04852d   1.5 and 2.2        +0.341     0.000      +0.129     0         0      2.665       r24 Own bin start
r24c    bddd133   DRC, extra rules   n/a        n/a        n/a        n/a       0      n/a         r24 Own bin start
======  ========  =================  =========  =========  =========  ========  =====  ==========  ==============================

Synthesis slack is the synthesis tool's own estimate before layout buffering. Hold of r03 is
the worst at the fast corner; its overflow is none over the real capacity, with nine gcell
edges (*) one track over the derated capacity at global route. Its area counts the cells and
SRAMs without fill. The sign-off figures of the recorded runs are in ``runs/signoff.csv``.
Run r06 is the ECO stage on a copy of the r05 layout with hold cells taken out ahead of four
registers. Its figures come from sign-off's slack group on the ECO's result, and its DRC was
not run. Runs r07a to r08 lay out the grouped tracklet search in the frozen outline; r07b ran
only sign-off's power and ir groups, to judge the supply grid's change. Run r09 is the
DRC deck with the kit's extra rules on the r08 layout: six markers of ``Slt.c.TM2`` in the
parts that had finished, its front-end part still running when it was recorded. Run r10 is release
1.0 from a clean checkout, with the same layout as r08. Run r11 is ECO 1, the slits in the TopMetal2 straps, on release 1.0's routed database:
r11a is its first drawing, which failed the EM check, and r11 the drawing of release 1.1, signed
off in three runs on one layout (the function group, the other groups but DRC, and DRC with the
kit's extra rules, 0 markers). Only TopMetal2 changed, so timing and area are r08's.
Run r12 is release 1.1 from a clean checkout: ``make signoff`` with the kit's extra rules
(every part finished), the release run, the own checks and the hand-off views all passed. Run r13 is ECO 2, the held tracklet push, on release 1.1's routed database: the RTL is the
patched copy of ``eco/eco2`` (last RTL change in commit e7eb7d5), 112 cells were added and 12
removed, and four sign-off runs of its groups on one layout passed every check but DRC and LVS,
which ran in the release run. Run r14 is release 1.2 from a clean checkout of commit 90ca127,
with the same layout as r13: ``make signoff`` with the kit's extra rules (every part finished,
no marker), the release run, the own checks and the hand-off views all passed. Runs r15a to
r15 are the first pass of the derivative ``tcf28`` at 28 pads per lane (RTL: release 1.2's
copy with the wrapper of commit 6246dcb). r15a is the first layout, with ECO 1's slits drawn by
the grid stage, judged by sign-off's timing groups and a run of the other groups that was
stopped in DRC once its drop (0.835%) had missed the goal; r15b and r15c ran only the power and
drop groups on two other drawings of the TopMetal2 straps. r15 is ``make tcf28-signoff`` from
a clean checkout of commit 9390e6a with the straps as bars: ``SIGNOFF PASS`` with the kit's
extra rules (every part finished, no marker) and every own check passing. Its area counts the
routed cells and the SRAMs. Runs r16a to r16c place and route ``tcf28`` at target densities
of 0.62, 0.50 and 0.55 (RTL of commit 6d9ca43, with the run start patch), and each ran only
sign-off's timing groups and its power and drop groups. Their overflow counts the gcell edges
(*) over the derated capacity at the first global route, none over the real one. The router
left no marker, and the DRC deck was not run. Their areas count the routed cells and the SRAMs. r16d
is the layout with the pins frozen at r15's places (RTL of commit c350561), and r16e the layout
of the final run-start patch with the kit's cut resistances in the flow (flow of commit
c7aceb6); both ran only sign-off's timing groups, and r16e also its power and drop groups
(``runs/r16_tcf28/README.rst``). Run r17 is release 2.0 from a clean checkout of commit c54381f: ``make signoff``
judged ``tcf28`` and ``tcf`` at release 1.2 side by side, both ``SIGNOFF PASS`` with the kit's
extra rules (every part finished, no marker) and every own check passing, then both release
runs and both blocks' hand-off views; its row gives ``tcf28``'s figures, whose routed DEF equals
r16e's. Run r18a is a fresh clone of commit 8e77b4c, in which sign-off's ``rtl`` group
passed alone on releases 1.0 to 2.0 after another machine had failed it there, followed by a
full sign-off of ``tcf28`` alone with its memory sampled; r18 is release 2.0 signed off again
from a clean checkout of commit 2d9d274 with ``make signoff`` in its new arrangement, both
release runs and the ``rtl`` group of releases 1.0 and 1.1; r18b ran in a new clone of the same
commit what the machine's stop cut off in r18 (the release run of ``tcf_eco2``, the ``rtl`` group
of release 1.0 and the DEF checksums) (``runs/r18_rtl_group/README.rst``).
Both rows give ``tcf28``'s figures, whose routed DEF equals r16e's.
Runs r19a and r19 are ECO 3, the run start of release 2.0 for ``tcf``, on release 1.2's routed
database: 38 cells added, none removed, eight of them scan flops (RTL: release 1.2's copy with the
run-start patch and the patches of ``eco/eco3``, last changed in commit c7fe5b8). r19a is the
first layout, judged by a full sign-off that was stopped in DRC once its slack group had read a
hold of +0.052 ns on a new scan link, below release 1.2's +0.055 ns; r19 is the layout with the
new flops' chain order changed, judged by the ``frozen`` and ``slack`` groups
(``runs/r19_eco3/README.rst``). Run r20 is release 1.3 from a clean checkout of commit 4622020:
``make signoff`` judged ``tcf`` at release 1.3 and ``tcf28`` at release 2.0, then both release
runs and both blocks' hand-off views (``runs/r20_release/README.rst``); its row gives ``tcf``'s
figures, whose ECO 3 DEF equals r19's. Runs r21a and r21b are the new layouts of both blocks from the flow, with the
tracklet builder's bin ages and the stop in a silent front end (``fix/``), judged by sign-off's slack, electrical
and clocks groups in the working build (``runs/r21_layouts/README.rst``); their area counts cells and SRAMs from
the routed floorplan check. Runs r21c and r21d are ``tcf`` with its pins frozen at release 1.3's places and its
straps at release 1.3's taps, r21c failing sign-off's slew limit on two pins and r21d, with 30% in hand for slew and
load, passing. Run r22 is the sign-off of both (``runs/r22_signoff/README.rst``): r22a ``tcf28`` by ``make
signoff``, own checks passing; r22b ``tcf`` alone in a clean clone, ``SIGNOFF PASS`` with its own EM check failing. Run
r23 (``runs/r23_straps/README.rst``) widens ``tcf``'s TopMetal2 straps to 99 um: r23a judges the layout with sign-off's
timing, power and ir groups and the own EM check in the working build, and r23 is one ``make signoff
RECORD=--release`` of both blocks in a clean clone, ``SIGNOFF PASS`` on each; the row gives ``tcf``'s figures, and
``tcf28``'s equal r22a's. Run r24 (``runs/r24_own_start/README.rst``) mends the lane's own bin start, which made
a stop in a silent front end count a bin error (review row A-7, RTL of commit bddd133), and lays out both blocks
anew from the flow: r24a and r24b are ``tcf``'s and ``tcf28``'s layouts, judged and recorded by sign-off's size,
bench, structure, placement, routing, slack, power, exceptions and corners groups in the working build; r24 is one
``make signoff RECORD=--release`` of both blocks in a clean clone of commit e04852d, ``SIGNOFF PASS`` on each, whose
row gives ``tcf``'s figures (``tcf28``'s are r24b's, the same DEF); r24c is sign-off's ``drc`` group with the kit's
extra rules on both layouts in the working build, passing on each (0 markers). Their areas count cells and SRAMs.
