r18 The rtl group from a clean checkout, and make signoff within the machine's memory
=====================================================================================

A ``make signoff`` of commit 8e77b4c (release 2.0 with later documents only), run in a fresh
clone with an empty build folder on another machine of the project's kind, ended in 2 h 59 min
with both blocks failing sign-off's ``rtl`` group and nothing else:

.. code-block:: text

    SIGNOFF FAIL tcf_eco2 (not signed off): 29 passed; failed: rtl; not applicable: lock, rebuilt, levels, faults
    SIGNOFF FAIL tcf28 (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  rtl          5 of 6 items passed, 6433 s
            fail registers: 1831 of 16886 registers' next states differ from the RTL: u_config.pipeline_drained, ...
            note: 64 registers of the RTL have no partner: u_tracklet.g_advancer[3].u_advancer.oldest[0], ...
            note: 64 registers of the final netlist have no partner: u_tracklet.oldest[0][0], ...

The 64 are the flops of the tracklet builder's arrays ``oldest [4]`` and ``write_pointer [4]``.
That run's read of the RTL named them after the submodule ports that they feed
(``g_advancer[k].u_advancer.oldest``, ``g_row[0].u_buffer.a_address`` and the like), while the
netlist keeps ``u_tracklet.oldest[k]`` and ``u_tracklet.write_pointer[k]``. Every other
difference came through them. The routed DEFs were the same as r17's, and the same machine there
left 2.9 GB of memory free at the pair's peak of 45.4 GB.

This record has two parts. r18a is a fresh clone of commit 8e77b4c on this machine, in which
the ``rtl`` group ran alone on each release, followed by a full sign-off of ``tcf28`` alone with
its memory sampled. r18 is a fresh clone of commit 2d9d274, which changes only how ``make signoff``
arranges the two blocks and records the tools, with ``make signoff``, both release runs, the
``rtl`` group of releases 1.0 and 1.1, the hand-off views and the DEF checksums.

The rtl group alone (r18a)
--------------------------

``signoff run CONFIG --only rtl -j 4``, each with its own ``--out``, one after the other, on the
layouts that ``make`` built in the clone. The DEFs were byte for byte r17's (``8a1a3c98658a``,
``1730847707da``, ``a1b4817a54e3``, ``d5770d54553b``).

=========================  ======================  ===============================================  ======
Configuration              Release                 Result                                           Time
=========================  ======================  ===============================================  ======
``signoff/tcf28.toml``     2.0                     ``PASS rtl 7 of 7 items passed``, 337 of 61,979   3 min 53 s
                                                   points on random runs
``signoff/tcf_eco2.toml``  1.2                     ``PASS rtl 7 of 7 items passed``, 337 of 53,999   3 min 37 s
                                                   points on random runs
``signoff/tcf_eco1.toml``  1.1                     ``PASS rtl 7 of 7 items passed``                  3 min 33 s
``signoff/tcf.toml``       1.0                     ``PASS rtl 7 of 7 items passed``                  3 min 31 s
=========================  ======================  ===============================================  ======

The same group also passed on r17's own build folder, which was still on the machine (release
2.0's clone, commit c54381f): 7 of 7 items for ``tcf_eco2`` and ``tcf28``. Its ``points.txt`` is
line for line that of the new runs (the same 337 undecided points in each block), and the
check's read script is the same apart from the folder names. The registers counted equal r17's:
16,950 in ``tcf`` and 19,610 in ``tcf28``, where the failing run had 16,886 and 19,546, 64 fewer.

A read of release 1.2's copy with this machine's Yosys and read_slang, by a short script of
our own (``proc``, ``flatten``, ``opt_clean``, the SRAMs and the clock gate as black boxes),
keeps the arrays under their own names, as 32-bit registers ``u_tracklet.oldest`` and
``u_tracklet.write_pointer``, with the advancer ports as separate wires. The fault does not
come from the design, its layouts or the project's build: the same commit and the same layouts
pass here and failed there. What differs is the machine's tools, and the failing run printed
the same Yosys version line as this machine. The previous records named no tool versions, so
which build the failing machine had cannot be told now.

Tools
-----

``make tool-versions`` now records each open tool that the sign-off command calls, with the
checksum of its program, and compares them with ``signoff/tool_versions.txt``. ``make signoff``
runs it first. A version line alone would not have told the two machines apart. These are the
tools of r18a and r18 (both the same):

==========  ====================================================  ====================
Tool        Version line                                          sha256 (first 16)
==========  ====================================================  ====================
signoff     signoff 1.6d                                          ``3550f1a4fd63dd53``
Yosys       Yosys 0.69+post (git sha1 v0.69, Release, GNU         ``a61234ebf5c6bdf2``
            /usr/bin/c++ 14.2.0)
ABC         UC Berkeley, ABC 1.01                                 ``3963a6c00dd18e9b``
OpenROAD    26Q2                                                  ``f18d86b9f81f21a9``
OpenSTA     3.1.0                                                 ``1cb6355a36724d42``
KLayout     KLayout 0.30.8                                        ``a9f76c7ab2657329``
Magic       8.3.629                                               ``6cd2cafecc200ae9``
Verilator   Verilator 5.046 2026-02-28 rev conda-forge build 0    ``449b33d5779f9422``
C compiler  cc (Debian 12.4.0-5) 12.4.0                           ``e394d2342b84d777``
==========  ====================================================  ====================

With the OpenROAD line of the record changed, the comparison prints ``tool-versions: OpenROAD
differs from ... recorded 26Q1`` and ``1 of 9 tools differ from the record``. It does not stop
the run: a new tool is not a fault of the design, but a result that differs from a record can
now be traced to it.

Nothing was listed as pending. The command's read was not shown to be at fault on this machine,
and the registers are not retimed, so ``[[retimed]]`` would misstate the design. Writing the
arrays as packed vectors would leave a reader nothing to take for a memory; that is a source
change, so it waits for the next release's sources (review row C-1).

Memory of one sign-off (r18a)
-----------------------------

After the rtl runs, ``make tcf28-signoff-block SIGNOFF_CORES=4`` ran alone, with
``scripts/mem_watch.py`` sampling every 15 s: ``SIGNOFF PASS tcf28: 29 passed`` (``record``
compared, 21 of 21), every own check passing, 80 min in all. Its memory:

==================  ============  ==============================================================
Minutes             Used (GiB)    Largest processes
==================  ============  ==============================================================
0 to 8              7 to 15       sign-off process 8.2, the first DRC parts
8 to 52             19.5 to 24.2  sign-off process 8.2, two DRC parts 4.3 and 3.1, one timing
                                  or power run of the router's program up to 5.1
52 to 77            13.3 to 15.6  sign-off process and DRC parts
77 to 80            under 2       own checks
==================  ============  ==============================================================

The peak was 24.2 GiB at minute 34 (24.0 GiB in the tree of the sign-off). Two blocks started
together therefore need about twice that for their first 50 minutes, which is what the failing
run and r17 met (45.4 and 43 GB).

make signoff (r18)
------------------

A fresh clone of commit 2d9d274 with an empty build folder, ``make signoff RECORD=--record``
with its defaults (``tcf28`` first at four cores, ``tcf``'s sign-off held for at least 15 minutes
and then until 30 GB were free, own checks in turns). It exited 0 in 130 min 53 s:

.. code-block:: text

    SIGNOFF PASS tcf28: 28 passed        (drc with the kit's extra rules 5,028 s)
    SIGNOFF PASS tcf_eco2: 29 passed     (drc 4,316 s, rtl 2,905 s)

``record`` compared 21 of 21 figures on each block. ``tcf``'s command started when the gate
printed ``30 GB free at 07:01``, 53 minutes after ``tcf28``'s, which was then in its DRC. The own
checks passed on both blocks (EM and taps, scan shift through all 8 chains, four-state reset,
MBIST on the final netlist with 12 SRAMs, hand-off, floorplan placed and routed), and each of the
11 bad inputs failed as it should on each block.

Memory, from ``build/signoff-mem.log`` (15 s samples):

=============================  ===============================================================
Figure                         Value
=============================  ===============================================================
Machine's peak used            35.5 GiB of 47.2, at 07:29:37 (both sign-offs, ``tcf28`` in DRC)
``tcf28``'s tree, peak         23.9 GiB
``tcf``'s tree, peak           24.0 GiB
Least free                     about 11.7 GiB (47.2 less the peak)
Swap                           none (the machine as given)
=============================  ===============================================================

The log's first minute also counts about 8.6 GB of stray DRC processes of an earlier command on
the machine, which were ended at 06:05; the peak above came later and holds none of them.

The machine stopped while the rest ran, and that clone was lost with it. What had finished was
read from its logs at the time:

===============================================  ===============================================
Run                                              Result
===============================================  ===============================================
``signoff run signoff/tcf28.toml --release``     ``SIGNOFF PASS``, 29 passed, 14 min 31 s
``make handoff check-handoff``                   ``HANDOFF PASS``, 2 min 11 s
``make tcf28-handoff tcf28-check-handoff``       ``HANDOFF PASS``, 2 min 39 s
rtl group of release 1.1 (``tcf_eco1.toml``)     ``PASS rtl 7 of 7 items passed``, 212 s
rtl group of release 1.0 (``tcf.toml``)          error: ``build/final/tcf_top.def`` missing, since
                                                 ``make signoff`` does not build release 1.0
===============================================  ===============================================

r18b: the rest, from the same commit
------------------------------------

A new fresh clone of 2d9d274 with an empty build folder ran what r18 had not finished:

===============================================  ===============================================
Run                                              Result
===============================================  ===============================================
``make RELEASE=1.0 build/final/tcf_top.gds``,    routed DEFs ``8a1a3c98658a`` (1.0),
``RELEASE=1.1`` and ``RELEASE=1.2`` the same,    ``1730847707da`` (1.1), ``a1b4817a54e3`` (1.2),
``make tcf28-src``, then ``BLOCK=tcf28``         ``d5770d54553b`` (2.0): r17's, byte for byte
rtl group of release 1.0 (``tcf.toml``)          ``PASS rtl 7 of 7 items passed``, 227 s
``signoff run signoff/tcf_eco2.toml --release``  ``SIGNOFF PASS``, 30 passed (not applicable:
``-j 4``                                         lock, rebuilt, levels, faults), 25 min 15 s,
                                                 main process 9.2 GB at most
===============================================  ===============================================

The first try at ``tcf28``'s DEF in r18b ran ``make BLOCK=tcf28`` before ``make tcf28-src`` and
stopped in synthesis with no source files, as it should; run in that order it rebuilt the DEF.

.. figure:: layout.png
   :width: 90%

   Release 1.2's routed layout, rebuilt in r18b (``make RELEASE=1.2 build/eco2/tcf_top.png``),
   byte for byte r17's.

Not run
-------

- The failing machine's read of the RTL: this machine does not have that build of the tools, so
  the fault could not be shown here, and the command was not shown at fault. Nothing is pending.
- r18's own logs are not committed: the clone was lost with the machine. The lines above are
  those read from them at the time.
