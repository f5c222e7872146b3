r13 ECO 2: a full tracklet queue holds stage 3's push
======================================================

Review row T-7: with ``tracklet_ready`` low for 500 cycles at the sustained peak, release 1.1
dropped about 121 of 125 tracklets at its four-entry tracklet queue, although the point buffers
still held every point that they needed. ECO 2 mends it as a functional ECO on release 1.1's
routed database. The block has no spare cells, so the change places new cells and reroutes on
every signal layer, base layers included. Release 1.1's sources stay as they are; the changes
are patches in ``eco/eco2`` that ``make eco2-src`` applies to a copy in ``build/eco2/src``.

The figures below come from the layout of commit 914ed23 in the working build, judged by four
sign-off runs of ``signoff/tcf_eco2.toml`` on the same DEF (``--only`` groups: the function group
twice, the logic, layout and timing groups, and power, drop and goals), and from
``make sim-eco2``. DRC with the kit's extra rules ran on this layout in the release run r14.

The patch in short
------------------

``10-rtl.patch``:

- Stage 3's slots are released by ``release_third = queue_full ? '0 : push_slot``, so a slot
  whose tracklet finds the queue full stays, stage 3 is not free, and stages 2 and 1 and the
  seed loader wait at the hand-over that the plan already had. ``queue_full`` is
  ``queue_count == 4``, a register, so no path runs from ``tracklet_ready`` into the search.
- ``TRACKLET_OVERFLOW`` keeps its address and its expression (``produce & queue_full``,
  saturating), which now counts the cycles in which stage 3 holds a tracklet.
- An assertion keeps a held tracklet and its slot until the queue takes it.
- The row advancer: a drop of the entry under the middle pointer discards only that entry's
  read, the oldest in flight (review row H-13). Without it, a stall of 767 cycles stopped the
  search until the lanes stopped.
- The corrector's comment no longer names a simulator.

``20-bench.patch`` lays a stall over a case's ``tracklet_ready`` (``+tracklet_stall=N``) and
makes sign-off's peak run the T-7 case: ``+test=peak +tracklet_stall=500``. ``30-stall-bench.patch``
adds ``tb/tcf_stall_tb.sv``, a bench that makes its own traffic, for the review's cases.

Stall limits, derived and measured
----------------------------------

The specification (section Tracklet queue and stalls) derives the bound from the rows' 255
entries at 1/4 point per cycle, the eligibility lag G + LAG and the pipeline's groups. The
stall runs place the stall right after the first tracklet of a group in mid-run and bisect N
(``+stall_probe``).

==========================  ======================  ==================  =========================================
Case (G = 8, LAG = 6)       Derived                 Longest, no loss    First loss
==========================  ======================  ==================  =========================================
Peak, P = 20                1,020 - 14 x 20 - t     768 cycles          769: one tracklet replaced by a valid chain
                            = 740 - t                                   not in the model; 772: 225 missing, 54 not
                                                                        in the model, 9 seeds dropped
Peak, P = 28                1,020 - 14 x 28 - t     664 cycles          665: one tracklet; 680: seven
                            = 628 - t
==========================  ======================  ==================  =========================================

So t is about -28 and -36 cycles: the points of a bin are written 47 to 87 cycles after it
starts, and stage 3 would have waited for its next group anyway, which lengthens the bound
more than the pushes and hand-overs shorten it. At 772 cycles a slot of the group behind the
stall has lost its partner; its sweep reads the forward part to the end of the span (51
reads, 56 cycles in stage 3 where 26 sufficed), and the overrun drops the next group's points
in turn (row H-12). At P = 28 the slack of 22 cycles a group absorbs the longer sweeps, and the
losses grow gradually. The T-7 run, 500 cycles at P = 20, delivers all 1,010 tracklets with
``SEEDS_DROPPED`` 0 and ``TRACKLET_OVERFLOW`` 498 (N - 2, as the interface predicts).

``make sim-eco2`` (32 s) runs the stalls at 768, 769 and 772 cycles at P = 20 and at 664 and
666 at P = 28, each with its losses stated, and the stall bench's five scenarios: a stall across
run falling (map access SLVERR, run = 1 answered and held, ``mbist_start`` ignored, every
tracklet after release, idle after the last), a core reset and an AXI reset in mid-stall, the
96-bin discard of a waiting group (0 seeds dropped at 95 bins, 3 at 97), and the counter's
saturation and clear. ``make sim-eco2-bad`` builds the patched benches on release 1.1's RTL:
the T-7 run fails with 125 tracklets missed, and the saturation scenario fails.

The layout change
-----------------

``flow/eco2.tcl`` (35 s, 1.9 GB) reads ``build/eco1/tcf_top.odb`` and the synthesis of the
patched copy. The router's own netlist update, run in a trial that is taken back (the hook in
``tools/``), finds the logic change (17 register inputs with another signal, 65 new gates, 50
gate inputs moved), but it would also turn the 16,950 scan flops back into plain ones and strip
about 8,900 repair and hold buffers, since the synthesized netlist has neither. The stage keeps
only the logic edits, removes the gates they leave dead, and:

- puts each new cell into the nearest run of filler sites wide enough for it, avoiding sites
  under clock wires, with every other cell locked during legalization;
- buffers a layout net whose new loads lie over 150 um from its pins (5 ``buf_4``) or would
  pass the fanout limit of 8 (4 ``buf_2``);
- merges the new ``or4`` behind stage 3's free term and the old ``a22oi`` ``_036396_`` into one
  ``a21oi`` with the late signal on its fast input, which gained 0.38 ns on the loader's path;
- resizes only new cells, routes the changed nets incrementally and fills the holes again.

=======================================  =================================================
Change                                   Count
=======================================  =================================================
Cells added                              112: 103 gates, 3 tie cells, 9 buffers
                                         (``eco2_cell_*``, ``eco2_buffer_*``)
Cells removed                            12: 10 gates of the old logic, ``_036396_``
                                         (merged), ``rebuffer8076`` (left without loads)
Pins of kept cells rewired               46
Nets routed again                        272 in the stage (21 of them neighbours that the
                                         router moved, no clock net); sign-off counts 274
Fillers removed, placed again            133, 113
Registers added                          none, so the eight scan chains keep their 2,117
                                         to 2,119 flops
Router and antenna markers               0 and 0
=======================================  =================================================

.. image:: eco_cells.png
   :width: 900

The band of the tracklet builder from x = 1,863 to 3,787 um and y = 612 to 854 um, SRAMs in
blue, cells in grey, fill dark, added cells red, removed cells outlined in yellow: the three
row advancers near x = 2,250, 2,550 and 2,930 um, the far-net buffers at their drivers, and
stage 3 with the queue at the east end.

.. image:: eco_stage3.png
   :width: 700

Stage 3 and the tracklet queue, x = 3,660 to 3,790 um, y = 690 to 800 um.

Timing before and after
-----------------------

Worst path through the ECO's cells in each mode and corner (``make eco2-paths``, on the
parasitics of the sign-off run that judged each layout), and the worst path into the same
endpoint in release 1.1. Sign-off's whole-block figures: setup +0.393 ns in release 1.1 and
+0.059 ns now (the loader path below), hold +0.055 ns in both; ``clk_axi`` +1.380 and
+0.152 ns in both. Every mode and corner passes (``slack``, ``electrical``, ``clocks``).

.. code-block:: text

    mode  corner check  release 1.2  release 1.1  endpoint (startpoint in 1.2)
    func  slow   setup     +0.059       +0.650    u_loader.g_slot[2].u_gate.u_cell/GATE (u_stage3.state[0])
    func  slow   hold      +0.654       +0.575    g_advancer[2].u_advancer.sampled/D (sent)
    func  fast   setup     +4.217       +4.494    u_loader.g_slot[9].u_gate.u_cell/GATE (queue_count[0])
    func  fast   hold      +0.228       +0.202    g_advancer[2].u_advancer.sampled/D (sent)
    shift slow   setup    +31.932      +32.523    u_loader.g_slot[2].u_gate.u_cell/GATE
    shift fast   hold      +0.228       +0.202    g_advancer[2].u_advancer.sampled/D
    mbist         as func

The typical corner lies between; sign-off gives it +1.726 ns of setup and +0.196 ns of hold.
The loader's clock-gate enable now waits for stage 3's free term, which depends on the queue,
so it is the block's worst path, with 59 ps in hand. The report script read 78,670 nets with
no parasitics in sign-off's SPEF (taken as ideal); on the worst path its slack equals sign-off's
to the picosecond.

Equivalence, frozen and function
--------------------------------

- ``equiv`` (the ECO netlist against the patched copy's synthesis) and ``rtl`` (against the
  patched RTL; 337 of 53,999 compare points rest on random cycles, as in release 1.1) pass;
  ``structure`` and ``crossings`` pass.
- ``frozen`` against release 1.1's DEF: 11 of 11. Ports, clock tree, pins, pin order, outline
  and TopVia1 to TopMetal2 unchanged; placement changed only by the twelve removed cells that
  ``except`` names. Cells added 112, removed 12, resized 0, moved 0, nets rerouted 274.
- Bench: 12 runs pass, the T-7 run among them. Gate simulation passes on the synthesized and
  the final netlist from three random starts and from all ones.
- Mutants: 30 of 30, and 20 of 20 in control logic with the extra benches (19 of 20 by the
  design's own bench, which binds at a release; the survivor inverts ``!captured`` in the
  advancer's drop handling of row 3 and is caught by the 769-cycle stall run). Coverage 99.4%
  of lines and 98.6% of branches.

Power, drop and currents
------------------------

=======================================  ========================  ========================
Figure                                   Release 1.1 (r11)         Release 1.2
=======================================  ========================  ========================
Power, steady state of the peak run      170.7 mW                  170.74 mW
Drop at the workload's current           0.7505%                   0.7507%
Drop at 1.25 times, ``VDD`` and ``VSS``  0.91%, 0.94%              0.91%, 0.94%
EM at 1.25 times, worst                  0.651 (Via4 array)        0.651 (Via4 array)
Via1 to Via3 under the first ``VDD``     0.649                     0.649
strap
Tap currents at 1.25 times               25.9 to 33.9 mA           25.9 to 33.9 mA
=======================================  ========================  ========================

``scripts/check_em.py`` on the power run: EM PASS, every supply wire and via at or below 0.70
of the LEF limit.
