# How each step calls its tool: synthesis (gatesyn), layout (laypnr) and
# equivalence (eqcheck). The Makefile uses only the names defined here.

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

TOOL_FILES := tools/tools.mk tools/synth.tcl

# Synthesis: $(1) output folder, $(2) SDC, $(3) RTL files
define run-synthesis
gatesyn tools/synth.tcl $(1) $(TOP) $(2) $(THREADS) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -30 $(1)/synth.log; exit 1; }
endef

# Layout step: $(1) script, $(2) log
define run-layout
BUILD_DIR=$(BUILD) laypnr -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Equivalence: $(1) work folder, $(2) netlist, $(3) synthesis folder
# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. scan_en is
# held low, since the RTL has no scan muxes. Where the reference holds an x
# (a read past the end of an array), any value of the netlist passes there,
# as the findings of the synthesis say.
define run-equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp $(3)/reference.v $(3)/reference.v.boxes $(1)/in/
cp $(2) $(1)/in/netlist.v
cp -r $(3)/stages $(1)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: $(TOP)"; \
  echo "verilog_design2_top: $(TOP)"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBERTY)))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -q '^x ' $(3)/reference.findings && echo dont_care || echo free)"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk_core, clk_axi]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: report.json"; \
  echo "log_file: equivalence.log"; } > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
endef
