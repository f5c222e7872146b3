include = "signoff/tcf.limits.toml"
design = "design.json"

# clk_axi is clk_core divided by two at the source, with aligned rising edges.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/synth/tcf_top.v"
def = "build/final/tcf_top.def"
gds = "build/final/tcf_top.gds"

# The SRAM views come from the kit, because the platform's copy of the 1P
# Liberty gives its outputs a load limit of 6.4e-14 pF where the kit has 0.064.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# Scan flops are swapped in after synthesis, so the netlist of files.synth
# has none. Their chains are compared with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and are stitched after placement"
