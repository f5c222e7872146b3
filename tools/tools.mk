# How each step calls its tool: synthesis (gatesyn), layout (laypnr),
# equivalence (eqcheck) and simulation (poppy). The Makefile uses only the
# names defined here.

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

TOOL_FILES := tools/tools.mk tools/synth.tcl
LAYOUT_TOOL_FILES := tools/tools.mk $(wildcard tools/hooks/*.tcl)

# Synthesis: $(1) output folder, $(2) SDC, $(3) RTL files
define run-synthesis
gatesyn tools/synth.tcl $(1) $(TOP) $(2) $(THREADS) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -30 $(1)/synth.log; exit 1; }
endef

# Layout step: $(1) script, $(2) log. Options that only laypnr has are kept
# in tools/hooks, one file for each stage that needs them.
define run-layout
BUILD_DIR=$(BUILD) LAYOUT_HOOKS=tools/hooks laypnr -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Layout script that is meant to fail: $(1) script, $(2) log, $(3) file for
# the exit status
define run-layout-status
BUILD_DIR=$(BUILD) LAYOUT_HOOKS=tools/hooks laypnr -exit $(1) > $(2) 2>&1; echo $$? > $(3)
endef

# Equivalence: $(1) work folder, $(2) netlist, $(3) synthesis folder
# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. scan_en is
# held low, since the RTL has no scan muxes. The stitched chains drive
# scan_out, which the RTL ties low, so the reference is written without that
# port and the netlist's copy keeps it as an inner wire. Where the reference
# holds an x (a read past the end of an array), any value of the netlist
# passes there, as the findings of the reference say.
define run-equivalence
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(TOP) $(patsubst %,--lib %,$(SLOW_LIBERTY)) --remove-port scan_out \
	--findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL) > $(1)/reference.log 2>&1 \
	|| { tail -20 $(1)/reference.log; exit 1; }
sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' $(2) > $(1)/in/netlist.v
cp -r $(3)/stages $(1)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: $(TOP)"; \
  echo "verilog_design2_top: $(TOP)"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBERTY)))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -q '^x ' $(1)/in/reference.findings && echo dont_care || echo free)"; \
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

# ---------------------------------------------------------------------------
# Simulator (poppy) for the testbench and the checks in checks.mk

# Testbench program that a build leaves: $(1) build folder, $(2) top module
bench-program = $(1)/V$(2)

# Testbench build: $(1) build folder, $(2) top module, $(3) defines, $(4)
# sources. poppy verilate takes Verilator's options, and the bench must also
# build in Verilator, where sign-off runs it. Beside the program the folder
# holds poppy's own files.
define build-bench
poppy verilate --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	$(addprefix +define+,$(3)) --top-module $(2) -j 4 --Mdir $(1) $(4) > $(1)/build.log 2>&1 \
	|| { tail -n 20 $(1)/build.log; exit 1; }
endef

# Four-state run: $(1) work folder holding files.f, $(2) top, $(3) plusargs.
# Path delays and timing checks are off, so a netlist runs with zero delay
# on the kit's cell models, and FUNCTIONAL selects the SRAM models without
# timing.
define run-simulation
poppy sim -nospecify --timescale 1ns/1ps +define+FUNCTIONAL -f $(1)/files.f --top $(2) $(3) > $(1)/sim.log 2>&1
endef
