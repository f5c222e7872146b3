# Testbench builds and runs in the simulator on release 1.1's RTL (rtl/), from the project root

TB_BUILD := build/tb
TB_TESTS := peak random map core_reset axi_reset stop restart mbist shapes tracklets backlog peak_span

# Plusargs of a run beyond +test, as in design.json
TB_PLUSARGS_mbist := +sram_faults=rotate

# The kit's SRAM wrappers around our own cores, which can hold a stuck cell. Sign-off
# simulates the same files ([[macro]] model in signoff/tcf_block.toml).
PDK_ROOT ?= /opt/pdk
TB_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_SRAM_MODELS := $(TB_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v tb/faults/sram_1p_stuck_cell.v \
                  $(TB_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v tb/faults/sram_2p_stuck_cell.v

TB_RTL := rtl/tcf_pkg.sv $(filter-out rtl/tcf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_SOURCES := $(TB_RTL) tb/cells/sg13g2_slgcp_1.v tb/tcf_tb.sv
TB_PROGRAM := $(call bench-program,$(TB_BUILD),tcf_tb)
TB_PROGRAM_P28 := $(call bench-program,$(TB_BUILD)/p28,tcf_tb)

# Prints one verdict line per run and fails if any run fails. A run listed in tb/pending,
# where that file exists, must fail, and its verdict is marked open.
define tb_run
	@failed=0; \
	for run in $(foreach test,$(3),'$(strip $(test) $(TB_PLUSARGS_$(test)))'); do \
	  test=$${run%% *}; \
	  $(2) +test=$$run > $(1)/$$test.log 2>&1; \
	  verdict=$$(grep -h "^BENCH " $(1)/$$test.log | tail -n 1); \
	  if grep -Eqs "^[^ ]*[=:]$$test[[:space:]]" tb/pending; then \
	    echo "$$test: $${verdict:-no verdict} (open in tb/pending)"; \
	    [ "$$verdict" != "BENCH PASS" ] || { echo "$$test passes: remove its row from tb/pending"; failed=1; }; \
	  else \
	    echo "$$test: $${verdict:-no verdict, see $(1)/$$test.log}"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

$(TB_PROGRAM): $(TB_SOURCES) $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(TB_BUILD)
	$(call build-bench,$(TB_BUILD),tcf_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(TB_SOURCES))

$(TB_PROGRAM_P28): $(TB_SOURCES) $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(TB_BUILD)/p28
	$(call build-bench,$(TB_BUILD)/p28,tcf_tb,FUNCTIONAL TB_PADS_PER_LANE=28,$(TB_SRAM_MODELS) $(TB_SOURCES))

sim: $(TB_PROGRAM)
	$(call tb_run,$(TB_BUILD),$(TB_PROGRAM),$(TB_TESTS))

# The P = 28 peak run, in a build of its own
sim-p28: $(TB_PROGRAM_P28)
	$(call tb_run,$(TB_BUILD)/p28,$(TB_PROGRAM_P28),peak_p28)

# BIST against a stuck cell in each SRAM at both levels. The mbist run of make sim meets
# each SRAM's cell at one level only.
TB_FAULT_SITES := g_bank[0] g_bank[1] g_bank[2] g_bank[3] g_bank[4] g_bank[5] g_bank[6] g_bank[7] \
                  g_row[0] g_row[1] g_row[2] g_row[3]

# $(1) log folder, $(2) program
define fault-runs
@mkdir -p $(1)
@failed=0; \
for site in $(TB_FAULT_SITES); do \
  for level in 0 1; do \
    log="$(1)/mbist_fault_$$(echo $$site | tr -d '[]')_$$level.log"; \
    $(2) +test=mbist_fault "+sram_fault=$$site" +sram_stuck=$$level > "$$log" 2>&1; \
    verdict=$$(grep -h "^BENCH " "$$log" | tail -n 1); \
    echo "mbist_fault $$site stuck at $$level: $${verdict:-no verdict, see $$log}"; \
    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
  done; \
done; \
exit $$failed
endef

sim-faults: $(TB_PROGRAM)
	$(call fault-runs,$(TB_BUILD)/faults,$(TB_PROGRAM))

.PHONY: sim sim-p28 sim-faults
