# Checks of the netlists and the power grid that sign-off does not make

CHECKS := $(BUILD)/checks
CHECK_TIMEOUT := timeout 1800

# The newest netlist of the flow, unless one is named
NETLIST ?= $(firstword $(wildcard $(foreach stage,$(LAYOUT) $(addprefix $(BUILD)/,final route repair cts place),$(stage)/$(TOP).v)))
CHAIN_REPORT ?= $(BUILD)/chains/chains.rpt
SIGNOFF_RUN ?= $(BUILD)/signoff/full
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Kit models of the cells and SRAMs
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
SRAM_1P_CORE := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

MBIST_SOURCES := tb/netlist/sram_access_counter.sv tb/netlist/mbist_tb.sv

# The netlist benches instantiate TB_DUT, which this file names for the block,
# and send bins of its pads per lane.
DUT_DEFINE := $(CHECKS)/dut.svh

$(DUT_DEFINE): .FORCE
	@mkdir -p $(@D)
	@printf '`define TB_DUT %s\n`define TB_PADS_PER_LANE %s\n' $(TOP) $(PADS_PER_LANE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Hand-off views of either block
HANDOFF_CHECKS := check-handoff
HANDOFF_CHECKS_BAD := check-handoff-bad

.PHONY: checks check-em check-scan check-xprop check-xprop-rtl check-mbist-netlist check-handoff check-bad \
	check-em-bad check-scan-bad check-xprop-bad check-mbist-bad check-flow-bad check-handoff-bad

checks: check-em check-scan check-xprop check-mbist-netlist $(HANDOFF_CHECKS) check-bad

# File list: $(1) folder, $(2) sources
define file-list
@mkdir -p $(1)
@for file in $(2); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; echo $$file; done > $(1)/files.f
endef

# Verdict of a run that must pass: $(1) log, $(2) exit status, $(3) pass line
define expect-pass
@if [ $(2) -ne 0 ] || ! grep -q "^$(3)" $(1); then \
	grep -v "warning" $(1) | tail -20; echo "$(1): ended with $(2), without '$(3)'"; exit 1; fi
@grep "^$(3)" $(1)
endef

# Verdict of a run that must fail: $(1) log, $(2) exit status, $(3) text that names the fault
define expect-fail
@if [ $(2) -eq 0 ]; then echo "$(1): the bad input passed"; exit 1; fi
@grep -q "$(3)" $(1) || { grep -v "warning" $(1) | tail -20; echo "$(1): failed, but not on '$(3)'"; exit 1; }
@echo "$(1): fails as it should ($$(grep -m1 "$(3)" $(1) | sed 's/^ERROR: //'))"
endef

# Simulation with a time-out, keeping its exit status: $(1) folder, $(2) top, $(3) plusargs
define simulate
@$(CHECK_TIMEOUT) $(call run-simulation,$(1),$(2),$(3)); echo $$? > $(1)/status
endef

# Current density and taps at 1.25 times the peak workload
check-em:
	@mkdir -p $(CHECKS)/em
	$(CHECK_TIMEOUT) python3 scripts/check_em.py --run $(SIGNOFF_RUN) --config $(SIGNOFF) --lef $(TECH_LEF) \
		--report $(CHECKS)/em/report.txt

# Scan shift through the eight chains of the netlist, with the lengths of the
# chain report. Stages are redone on new content only, so a netlist may be
# older than a report of the same stitch; a netlist of another stitch fails
# the shift itself, since each pattern must come out after exactly its length.
check-scan: $(DUT_DEFINE)
	@test -n "$(NETLIST)" || { echo "no netlist under build/"; exit 1; }
	@echo "netlist $(NETLIST)"
	$(call file-list,$(CHECKS)/scan,$(CELL_MODELS) $(SRAM_1P_CORE) $(SRAM_MODELS) $(NETLIST) $(DUT_DEFINE) tb/netlist/scan_shift_tb.sv)
	python3 tb/netlist/scan_lengths.py $(CHAIN_REPORT) > $(CHECKS)/scan/lengths.args
	$(call simulate,$(CHECKS)/scan,scan_shift_tb,$$(cat $(CHECKS)/scan/lengths.args))
	$(call expect-pass,$(CHECKS)/scan/sim.log,$$(cat $(CHECKS)/scan/status),SCAN SHIFT PASS)

# Control outputs known from reset on, in the netlist. Every flop and SRAM
# word starts unknown, so a register without reset shows up at the outputs it
# steers, where the RTL would take an unknown condition as false.
check-xprop: $(DUT_DEFINE)
	@test -n "$(NETLIST)" || { echo "no netlist under build/"; exit 1; }
	@echo "netlist $(NETLIST)"
	$(call file-list,$(CHECKS)/xprop,$(CELL_MODELS) $(SRAM_1P_CORE) $(SRAM_MODELS) $(NETLIST) $(DUT_DEFINE) tb/netlist/xprop_tb.sv)
	$(call simulate,$(CHECKS)/xprop,xprop_tb,)
	$(call expect-pass,$(CHECKS)/xprop/sim.log,$$(cat $(CHECKS)/xprop/status),XPROP PASS)

# The same bench on the RTL, a quicker look that needs no layout
check-xprop-rtl: $(CHECK_RTL_SOURCES) $(DUT_DEFINE)
	$(call file-list,$(CHECKS)/xprop_rtl,$(CELL_MODELS) $(SRAM_1P_CORE) $(SRAM_MODELS) $(CHECK_RTL) $(DUT_DEFINE) \
		tb/netlist/xprop_tb.sv)
	$(call simulate,$(CHECKS)/xprop_rtl,xprop_tb,)
	$(call expect-pass,$(CHECKS)/xprop_rtl/sim.log,$$(cat $(CHECKS)/xprop_rtl/status),XPROP PASS)

# Memory BIST on the netlist
check-mbist-netlist: $(DUT_DEFINE)
	@test -n "$(NETLIST)" || { echo "no netlist under build/"; exit 1; }
	@echo "netlist $(NETLIST)"
	$(call file-list,$(CHECKS)/mbist,$(CELL_MODELS) $(SRAM_1P_CORE) $(SRAM_MODELS) $(NETLIST) $(DUT_DEFINE) $(MBIST_SOURCES))
	$(call simulate,$(CHECKS)/mbist,mbist_tb,)
	$(call expect-pass,$(CHECKS)/mbist/sim.log,$$(cat $(CHECKS)/mbist/status),MBIST PASS)

# Each check on an input that it must reject
check-bad: check-em-bad check-scan-bad check-xprop-bad check-mbist-bad check-flow-bad $(HANDOFF_CHECKS_BAD)

check-em-bad:
	@mkdir -p $(CHECKS)/em_bad
	@python3 scripts/check_em.py --run tests/cases/bad/em --config tests/cases/bad/em/signoff.toml --lef $(TECH_LEF) \
		--report $(CHECKS)/em_bad/report.txt > $(CHECKS)/em_bad/check.log 2>&1; echo $$? > $(CHECKS)/em_bad/status
	$(call expect-fail,$(CHECKS)/em_bad/check.log,$$(cat $(CHECKS)/em_bad/status),EM FAIL: TopMetal1)

check-scan-bad: $(DUT_DEFINE)
	@test -n "$(NETLIST)" || { echo "no netlist under build/"; exit 1; }
	@mkdir -p $(CHECKS)/scan_bad
	python3 tests/cases/bad/cut_chain.py --netlist $(NETLIST) --chains $(CHAIN_REPORT) --chain 3 \
		--out $(CHECKS)/scan_bad/netlist.v
	$(call file-list,$(CHECKS)/scan_bad,$(CELL_MODELS) $(SRAM_1P_CORE) $(SRAM_MODELS) $(CHECKS)/scan_bad/netlist.v \
		$(DUT_DEFINE) tb/netlist/scan_shift_tb.sv)
	python3 tb/netlist/scan_lengths.py $(CHAIN_REPORT) > $(CHECKS)/scan_bad/lengths.args
	$(call simulate,$(CHECKS)/scan_bad,scan_shift_tb,$$(cat $(CHECKS)/scan_bad/lengths.args))
	$(call expect-fail,$(CHECKS)/scan_bad/sim.log,$$(cat $(CHECKS)/scan_bad/status),SCAN SHIFT FAIL: 1 of 8)

# The netlist copy has the reset pin of u_axi_slave.caught tied high. That flop
# only steers axi_bvalid through an if, which an RTL run takes as false while
# it is unknown, so the RTL with the same fault passes.
check-xprop-bad: $(DUT_DEFINE)
	@test -n "$(NETLIST)" || { echo "no netlist under build/"; exit 1; }
	@mkdir -p $(CHECKS)/xprop_bad
	python3 tests/cases/bad/drop_reset.py --netlist $(NETLIST) --register u_axi_slave.caught \
		--out $(CHECKS)/xprop_bad/netlist.v
	$(call file-list,$(CHECKS)/xprop_bad,$(CELL_MODELS) $(SRAM_1P_CORE) $(SRAM_MODELS) $(CHECKS)/xprop_bad/netlist.v \
		$(DUT_DEFINE) tb/netlist/xprop_tb.sv)
	$(call simulate,$(CHECKS)/xprop_bad,xprop_tb,)
	$(call expect-fail,$(CHECKS)/xprop_bad/sim.log,$$(cat $(CHECKS)/xprop_bad/status),axi_bvalid is x)

# The single-port SRAMs get a core model with a stuck bit.
check-mbist-bad: $(DUT_DEFINE)
	@test -n "$(NETLIST)" || { echo "no netlist under build/"; exit 1; }
	$(call file-list,$(CHECKS)/mbist_bad,$(CELL_MODELS) tests/cases/bad/sram_1p_stuck_bit.v $(SRAM_MODELS) $(NETLIST) \
		$(DUT_DEFINE) $(MBIST_SOURCES))
	$(call simulate,$(CHECKS)/mbist_bad,mbist_tb,)
	$(call expect-fail,$(CHECKS)/mbist_bad/sim.log,$$(cat $(CHECKS)/mbist_bad/status),mbist_fail = 1)

# The flow's own checks in flow/setup.tcl, each on the placed layout with one
# fault made in memory: $(1) script in tests/cases/bad/flow, $(2) error text
FLOW_BAD := $(BUILD)/checks/flow_bad

define flow-bad-case
@$(call run-layout-status,tests/cases/bad/flow/$(1).tcl,$(FLOW_BAD)/$(1).log,$(FLOW_BAD)/$(1).status)
$(call expect-fail,$(FLOW_BAD)/$(1).log,$$(cat $(FLOW_BAD)/$(1).status),$(2))
endef

check-flow-bad: $(BUILD)/place/$(TOP).odb
	@mkdir -p $(FLOW_BAD)
	$(call flow-bad-case,constraint_unmatched,names something the design lacks)
	$(call flow-bad-case,timing_gap,timing is incomplete)
	$(call flow-bad-case,macro_overlap,macros .* overlap)
	$(call flow-bad-case,supply_open,is not connected to VDD)
