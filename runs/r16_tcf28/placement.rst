r16 Derivative tcf28: placement density
=======================================

The placed and routed pictures of ``tcf28`` in run r15 leave the east end of the core, its
south-east corner and the corners beside the point buffers without cells. Its placement
target density is ``tcf``'s 0.62, while the cells fill 54% of the core with the macros and
under half of what the macros leave free. The west taps also carry more current than the east
ones. These runs place and route the block at three target densities and judge each layout by
its wires, its placed timing and sign-off's timing, power and drop groups.

Every run uses the RTL of commit 6d9ca43 (release 1.2's copy with the wrapper and the run start
patch) and the flow of that commit, with ``place_density`` added to ``flow/tcf28.tcl`` for r16b
and r16c. r16a is the baseline, which takes ``tcf``'s 0.62 from ``flow/settings.tcl``, built in
``build/tcf28``. r16b (0.50) and r16c (0.55) were built to the routed layout in build folders
of their own (``make BLOCK=tcf28 BUILD=build/r16b DESIGN=build/r16b/src/design.json route
timing``). Each final folder was then copied into ``build/tcf28/final`` for ``signoff run
signoff/tcf28.toml --only power,ir`` and ``--only slack,electrical,clocks``, each with its own
``--out``, and ``make BLOCK=tcf28 check-em SIGNOFF_RUN=...`` read the drop run. The synthesized
netlist and the grid are the same in all three. Commit 585386a rebuilds r16a's routed DEF byte
for byte (sha256 ``0d86957383bd...``).

Why the ends stay empty
-----------------------

The global placer reads the cells, after its own timing repair, as 0.445 of the free core
area:

.. code-block:: text

    [INFO GPL-0023] Placement target density:       0.6200
    [INFO GPL-1002] Placed Cell Area          1683070.1753
    [INFO GPL-1003] Available Free Area       3786062.9391
    [INFO GPL-1004] Minimum Feasible Density        0.4445 (cell_area / free_area)

At 0.62 the cells need only about 72% of the free area. The wire length then pulls them towards
their pins and the spine, and nothing pulls them into the areas that no net reaches. These are
the last 300 um of the core east of lane 3's pins, the south-east corner, and the corners
beside the point buffers. No padding, region or blockage is set, and the macro halos are 10 um,
so the density target is the only cause that we found. The last 450 um of the core holds cells
at 0.16 of its free area at 0.62, 0.32 at 0.55 and 0.41 at 0.50, counted on the placed
databases.

Figures
-------

Sign-off figures are from the slow corner (setup) and the fast corner (hold) in ``func``.
Drop is at the workload's own power. EM ratios and tap currents are at 1.25 times, as
the EM check gives them.

============================================  ==============  ==============  ==============  ==============
Figure                                        r15             r16a            r16b            r16c
============================================  ==============  ==============  ==============  ==============
``place_density``                             0.62            0.62            0.50            0.55
HPWL after global placement (um)              n/a             4,544,317       5,087,483       4,744,826
Placed WNS / TNS (ns)                         -0.103 /        -0.624 /        -0.718 /        -0.440 /
                                              -0.103          -5.848          -1.721          -0.440
Global route, gcell edges over the derated    n/a             496 (734)       107 (125)       170 (211)
capacity (tracks), none over the real one
Routed wire length (um)                       n/a             6,824,923       7,290,366       6,909,698
Router markers                                0               0               0               0
Utilization, routed                           57.3%           57.7%           57.1%           57.5%
Sign-off setup (ns)                           +0.255          -0.067          -0.070          -0.254
Sign-off hold (ns)                            +0.056          -0.023          -0.025          +0.039
Sign-off electrical                           pass            pass            fail, load      fail, slew
Power at the workload (mW)                    175.8           179.3           180.8           179.3
Drop ``VDD`` / ``VSS``                        0.501% /        0.509% /        0.488% /        0.490% /
                                              0.527%          0.489%          0.530%          0.469%
EM, worst element (SRAM Via4 array)           0.632           0.635           0.649           0.641
EM, Metal1 rails                              0.390           0.555           0.464           0.569
EM, Via1 to Via3 stacks                       0.380           0.526           0.590           0.584
``VDD`` taps, west (mA)                       30.0 to 37.4    38.5, 36.1,     35.8, 34.6,     36.3, 35.1,
                                                              30.1            32.1            31.2
``VDD`` taps, east (mA)                       26.2 to 27.0    27.3, 27.8,     28.6, 29.2,     28.0, 28.6,
                                                              26.9            28.1            27.5
``VDD`` current through the west taps         n/a             56.1%           54.4%           55.0%
``VSS`` taps, west / east (mA)                n/a             32.6, 37.1,     30.5, 35.0,     30.6, 35.9,
                                                              35.9 /          37.8 /          36.9 /
                                                              24.9, 27.2,     25.5, 28.6,     25.3, 27.8,
                                                              29.1            31.0            30.2
============================================  ==============  ==============  ==============  ==============

The taps are listed from south to north. Sign-off's failures, as it printed them:

.. code-block:: text

    r16a  fail setup/func/slow_1p08V_125C: -0.067439 ns, u_tcf.u_config.command_addr[8]$_DFFE_PP0P_/Q
              to u_tcf.u_config.rsp_rdata[12]$_DFFE_PP0P_/D; 1 of 40751 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.02337 ns, u_tcf.u_map_address.pad_odd[0]$_DFF_P_/Q
              to u_tcf.u_map.g_bank[7].u_bank.address[3]$_DFF_P_/D; 1 of 40751 endpoints miss
    r16b  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew29128/X 307.1 fF (at most 300)
          fail setup/func/slow_1p08V_125C: -0.069502 ns, u_tcf.g_lane[1].u_lane.valid_count[0]$_DFFE_PP0P_/Q
              to u_tcf.g_lane[1].u_lane.u_window_gate.u_cell/GATE; 1 of 40751 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.024672 ns, u_tcf.u_cluster_queue.g_entry[11].data[58]$_DFF_P_/Q
              to u_tcf.u_cluster_queue.g_entry[10].data[57]$_DFF_P_/SCD; 6 of 40751 endpoints miss
    r16c  fail slew/func/slow_1p08V_125C: 2 pins over; worst
              u_tcf.u_map.g_bank[6].u_bank.bist_port[3]$_DFF_PP0_/D 2.695 ns (at most 2.507)
          fail setup/func/slow_1p08V_125C: -0.25372 ns, u_tcf.u_config.command_addr[3]$_DFFE_PP0P_/Q
              to u_tcf.u_config.rsp_rdata[11]$_DFFE_PP0P_/D; 5 of 40751 endpoints miss

Pictures
--------

Placed layouts (``make BLOCK=tcf28 build/tcf28/place/tcf28_top.png``, and the same rule in the
build folders of r16b and r16c).

.. image:: place_r16a.png
   :width: 800

r16a, 0.62: the east end, the south-east corner and the north-west corner stay empty.

.. image:: place_r16b.png
   :width: 800

r16b, 0.50: the cells cover the core, thinner only in the south-east corner.

.. image:: place_r16c.png
   :width: 800

r16c, 0.55: between the two, with the south-east corner still empty.

Tap currents
------------

The west taps carry more because the west half draws more. In sign-off's instance power of
r16a, placed by the routed DEF, the west half of the core draws 104.5 of the 179.3 mW, and the
load's centre lies at x = 1,880 um, 365 um west of the spine. The first 450 um from the west
edge, which hold lane 0's registers and part of the AXI slave, draw 21.2 mW, and the last 450
um draw 1.4 mW. The SRAMs draw about the same on both sides (23.6 and 24.8 mW). Spreading moves
the centre to 1,950 um at 0.50 and 1,928 um at 0.55, which takes 1.7 and 1.1 points of the
``VDD`` current from the west taps. The highest ``VDD`` tap falls from 38.5 to 35.8 mA at 0.50,
while the highest ``VSS`` tap rises from 37.1 to 37.8 mA.

Decision
--------

We keep 0.62, now stated in ``flow/tcf28.tcl`` with its reason. The lower targets do fill the
empty areas and relieve the global router at the mouth of the bank gap, but they give longer
wires (routed, 6.8% at 0.50 and 1.2% at 0.55), a little more power at 0.50, a higher EM ratio
at the worst SRAM Via4 array and at the Via1 to Via3 stacks (the Metal1 rails fall from 0.555
to 0.464 at 0.50), and each fails sign-off's electrical group, which 0.62 passes. Setup slack
does not improve (-0.070 and -0.254 ns against -0.067 ns), and hold at 0.55 improves by 0.06
ns. The drop meets the goal of 0.752% with room at every density, and the tap split moves by
under two points, so neither argues for spreading.

Single layouts are a weak measure of timing here. r15 and r16a share their settings, and the
run start patch alone took the placed WNS from -0.103 to -0.624 ns, the sign-off setup slack
from +0.255 to -0.067 ns and the Metal1 rails' EM ratio from 0.390 to 0.555, more than any
density step changed them.

Not run or not met
------------------

- The baseline no longer keeps r15's margins. At 0.62, with the run start patch, sign-off
  misses setup by 0.067 ns in the configuration's read-back and hold by 0.023 ns into bank 7's
  address register, and the placed WNS of -0.624 ns breaks the plan's bound of -0.36 ns
  (chapter Derivative tcf28, section Timing). Every density tried misses setup and that bound.
  Closing them is the next work and is not part of this run.
- Only sign-off's timing groups and its power and drop groups ran. DRC, LVS, the bench groups
  and the own checks other than the EM check were not run on any of these layouts.
- Each density was placed once. No other seed or setting was tried.
- The first sign-off runs of r16c, both started at 21:39, ended at 21:45 without a verdict,
  and the cause was not found. They were run again on the same layout, and the figures above
  are from the second runs.
- No shared flow script changed, so ``tcf``'s routed DEF was not rebuilt.
