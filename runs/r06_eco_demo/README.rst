r06 ECO stage on a copy of the routed layout with hold misses
==============================================================

The ECO stage (``flow/eco.tcl``, ``make eco``) works on the routed database. It reads the
parasitics that a sign-off run wrote for that same layout, one file per corner, and times
every mode at the slow and fast corners as sign-off does, one mode and corner at a time.
Only when something misses does it repair (``repair_design``, ``repair_timing``, delay cells
ahead of hold ends that repair leaves), place the new and resized cells with every other cell
locked, route the touched nets again, fill, extract those nets, and time again. Its DEF and
netlist then replace those of ``build/final`` and the GDS is merged again, so that ``make
signoff`` judges the ECO's layout. ``build/eco/slack.rpt`` holds the slack of every mode and
corner before and after, and ``build/eco/changes.rpt`` every cell added, resized, moved or
removed and every net routed again.

We showed it on a copy of the r05 routed database (RTL aacb87d, route DEF sha256
``da598723...``), in ``build/eco_demo``, with four hold ends broken on purpose.

Commands, each pinned to four cores (the layout tool through a wrapper outside the project
that held it to four threads, where ``flow/settings.tcl`` asks for eight). The layout tool
first ran ``runs/r06_eco_demo/remove_hold_cells.tcl`` on the copy with ``BUILD_DIR`` set to
``build/eco_demo``, as ``tools/tools.mk`` calls it for a stage; then::

    make BUILD=build/eco_demo -o build/eco_demo/route/tcf_top.odb gds
    signoff run build/eco_demo/tcf.toml --only slack,electrical,clocks --out build/eco_demo/signoff_before
    make BUILD=build/eco_demo ECO_SIGNOFF=build/eco_demo/signoff_before -o build/eco_demo/route/tcf_top.odb eco
    signoff run build/eco_demo/tcf.toml --only slack,electrical,clocks --out build/eco_demo/signoff

``build/eco_demo/tcf.toml`` is ``signoff/tcf.toml`` with ``[files] def`` and ``gds`` pointing
at ``build/eco_demo/final``. It was copied before ``[power]`` got its ``from_ns`` and
``to_ns``, which these three groups do not read.

Cause
-----

``remove_hold_cells.tcl`` takes out the two hold cells (a ``sg13g2_dlygate4sd3_1`` and a
buffer, or two delay cells) ahead of the data input of ``g_lane[3].u_lane.window[18]`` to
``window[21]``, joins their nets and routes them again. Each of these registers loads the
centre pad from ``centre_pad[1]`` to ``centre_pad[4]`` of the same lane, a register close
by, so without the hold cells its data changes too soon after the clock edge. Sign-off on the
copy failed hold in every mode, at the fast and the typical corner:

.. code-block:: text

    FAIL  slack        57 of 63 items passed, 409 s
        fail hold/func/typ_1p20V_25C: -0.11171 ns (at least 0), g_lane[3].u_lane.centre_pad[4]$_DFF_PP0_/Q
             to g_lane[3].u_lane.window[21]$_DFF_P_/D; 4 of 29412 endpoints miss, by 0.4131 ns in all
        fail hold/func/fast_1p32V_m40C: -0.16703 ns (at least 0), g_lane[3].u_lane.centre_pad[4]$_DFF_PP0_/Q
             to g_lane[3].u_lane.window[21]$_DFF_P_/D; 4 of 29412 endpoints miss, by 0.6494 ns in all
    PASS  electrical   28 of 28 items passed, 407 s
    PASS  clocks       24 of 24 items passed, 782 s

Fix
---

The ECO read the copy's sign-off parasitics and found the same four ends at the fast corner,
at -0.1670 ns against sign-off's -0.16703 ns. It asked ``repair_timing`` for 0.05 ns of hold,
which put one ``sg13g2_dlygate4sd3_1`` ahead of each window register. Three ends of the
AXI-to-core crossing into ``u_config`` stood between 0 and that margin already (0.040 to
0.049 ns at sign-off) and got two buffers and one buffer resized to a delay cell. Fourteen
nets were routed again, with no router marker and no antenna violation. From
``changes.rpt``:

.. code-block:: text

    added    hold26241 sg13g2_buf_2 at (1082.88, 593.46) um
    added    hold26242 sg13g2_buf_1 at (1045.44, 525.42) um
    added    hold26243 sg13g2_dlygate4sd3_1 at (1984.80, 192.78) um
    added    hold26244 sg13g2_dlygate4sd3_1 at (1988.64, 170.10) um
    added    hold26245 sg13g2_dlygate4sd3_1 at (1992.96, 204.12) um
    added    hold26246 sg13g2_dlygate4sd3_1 at (2009.28, 147.42) um
    resized  hold20947 sg13g2_dlygate4sd1_1 at (775.20, 544.32) um, was sg13g2_buf_2

and from ``slack.rpt`` (``setup`` and ``hold`` take in every late and early check, ports,
recovery and removal too; the last three columns count limit violations):

.. code-block:: text

    Before the ECO, on sign-off's parasitics of build/eco_demo/signoff_before/parasitics

    mode   corner     setup   ends      hold   ends   slew   load fanout
    func   slow     0.3465      0    0.0175      0      0      0      0
    func   fast     2.4747      0   -0.1670      4      0      0      0
    shift  slow    12.4875      0    0.0175      0      0      0      0
    shift  fast    15.8088      0   -0.1670      4      0      0      0
    mbist  slow     0.3465      0    0.0175      0      0      0      0
    mbist  fast     2.4747      0   -0.1670      4      0      0      0

    After the ECO, with the nets routed again extracted here

    mode   corner     setup   ends      hold   ends   slew   load fanout
    func   slow     0.3465      0    0.2839      0      0      0      0
    func   fast     2.4747      0    0.0517      0      0      0      0
    ...

The stage took 2 minutes 8 seconds, most of it in setting up the six timing modes (repair
9 s, detailed routing 3.5 s, extraction 3 s), and a second run on a busier machine gave the
same DEF, byte for byte, in under 5 minutes. Sign-off on the result:

.. code-block:: text

    PASS  electrical   28 of 28 items passed, 446 s
    PASS  slack        63 of 63 items passed, 447 s
    PASS  clocks       24 of 24 items passed, 963 s
    figures: period_ns=7.142 setup_slack_ns=0.34716 hold_slack_ns=0.054096

Before and after
----------------

Sign-off's worst hold slack in ns (``func``; ``shift`` and ``mbist`` agree within 6 ps).
Setup slack did not move: 0.347, 1.897 and 2.474 ns at the slow, typical and fast corner,
before and after.

===========================================  ==========  ==========  ==========  ==========
End                                          Corner      r05         Copy        After ECO
===========================================  ==========  ==========  ==========  ==========
Worst of the block                           slow        0.285       0.017       0.285
Worst of the block                           typical     0.161       -0.112      0.161
Worst of the block                           fast        0.040       -0.167      0.054
``g_lane[3].u_lane.window[18]`` to ``[21]``  fast        0.117 to    -0.167 to   0.074 to
                                                         0.152 (*)   -0.159      0.080
``u_config.command_addr[5]``,                fast        0.040 to    0.040 to    0.083 to
``command_wdata[3]``, ``[11]``                           0.049       0.049       0.091
===========================================  ==========  ==========  ==========  ==========

(*) The ECO's reading on r05's sign-off parasitics; the other figures are sign-off's own.

Electrical limits (28 items) and clocks (24 items, port skew 0.170 ns, clock slew 80.5 ps)
passed on the copy and after the ECO, with the same figures as r05. The ECO's own worst hold
slack after its changes (0.0517 ns) was 2.4 ps under sign-off's (0.0541 ns).

Sign-off's layout groups passed on the ECO's layout too (``--only
routing,antenna,placement,grid --out build/eco_demo/signoff_layout``, 14 minutes):

.. code-block:: text

    PASS  placement    3 of 3 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 149 s
    PASS  grid         7 of 7 items passed, 413 s
    PASS  routing      6 of 6 items passed, 845 s

The stage on the r05 layout itself found nothing missing and wrote nothing (``eco: nothing
missed, ... is left as it was``): worst hold 0.0372 ns at the fast corner there, against
sign-off's 0.0399. Its parasitics came from ``signoff run signoff/tcf.toml --only parasitics``,
which took 6.5 minutes and is all that the stage needs of a sign-off run.

What failed on the way
----------------------

- The first copy took out two ``sg13g2_buf_1`` ahead of each of four ``u_config.command_wdata``
  bits. Sign-off then missed by only 0.005 ns on three ends, too little to show anything, so
  the copy above takes out delay cells.
- On that first copy, the layout tool's own ``repair_timing`` found 7 ends under the margin but
  inserted 362 hold buffers and resized 116 cells, because it pads ends that already meet the
  margin and moves other cells. The hook ``tools/hooks/eco.tcl`` now keeps the ECO's repair
  to what misses.
- With the slow and fast corners in one timing mode, a port budget counts from a register
  chosen for both corners at once, and the ``fe1_valid`` hold path at the slow corner read
  about 70 ps better than sign-off's. The stage therefore times each mode and corner in a mode of its own.

Not checked
-----------

- The typical corner: the flow's session defines only the slow and fast corners, and another
  Liberty cannot be read into it later. Sign-off judged it here (-0.112 ns before, 0.161 ns
  after).
- On the ECO's layout, DRC, LVS, equivalence, power and the project's own checks were not
  run, and neither was ``make signoff``.
- The ECO extracts the rerouted nets with the layout tool's extraction and sign-off's rules, not with
  sign-off's own extractor. All other nets keep sign-off's parasitics, although the router may
  have moved some of their neighbours.
