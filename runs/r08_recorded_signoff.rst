r08 Recorded sign-off of the grouped tracklet search
====================================================

``make signoff RECORD=--record`` on commit a758bcf (RTL of commit 0aa591a, the layout of run
r07c), in the working build of this machine: the sign-off command with ``--record``, then
the project's own checks on the same layout. The sign-off took 41 minutes with other runs
beside it, and the own checks, which now build the hand-off views too, about 15 more.

.. code-block:: text

    PASS  bench        24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 898 s
    PASS  gatesim      24 of 24 items passed, 690 s
    PASS  slack        63 of 63 items passed, 605 s
    PASS  ir           2 of 2 items passed, 1428 s
    PASS  lvs          11 of 11 items passed, 2233 s
    PASS  drc          3 of 3 items passed, 2449 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    Via4         0.652   0.0144 mA a cut  VDD: 0.009408 mA a cut of 0.0361 um2, 84 cuts at (2986.55, 638.67)
    VDD      7.01 mV at the workload,    8.77 mV (0.73%) at 1.25 times
    VSS      7.37 mV at the workload,    9.21 mV (0.77%) at 1.25 times
    EM PASS: every supply wire and via at or below 0.70 of the LEF limit
    SCAN SHIFT PASS: 8 chains
    XPROP PASS
    MBIST PASS: 12 SRAMs written and read
    PASS: 0 of 9 checks failed on build/place/tcf_top.def

The figures in ``runs/signoff.csv``: setup slack 0.393 ns (slow corner), hold slack 0.055 ns
(fast corner), 170.7 mW over the steady state of the peak run, 50,423 synthesized cells,
1.658 mm2 of cells, 5.68 m of wire, 112,329 timed endpoints. Each tap carries 25.5 to 35.1
mA at 1.25 times the peak (177.8 mA a rail). The scan chains hold 2,119 flops each, the last
2,117, with one lockup latch.

Worst paths
-----------

Worst setup and hold path of each mode, corner and capture clock, printed by
``scripts/path_summary.py build/signoff/full/timing`` from sign-off's own reports. ``mbist``
gives the same paths as ``func``. Clock arrivals and data arrival are in ns from the
launching edge, and the stages are the three largest cell delays on the data path.

.. code-block:: text

    func  fast setup clk_axi    +2.439  scan_in[0] -> u_axi_slave.axi_rdata[8]$_DFFE_PP0P_
                                   launch clock 12.039, data 12.313, capture clock 15.368 ns; sg13g2_buf_1 0.223, sg13g2_sdfrbpq_1 0.051
    func  fast setup clk_core   +2.324  scan_in[6] -> u_centroid.u_pad_divider.held_remainder[6][1]$_DFF_P_
                                   launch clock 4.897, data 5.554, capture clock 8.348 ns; sg13g2_sdfrbpq_1 0.496, sg13g2_buf_4 0.118, sg13g2_buf_1 0.044
    func  fast hold  clk_axi    +0.152  axi_wstrb[2] -> u_axi_slave.req_wstrb[2]$_DFFE_PP0P_
                                   launch clock 1.089, data 1.304, capture clock 1.198 ns; sg13g2_buf_2 0.098, sg13g2_a22oi_1 0.095, sg13g2_inv_1 0.022
    func  fast hold  clk_core   +0.055  u_map.g_bank[7].u_bank.read_data[38]$_DFF_P_ -> u_cluster_queue.g_entry[9].data[35]$_DFF_P_
                                   launch clock 1.161, data 1.455, capture clock 1.547 ns; sg13g2_sdfrbpq_1 0.287, sg13g2_sdfrbpq_1 0.006
    func  slow setup clk_axi    +1.380  scan_in[0] -> u_axi_slave.axi_rdata[8]$_DFFE_PP0P_
                                   launch clock 13.648, data 14.429, capture clock 16.790 ns; sg13g2_buf_1 0.716, sg13g2_sdfrbpq_1 0.065
    func  slow setup clk_core   +0.394  u_cluster_queue.count[0]$_DFFE_PP0P_ -> u_cluster_queue.out_data[58]$_DFFE_PP0P_
                                   launch clock 3.153, data 8.993, capture clock 9.816 ns; sg13g2_inv_1 0.972, sg13g2_inv_2 0.758, sg13g2_and4_2 0.710
    func  slow hold  clk_axi    +0.484  u_axi_slave.req_addr[15]$_DFFE_PP0P_ -> u_axi_slave.req_addr[14]$_DFFE_PP0P_
                                   launch clock 2.509, data 2.822, capture clock 2.767 ns; sg13g2_sdfrbpq_1 0.313, sg13g2_sdfrbpq_1 0.000
    func  slow hold  clk_core   +0.339  tracklet_ready -> u_tracklet.u_queue.out_valid$_DFFE_PP0P_
                                   launch clock 2.661, data 3.221, capture clock 3.053 ns; sg13g2_o21ai_1 0.164, sg13g2_buf_1 0.111, sg13g2_buf_2 0.109
    func  typ  setup clk_axi    +2.046  scan_in[0] -> u_axi_slave.axi_rdata[8]$_DFFE_PP0P_
                                   launch clock 12.614, data 13.075, capture clock 15.872 ns; sg13g2_buf_1 0.403, sg13g2_sdfrbpq_1 0.058
    func  typ  setup clk_core   +1.726  cluster_ready -> u_cluster_queue.g_entry[16].u_gate.u_cell
                                   launch clock 5.119, data 6.380, capture clock 8.482 ns; sg13g2_nor2_2 0.313, sg13g2_a21oi_2 0.238, sg13g2_nand2_2 0.124
    func  typ  hold  clk_axi    +0.270  axi_awaddr[11] -> u_axi_slave.req_addr[11]$_DFFE_PP0P_
                                   launch clock 1.592, data 1.929, capture clock 1.758 ns; sg13g2_dlygate4sd1_1 0.125, sg13g2_a22oi_1 0.101, sg13g2_buf_1 0.056
    func  typ  hold  clk_core   +0.196  tracklet_ready -> u_tracklet.u_queue.out_valid$_DFFE_PP0P_
                                   launch clock 1.724, data 2.075, capture clock 1.972 ns; sg13g2_o21ai_1 0.114, sg13g2_buf_2 0.068, sg13g2_buf_1 0.068
    shift fast setup clk_axi   +15.737  axi_awvalid -> u_axi_slave.req_addr[4]$_DFFE_PP0P_
                                   launch clock 23.203, data 24.018, capture clock 41.086 ns; sg13g2_dlygate4sd3_1 0.266, sg13g2_dlygate4sd2_1 0.143, sg13g2_a22oi_1 0.083
    shift fast setup clk_core  +16.240  rst_core_n -> u_tracklet.g_row[3].u_buffer.sram_b_address[2]$_DFF_PP0_
                                   launch clock 21.327, data 23.623, capture clock 41.173 ns; sg13g2_buf_1 0.175, sg13g2_buf_1 0.169, sg13g2_buf_1 0.162
    shift fast hold  clk_axi    +0.152  axi_wstrb[2] -> u_axi_slave.req_wstrb[2]$_DFFE_PP0P_
                                   launch clock 1.089, data 1.304, capture clock 1.198 ns; sg13g2_buf_2 0.098, sg13g2_a22oi_1 0.095, sg13g2_inv_1 0.022
    shift fast hold  clk_core   +0.055  u_map.g_bank[7].u_bank.read_data[38]$_DFF_P_ -> u_cluster_queue.g_entry[9].data[35]$_DFF_P_
                                   launch clock 1.161, data 1.455, capture clock 1.547 ns; sg13g2_sdfrbpq_1 0.287, sg13g2_sdfrbpq_1 0.006
    shift slow setup clk_axi   +14.211  axi_awvalid -> u_axi_slave.req_addr[4]$_DFFE_PP0P_
                                   launch clock 24.780, data 26.769, capture clock 42.508 ns; sg13g2_dlygate4sd3_1 0.616, sg13g2_dlygate4sd2_1 0.349, sg13g2_a22oi_1 0.218
    shift slow setup clk_core  +12.499  rst_core_n -> u_tracklet.g_row[3].u_buffer.sram_b_address[2]$_DFF_PP0_
                                   launch clock 22.938, data 28.577, capture clock 42.582 ns; sg13g2_buf_1 0.441, sg13g2_buf_1 0.422, sg13g2_buf_1 0.405
    shift slow hold  clk_axi    +0.484  u_axi_slave.req_addr[15]$_DFFE_PP0P_ -> u_axi_slave.req_addr[14]$_DFFE_PP0P_
                                   launch clock 2.509, data 2.822, capture clock 2.767 ns; sg13g2_sdfrbpq_1 0.313, sg13g2_sdfrbpq_1 0.000
    shift slow hold  clk_core   +0.335  tracklet_ready -> u_tracklet.u_queue.out_valid$_DFFE_PP0P_
                                   launch clock 2.656, data 3.217, capture clock 3.053 ns; sg13g2_o21ai_1 0.164, sg13g2_buf_1 0.111, sg13g2_buf_2 0.110
    shift typ  setup clk_axi   +15.193  axi_awvalid -> u_axi_slave.req_addr[10]$_DFFE_PP0P_
                                   launch clock 23.761, data 24.983, capture clock 41.589 ns; sg13g2_dlygate4sd3_1 0.388, sg13g2_dlygate4sd2_1 0.228, sg13g2_buf_1 0.160
    shift typ  setup clk_core  +14.874  rst_core_n -> u_tracklet.g_row[3].u_buffer.sram_b_address[2]$_DFF_PP0_
                                   launch clock 21.903, data 25.424, capture clock 41.673 ns; sg13g2_buf_1 0.274, sg13g2_buf_1 0.263, sg13g2_buf_1 0.253
    shift typ  hold  clk_axi    +0.270  axi_awaddr[11] -> u_axi_slave.req_addr[11]$_DFFE_PP0P_
                                   launch clock 1.592, data 1.929, capture clock 1.758 ns; sg13g2_dlygate4sd1_1 0.125, sg13g2_a22oi_1 0.101, sg13g2_buf_1 0.056
    shift typ  hold  clk_core   +0.194  tracklet_ready -> u_tracklet.u_queue.out_valid$_DFFE_PP0P_
                                   launch clock 1.721, data 2.072, capture clock 1.972 ns; sg13g2_o21ai_1 0.114, sg13g2_buf_2 0.068, sg13g2_buf_1 0.068

The functional setup limit is the cluster queue's output select (``count`` to ``out_data``,
0.394 ns), not the new builder. Hold at the fast corner is set by a scan path from one flop's
output straight into the next flop's scan input (``SCD``, 0.055 ns), as in r05 (0.040 ns). ``clk_axi`` keeps 1.380 ns of setup and 0.152 ns of hold; its worst setup
path is the scan input's path into the AXI read data, which the functional mode still times.

Not run: DRC with the kit's extra rules (run r09 runs it once on this layout) and the
stricter antenna deck. The ECO stage was not run on this layout, since sign-off left nothing
for it to repair.
