r09 DRC with the kit's extra rules
==================================

Sign-off runs the kit's DRC deck without its extra rules on a design of this size, as the
release does. We ran the ``drc`` group alone once with them on, on the final layout of r08,
from a copy of ``signoff/tcf.toml`` that differs only in ``[decks] extra_rules = true``, a
``patience`` of 4 and the paths of a copy of the r08 DEF and GDS (the same bytes), with its
own output folder::

    signoff run build/drc_extra_final/tcf.toml --only drc --out build/drc_extra_final/signoff

The configuration copy is not committed; the release keeps ``extra_rules = false``.

The run started at 00:20 UTC on four cores beside the release runs. The deck is split into
six parts, each in a KLayout process of its own. By 02:55 UTC, after two and a half hours,
five parts had finished:

.. code-block:: text

    extra1  00:33 to 01:01   Rule LU.a: 0 error(s)                   Number of DRC errors for maximum rule set: 0
    extra2  00:33 to 01:57   Rule LU.d: 0 error(s)                   Number of DRC errors for maximum rule set: 0
    extra3  01:02 to 02:23   Rule LU.d1: 0 error(s)                  Number of DRC errors for maximum rule set: 0
    extra4  00:33 to 02:51   Rule LU.c: 0 error(s), LU.c1: 0         Number of DRC errors for maximum rule set: 0
    extra5  01:57 to 02:37   Rule Slt.c.TM2: 6 error(s)              Number of DRC errors for maximum rule set: 6

The front-end part (``extra0``, well, active and poly rules) was still running, so the group
has no verdict yet. On the final layout the slit part fails exactly as on r05: six markers of
``Slt.c.TM2``, one on each TopMetal2 strap. Every other rule of the five finished parts
passes, latch-up included.

A first trial of the same command on the r05 layout took 9,966 s (2 h 46 min) on three cores
of a loaded machine, almost all of it in the one-core front-end deck. 862 rules ran and one
failed, ``Slt.c.TM2`` ("Max. TopMetal2 width without requiring a slit = 30.00"), with six
markers: the six 53 um TopMetal2 straps of the supply grid (``tm2_strap_width``), centred at
y = 67.7, 233.4, 399.1, 564.8, 730.4 and 896.1 um along the full length. Latch-up, the
front-end extra rules and the slit rules of every other layer were clean there.

Cause and fix
-------------

The straps were sized for the drop along the block (0.77% at 1.25 times the peak in r08,
against 2%), and the kit wants a slit in any TopMetal2 wider than 30 um. Drawing each strap
as two bars of about 24 um with a 5 um gap, joined only in short end pieces that keep the
three taps per rail at each edge, would clear the rule for about 9% less TopMetal2. That
changes the tap shapes in the abstract, so it is left open for the next revision together
with the top's grid.

Antenna deck
------------

The stricter antenna deck of the closing notes counts a gate as unprotected where only a
higher metal joins its driver across a hardened block's edge, because the block's abstract
carries no antenna values. This block is flat: every gate in it belongs to a standard cell or
to one of the kit's SRAMs, whose LEF views carry ``ANTENNAGATEAREA`` on each input pin (682
and 485 antenna entries in the two views), so the router's own antenna check, which sign-off's
``antenna`` group repeats, already sees every gate. The deck was therefore not run. At the
chip level the hand-off abstract carries the antenna areas of the block's pins, so the top's
router sees them as well.

The front-end part finished on the ECO 1 layout of run r11, whose layers below TopMetal2 are
this layout's, in 2 h 55 min and found nothing.
