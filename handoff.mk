# Hand-off views of the routed block for chip integration: make handoff, or
# make tcf28-handoff for the derivative

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift mbist
HANDOFF_SCRIPTS := flow/handoff_parasitics.tcl flow/handoff_abstract.tcl flow/handoff_views.tcl \
	flow/handoff_constraints.tcl flow/handoff_power.tcl
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(LAYOUT_DB) \
	HANDOFF_DEF=$(LAYOUT)/$(TOP).def
HANDOFF_LOGS := $(HANDOFF)/logs

HANDOFF_SDC_IN := $(patsubst constraints/%,$(HANDOFF)/constraints/%,$(CONSTRAINTS))
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/$(TOP)_%.spef)
HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(HANDOFF)/lib/$(TOP)_%.lib)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF)/sdc/$(TOP)_%.sdc)
HANDOFF_ABSTRACT := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v
HANDOFF_REPORTS := $(HANDOFF)/reports/ir_em.txt $(HANDOFF)/reports/signoff.txt $(HANDOFF)/reports/mbist_netlist.log \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/reports/clocks_%.rpt) $(HANDOFF)/reports/power_mbist.rpt \
	$(HANDOFF)/reports/power_shift.rpt
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF_ABSTRACT) $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_SDC)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS)) > SHA256SUMS
	@echo "handoff: views and reports in $(HANDOFF), listed in $(HANDOFF)/SHA256SUMS"

# The signed-off layout of the release and what reads it
# The views are redone when the layout or these scripts change in content,
# and the layout itself is rebuilt only when it is out of date.
$(HANDOFF)/inputs.sha: $(LAYOUT_DB) $(LAYOUT)/$(TOP).def $(LAYOUT)/$(TOP).gds \
	$(HANDOFF_SCRIPTS) $(FLOW_BASE) $(LAYOUT_TOOL_FILES)

$(HANDOFF)/$(TOP).gds: $(HANDOFF)/inputs.sha
	cp $(LAYOUT)/$(TOP).gds $@

# Constraints without driving cells
# The top drives the ports with its own cells, and a driving cell would be
# counted into every arc of the timing views.
$(HANDOFF)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@ || { echo "$@ still sets a driving cell"; rm $@; exit 1; }

# Parasitics at each corner
# openroad extracts here, because only it scales an extraction by corner.
$(HANDOFF_SPEF) &: $(HANDOFF)/inputs.sha
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) BUILD_DIR=$(BUILD) openroad -no_splash -exit flow/handoff_parasitics.tcl \
		> $(HANDOFF_LOGS)/parasitics.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/parasitics.log; exit 1; }

# Abstract and netlists
$(HANDOFF_ABSTRACT) &: $(HANDOFF)/inputs.sha
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(call run-layout,flow/handoff_abstract.tcl,$(HANDOFF_LOGS)/abstract.log)

# Liberty views, one corner a session, with the clock insertion of each
$(HANDOFF)/lib/$(TOP)_%.lib $(HANDOFF)/reports/clocks_%.rpt: $(HANDOFF)/spef/$(TOP)_%.spef $(HANDOFF_SDC_IN) \
	$(HANDOFF)/inputs.sha
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(call run-layout,flow/handoff_views.tcl,$(HANDOFF_LOGS)/views_$*.log)

# Constraints by mode as integration reads them
$(HANDOFF)/sdc/$(TOP)_%.sdc: $(HANDOFF_SPEF) $(HANDOFF_SDC_IN) $(HANDOFF)/inputs.sha
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_MODE=$* $(call run-layout,flow/handoff_constraints.tcl,$(HANDOFF_LOGS)/sdc_$*.log)

# Sign-off reports of the final run
# Both scripts refuse a sign-off run that judged another layout.
$(HANDOFF)/reports/ir_em.txt: $(HANDOFF)/inputs.sha $(SIGNOFF_RUN)/report.json scripts/check_em.py
	@mkdir -p $(@D)
	python3 scripts/check_em.py --run $(SIGNOFF_RUN) --config $(SIGNOFF) --lef $(TECH_LEF) --report $@ \
		> $(HANDOFF_LOGS)/ir_em.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/ir_em.log; rm -f $@; exit 1; }

$(HANDOFF)/reports/signoff.txt: $(HANDOFF)/inputs.sha $(SIGNOFF_RUN)/report.json scripts/signoff_excerpt.py
	@mkdir -p $(@D)
	python3 scripts/signoff_excerpt.py --run $(SIGNOFF_RUN) --inputs $(LAYOUT)/$(TOP).def \
		$(LAYOUT)/$(TOP).gds --out $@

# Memory BIST on the delivered netlist
$(HANDOFF)/reports/mbist_netlist.log: $(HANDOFF)/$(TOP).v $(MBIST_SOURCES)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory check-mbist-netlist NETLIST=$(HANDOFF)/$(TOP).v
	cp $(CHECKS)/mbist/sim.log $@

# Power in the test modes
# Each netlist testbench of checks.mk runs again with a dump of the whole
# design, which is read at the typical corner and then deleted, since it takes
# up to 1 GB. The functional peak is sign-off's own figure.
HANDOFF_POWER := $(HANDOFF)/power
HANDOFF_DUMP := tb/netlist/activity_dump.sv
HANDOFF_POWER_INPUTS := $(HANDOFF)/$(TOP).v $(HANDOFF)/spef/$(TOP)_typical.spef $(HANDOFF_SDC_IN) $(HANDOFF_DUMP) \
	$(DUT_DEFINE) $(HANDOFF)/inputs.sha

# Power of one mode from its dump: $(1) mode, $(2) testbench top
define handoff-power
$(HANDOFF_ENV) POWER_MODE=$(1) POWER_SCOPE=$(2)/dut POWER_DUMP=$(HANDOFF_POWER)/$(1)/dump.vcd \
	POWER_OUT=$(HANDOFF)/reports/power_$(1).rpt $(call run-layout,flow/handoff_power.tcl,$(HANDOFF_LOGS)/power_$(1).log)
@rm -f $(HANDOFF_POWER)/$(1)/dump.vcd
endef

$(HANDOFF)/reports/power_mbist.rpt: $(HANDOFF_POWER_INPUTS) $(MBIST_SOURCES)
	$(call file-list,$(HANDOFF_POWER)/mbist,$(CELL_MODELS) $(SRAM_1P_CORE) $(SRAM_MODELS) $(HANDOFF)/$(TOP).v \
		$(DUT_DEFINE) $(MBIST_SOURCES) $(HANDOFF_DUMP))
	$(call simulate,$(HANDOFF_POWER)/mbist,mbist_tb,+dump=$(HANDOFF_POWER)/mbist/dump.vcd)
	$(call expect-pass,$(HANDOFF_POWER)/mbist/sim.log,$$(cat $(HANDOFF_POWER)/mbist/status),MBIST PASS)
	$(call handoff-power,mbist,mbist_tb)

$(HANDOFF)/reports/power_shift.rpt: $(HANDOFF_POWER_INPUTS) tb/netlist/scan_shift_tb.sv $(CHAIN_REPORT)
	$(call file-list,$(HANDOFF_POWER)/shift,$(CELL_MODELS) $(SRAM_1P_CORE) $(SRAM_MODELS) $(HANDOFF)/$(TOP).v \
		$(DUT_DEFINE) tb/netlist/scan_shift_tb.sv $(HANDOFF_DUMP))
	python3 tb/netlist/scan_lengths.py $(CHAIN_REPORT) > $(HANDOFF_POWER)/shift/lengths.args
	$(call simulate,$(HANDOFF_POWER)/shift,scan_shift_tb,$$(cat $(HANDOFF_POWER)/shift/lengths.args) \
		+dump=$(HANDOFF_POWER)/shift/dump.vcd)
	$(call expect-pass,$(HANDOFF_POWER)/shift/sim.log,$$(cat $(HANDOFF_POWER)/shift/status),SCAN SHIFT PASS)
	$(call handoff-power,shift,scan_shift_tb)

# Check of the views
# Each view is read back: the abstract against the routed DEF, each Liberty
# view in the timer through a wrapper, and the arcs of the slow and fast views
# against flat timing of the delivered netlist and SPEF at the same corner.
HANDOFF_CHECK := $(CHECKS)/handoff
HANDOFF_CHECKED := slow fast

# Settings of the timer script: $(1) top module, $(2) corner, $(3) constraints, $(4) output
HANDOFF_TIMING = TIMING_TOP=$(1) TIMING_CORNER=$(2) TIMING_SDC=$(3) TIMING_OUT=$(4)

$(HANDOFF_CHECK)/flat_%.tsv: $(HANDOFF)/$(TOP).v $(HANDOFF)/spef/$(TOP)_%.spef $(HANDOFF)/sdc/$(TOP)_func.sdc \
	scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	$(call HANDOFF_TIMING,$(TOP),$*,$(HANDOFF)/sdc/$(TOP)_func.sdc,$@) TIMING_VIEW=flat \
		TIMING_NETLIST=$(HANDOFF)/$(TOP).v TIMING_SPEF=$(HANDOFF)/spef/$(TOP)_$*.spef \
		$(call run-layout,scripts/handoff_timing.tcl,$(@D)/flat_$*.log)

$(HANDOFF_CHECK)/view_%.tsv: $(HANDOFF)/lib/$(TOP)_%.lib $(HANDOFF)/$(TOP).lef $(HANDOFF)/sdc/$(TOP)_func.sdc \
	scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	$(call HANDOFF_TIMING,$(TOP),$*,$(HANDOFF)/sdc/$(TOP)_func.sdc,$@) TIMING_VIEW=liberty TIMING_LIBERTY=$< \
		TIMING_LEF=$(HANDOFF)/$(TOP).lef TIMING_WRAPPER=$(@D)/wrapper_$*.v \
		$(call run-layout,scripts/handoff_timing.tcl,$(@D)/view_$*.log)

# Each release's abstract must keep the pins of the release before. Release
# 1.3 of tcf is no longer built, so its pins are kept as a table made from its
# routed DEF (signoff/tcf_pins_1.3.tsv, whose head says how). Release 2.0 of
# tcf28 froze its signal pins in flow/tcf28_pins.tcl, which the flow places and
# the table here is made from.
ifeq ($(BLOCK),tcf)
HANDOFF_SAME_PINS := signoff/tcf_pins_1.3.tsv
else
HANDOFF_SAME_PINS := $(HANDOFF_CHECK)/pins_2.0.tsv

$(HANDOFF_SAME_PINS): flow/tcf28_pins.tcl scripts/pin_reference.py
	@mkdir -p $(@D)
	python3 scripts/pin_reference.py --place-pins $< --source "release 2.0's frozen pins, $<" --out $@
endif

check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_CORNERS:%=$(HANDOFF_CHECK)/view_%.tsv) \
	$(HANDOFF_CHECKED:%=$(HANDOFF_CHECK)/flat_%.tsv) $(HANDOFF_SAME_PINS)
	python3 scripts/check_handoff.py --def $(LAYOUT)/$(TOP).def --lef $(HANDOFF)/$(TOP).lef --top $(TOP) \
		$(HANDOFF_SAME_PINS:%=--same-pins %) \
		$(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF)/lib/$(TOP)_$(corner).lib \
		--view $(corner)=$(HANDOFF_CHECK)/view_$(corner).tsv) \
		$(foreach corner,$(HANDOFF_CHECKED),--flat $(corner)=$(HANDOFF_CHECK)/flat_$(corner).tsv)

# The check on a stand-in block whose abstract has a pin on the wrong edge,
# a supply tap moved since its earlier release, and a setup arc 0.2 ns off
# its flat figure, and again with a pin table of its DEF as the earlier
# release, which the misplaced pin must fail. It needs no layout, and the stand-in is named tcf_top
# whichever block is built.
HANDOFF_BAD_CASE := tests/cases/bad/handoff
HANDOFF_BAD := $(CHECKS)/handoff_bad
HANDOFF_BAD_TOP := tcf_top

check-handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(call HANDOFF_TIMING,$(HANDOFF_BAD_TOP),slow,$(HANDOFF_BAD_CASE)/tcf_top_func.sdc,$(HANDOFF_BAD)/view_slow.tsv) \
		TIMING_VIEW=liberty TIMING_LIBERTY=$(HANDOFF_BAD_CASE)/tcf_top_slow.lib \
		TIMING_LEF=$(HANDOFF_BAD_CASE)/tcf_top.lef TIMING_WRAPPER=$(HANDOFF_BAD)/wrapper_slow.v \
		$(call run-layout,scripts/handoff_timing.tcl,$(HANDOFF_BAD)/view_slow.log)
	@python3 scripts/check_handoff.py --def $(HANDOFF_BAD_CASE)/tcf_top.def --lef $(HANDOFF_BAD_CASE)/tcf_top.lef \
		--top $(HANDOFF_BAD_TOP) \
		--liberty slow=$(HANDOFF_BAD_CASE)/tcf_top_slow.lib --view slow=$(HANDOFF_BAD)/view_slow.tsv \
		--flat slow=$(HANDOFF_BAD_CASE)/flat_slow.tsv --same-pins $(HANDOFF_BAD_CASE)/tcf_top_earlier.lef \
		> $(HANDOFF_BAD)/check.log 2>&1; echo $$? > $(HANDOFF_BAD)/status
	$(call expect-fail,$(HANDOFF_BAD)/check.log,$$(cat $(HANDOFF_BAD)/status),LEF: dout has shapes)
	$(call expect-fail,$(HANDOFF_BAD)/check.log,$$(cat $(HANDOFF_BAD)/status),slow setup of din)
	$(call expect-fail,$(HANDOFF_BAD)/check.log,$$(cat $(HANDOFF_BAD)/status),LEF: VDD differs from)
	python3 scripts/pin_reference.py --def $(HANDOFF_BAD_CASE)/tcf_top.def --source "the stand-in's DEF" \
		--out $(HANDOFF_BAD)/pins.tsv > /dev/null
	@python3 scripts/check_handoff.py --def $(HANDOFF_BAD_CASE)/tcf_top.def --lef $(HANDOFF_BAD_CASE)/tcf_top.lef \
		--top $(HANDOFF_BAD_TOP) \
		--liberty slow=$(HANDOFF_BAD_CASE)/tcf_top_slow.lib --view slow=$(HANDOFF_BAD)/view_slow.tsv \
		--flat slow=$(HANDOFF_BAD_CASE)/flat_slow.tsv --same-pins $(HANDOFF_BAD)/pins.tsv \
		> $(HANDOFF_BAD)/check_table.log 2>&1; echo $$? > $(HANDOFF_BAD)/status_table
	$(call expect-fail,$(HANDOFF_BAD)/check_table.log,$$(cat $(HANDOFF_BAD)/status_table),LEF: dout differs from)
