r21 New layouts of tcf and tcf28 with the builder's bin ages and the stop
=========================================================================

The tracklet builder compared bins modulo 256, which lost and invented tracklets for entries of sparse rows,
entries written late after a ``cluster_ready`` stall and groups held through a long ``tracklet_ready`` stall, and a
lane in STOPPING waited for a bin start that a silent front end never sent (review rows A-1 to A-4). Both blocks
share that RTL, so both were mended in ``fix/10-rtl.patch`` (commits 399430b and a0afef7) and laid out anew by the
flow, with no ECO: ``tcf`` as release 1.4 and ``tcf28`` as release 2.1. The figures come from the working build at
commit a0afef7 for the RTL and f04823a for the flow settings.

.. image:: layout.png
   :width: 800

``tcf``'s routed layout (``make picture``). The point buffers stand along the north edge and the map banks in two rows
around the centre channel, as in every release since the freeze.

The RTL
-------

Each row of the builder gets a second advancer that keeps a floor 224 bins behind F, a point 224 or more bins late is
not written, a group that waits in stage 1 or 2 160 bins behind F is dropped with its matched seeds counted, and every
comparison takes the two bins' ages behind F. A stopping lane takes a bin start of its own after 256 cycles without a
sample. ``write_pointer`` and ``oldest`` became packed vectors (review row C-1).

A first choice of 96 bins for waiting groups failed the stall bench's ``stall_discard`` run, which holds groups in
stages 1 and 2 for about 115 bins while the loader's group reaches its 96-bin discard. The limit was raised to 160, and
the floor to 224 so that a search still finds every entry it may need (specification, section Span, live range and
wrap).

=====================================================  ==================================  =====================
Run                                                    Without the fix (release 1.3, 2.0)  With the fix
=====================================================  ==================================  =====================
``sparse`` (both blocks)                               2 tracklets, the second invented    the tracklet of bin 10
``cluster_stall``, ``tcf`` / ``tcf28``                 17 / 19 of 45 seeds lost            45 of 45, 7 / 9 seeds
                                                                                           dropped, counted
``tracklet_stall`` (both blocks)                       50 of 50 seeds after the stall      81 tracklets and 36
                                                       lost, 7 tracklets                   seeds counted of 117
``silent_stop`` (both blocks)                          not idle after 377 cycles           idle 293 cycles after
                                                                                           the last sample
Twelve bench runs, P = 20 and P = 28                   CI of release 1.3 and 2.0           pass
Stall runs, P = 20: 768, 769, 772 cycles               CI of release 1.3 and 2.0           pass, same figures
Stall runs, P = 28: 664, 665, 666 cycles               CI of release 1.3 and 2.0           pass, same figures
Stall cases, run-start runs, time-outs, arming errors  CI of release 1.3 and 2.0           pass
=====================================================  ==================================  =====================

``make sim-builder`` gave the right column and ``make sim-builder-bad``, the same runs on the sources with the fix
taken off, the middle one.

The flow
--------

``tcf``'s TopMetal2 straps are now drawn by the flow as two 29 um bars with a 6 um slit (64 um), where releases 1.1 to
1.3 carried ECO 1's slits in 53 um straps; three bars of 99 um, as ``tcf28`` has, do not fit between the other net's
straps at ``tcf``'s height, and the power grid stage stopped on it. ``tcf`` also takes the kit's cut resistances in the
flow's estimates and its 12 um TopMetal1 straps, as ``tcf28`` does. Its taps now span 64 um, and their upper edges stay
where they were.

=====================================  =============================  =============================
Figure                                 ``tcf``                        ``tcf28``
=====================================  =============================  =============================
Synthesized cells, registers           52,171, 17,097                 59,145, 19,749
Placed utilization                     61.9%                          55.3%
Routed utilization (floorplan check)   65.0%                          59.0%
Router after repair: setup, hold       +0.414 ns, +0.089 ns           +0.423 ns, +0.150 ns
Detailed route violations, antennas    0, 0                           0, 0
Sign-off setup (slow), hold (fast)     +0.128 ns, +0.088 ns           +0.262 ns, +0.105 ns
Routed DEF (sha256)                    ``2f083bddd188...``            ``5fa8822f842b...``
=====================================  =============================  =============================

The sign-off figures come from ``make signoff-timing`` and ``make tcf28-signoff-timing`` (``--only
slack,electrical,clocks``, four cores each, side by side)::

    tcf:   PASS  electrical   28 of 28 items passed, 510 s
           PASS  slack        63 of 63 items passed, 512 s
           PASS  clocks       24 of 24 items passed, 998 s
           figures: period_ns=7.142 setup_slack_ns=0.12798 hold_slack_ns=0.088276
    tcf28: PASS  electrical   28 of 28 items passed, 553 s
           PASS  slack        63 of 63 items passed, 556 s
           PASS  clocks       24 of 24 items passed, 1187 s
           figures: period_ns=7.142 setup_slack_ns=0.2621 hold_slack_ns=0.10465

Release 1.3 had +0.059 ns of setup and +0.055 ns of hold, release 2.0 +0.354 ns and +0.146 ns.

Pins, straps and slew
---------------------

The hand-off check holds ``tcf``'s abstract to release 1.3's pins, and the layout above failed it: the flow's pin
placement follows the netlist, and the new one moved 174 of 321 pins along their edges (126 west, 48 north), and the
64 um straps moved the taps. Two changes followed, laid out in a clean clone and judged by the same three groups:

- r21c (commit 824976a): the signal pins frozen at release 1.3's places (``flow/tcf.tcl`` reads ``flow/tcf_pins.tcl``,
  written by ``scripts/pin_places.py`` from release 1.3's routed DEF, sha256 ``3414c0a76c11...``), and the straps
  drawn as two 23.5 um bars, 53 um in all, which puts straps and taps exactly where release 1.3 has them (the drop
  analysis' sources are release 1.3's again). Setup +0.146 ns, hold +0.046 ns, but ``electrical`` failed::

      fail slew/func/slow_1p08V_125C: 2 pins over; worst u_tracklet.g_row[0].u_buffer.sram_write_data[22]$_DFF_PP0_/D
      2.535 ns (at most 2.507), u_tracklet.g_row[1].u_buffer.sram_write_data[22]$_DFF_PP0_/D 2.521 ns (at most 2.507)

  The net (``net4328``) is one ``sg13g2_inv_4`` driving bit 22 of the point into all four row buffers, 3 mm along
  the north edge. The routed repair had read its slew at least 20% under the limit, its margin, and left it.
- r21d (commit 836f85b): ``tcf`` repairs slew and load with 30% in hand (``design_margin`` in ``flow/tcf.tcl``).
  Routed DEF ``c60fdf9e2089...``, placed 61.9%::

      PASS  electrical   28 of 28 items passed, 484 s
      PASS  slack        63 of 63 items passed, 487 s
      PASS  clocks       24 of 24 items passed, 1164 s
      figures: period_ns=7.142 setup_slack_ns=0.030031 hold_slack_ns=0.13938

  Setup +0.030 ns at the slow corner, from lane 0's ``in_start`` to its ``bin_count[5]``, and hold +0.139 ns at the
  fast corner, in every mode.

The release run r22 judged the r21d layout, and ``tcf28``'s r21b layout, in full.
