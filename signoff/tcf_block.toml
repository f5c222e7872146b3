# Block settings that every release of the layout shares. Each release names
# its own design, since release 1.2 reads a patched copy.

# clk_axi is clk_core divided by two at the source, with aligned rising edges.
related_clocks = [["clk_core", "clk_axi"]]

# The SRAM views come from the kit, because the platform's copy of the 1P
# Liberty gives its outputs a load limit of 6.4e-14 pF where the kit has 0.064.
# Simulation wraps our own core models, which act as the kit's unless the mbist
# run plants a stuck cell, so that a wrapper whose BIST compare never runs fails.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v", "tb/faults/sram_1p_stuck_cell.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/faults/sram_2p_stuck_cell.v"]

[[mode]]
name = "func"
sdc = ["constraints/tcf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcf_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tcf_mbist.sdc"]

# Resets, BIST and scan: the system controller and the tester change these far
# more slowly than clk_core, and the resets and mbist_start are synchronized
# or sampled inside, so half a period is given to each side in every mode.
[[timing.port]]
name = ["rst_core_n", "rst_axi_n", "mbist_start", "mbist_done", "mbist_fail", "scan_en", "test_mode", "scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Data ports in scan shift keep their functional shares of the 40 ns period.
[[timing.port]]
name = ["fe*"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["cluster_*", "tracklet_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Scan flops are swapped in after synthesis and stitched after placement, so
# the netlist of files.synth has none. Their chains are compared with scan_en
# held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and are stitched after placement"

# A chain that passes from clk_axi to clk_core registers does so through a
# latch, open while clk_axi is low, so shift holds whichever clock is early.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clk_axi and clk_core parts of scan chain 0"

# The slave answers only OKAY and SLVERR, whose low response bit is 0.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "AXI responses are OKAY or SLVERR only, so bit 0 of bresp and rresp is always 0"

# Every register and map word is 32 bits wide and word aligned, so the decode
# reads no byte offset.
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "word-aligned 32-bit accesses: address bits 1 and 0 are not decoded"
