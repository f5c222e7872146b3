# Namangan-TCF build: synthesis, layout through placement, checks

# Block: tcf at 20 pads per lane, now at release 1.5, or the derivative tcf28 at
# 28 (BLOCK=tcf28, see tcf28.mk), now at release 2.2. Each is laid out by the
# same flow scripts from its own patched copy of the sources (tcf.mk and
# tcf28.mk). tcf28 has its own build folder and a settings file that
# flow/setup.tcl reads after flow/settings.tcl. tcf's releases 1.1 to 1.3 were
# ECOs on the routed layout, whose rules are kept in eco/layouts.mk.
BLOCK ?= tcf

# The RTL fix that both copies take last, in name order
FIX_PATCHES := $(sort $(wildcard fix/*.patch))

ifeq ($(BLOCK),tcf)
TOP := tcf_top
BUILD := build
DESIGN := $(BUILD)/eco3/src/design.json
BLOCK_SETTINGS := flow/tcf.tcl
BLOCK_PINS := flow/tcf_pins.tcl
PADS_PER_LANE := 20
SIGNOFF := signoff/tcf.toml
SIGNOFF_EARLY := signoff/tcf.toml
else ifeq ($(BLOCK),tcf28)
TOP := tcf28_top
BUILD := build/tcf28
DESIGN := $(BUILD)/src/design.json
BLOCK_SETTINGS := flow/tcf28.tcl
BLOCK_PINS := flow/tcf28_pins.tcl
PADS_PER_LANE := 28
SIGNOFF := signoff/tcf28.toml
SIGNOFF_EARLY := signoff/tcf28.toml
else
$(error BLOCK is tcf or tcf28)
endif
LAYOUT := $(BUILD)/final
LAYOUT_DB := $(BUILD)/route/$(TOP).odb
SIGNOFF_SOURCES := $(DESIGN)
CHECK_RTL_SOURCES := $(DESIGN)
# Floorplan check: ceilings of the utilization on the placed and the routed layout
PLACED_UTILIZATION := 0.65
ROUTED_UTILIZATION := 0.69

CHECK_RTL ?= $(RTL)
SIGNOFF_CORES ?= 6

# tcf's copy of the sources may be missing or out of date when this file is
# read. Its file list is then made first (tcf.mk), and make reads the Makefile
# again with the new list.
ifeq ($(BLOCK),tcf)
include $(BUILD)/eco3/files.mk
else
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
endif

CONSTRAINTS := $(wildcard constraints/*.sdc)
THREADS := $(shell sed -n 's/^set threads //p' flow/settings.tcl)
FLOW_BASE := flow/setup.tcl flow/settings.tcl $(BLOCK_SETTINGS) $(CONSTRAINTS)

# The layout scripts learn the block from these.
export LAYOUT_TOP := $(TOP)
export LAYOUT_SETTINGS := $(BLOCK_SETTINGS)

# Views of the kit for the GDS merge
KIT_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

.PHONY: all synth floorplan scan pdn global chains place timing routed-timing cts repair groute route gds picture \
	sram-hold equiv early signoff signoff-block tcf-signoff-block signoff-timing power-sources check-floorplan check-floorplan-final \
	check-floorplan-bad flow-ci clean
.DELETE_ON_ERROR:

all: gds picture sram-hold routed-timing

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
global: $(BUILD)/global/$(TOP).odb
chains: $(BUILD)/chains/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
timing: $(BUILD)/place/timing_func.rpt $(BUILD)/place/timing_mbist.rpt
routed-timing: $(foreach mode,func shift mbist,$(BUILD)/route/timing_$(mode).rpt)
cts: $(BUILD)/cts/$(TOP).odb
repair: $(BUILD)/repair/$(TOP).odb
groute: $(BUILD)/groute/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
picture: $(BUILD)/final/$(TOP).png
sram-hold: $(foreach stage,cts repair route,$(foreach mode,func mbist,$(BUILD)/$(stage)/sram_hold_$(mode).rpt))
equiv: $(BUILD)/equiv/run.log
early: $(BUILD)/signoff/$(BLOCK).early/report.json

# Content stamps
# Each stage depends on a file holding the hashes of its inputs, which is
# rewritten only when they change. A stage is then redone on new content,
# never on a new date alone. make signoff runs a make for each block side by
# side, so each writes the new stamp to a file of its own first.
.PHONY: .FORCE
$(BUILD)/%/inputs.sha: .FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out .FORCE,$^) > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Synthesis
$(BUILD)/synth/inputs.sha: $(DESIGN) $(RTL) $(CONSTRAINTS) $(TOOL_FILES)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call run-synthesis,$(@D),constraints/tcf_func.sdc,$(RTL))

# Floorplan, scan flops, power grid
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v $(FLOW_BASE) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(BLOCK_PINS) \
	$(LAYOUT_TOOL_FILES)
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call run-layout,flow/floorplan.tcl,$(@D)/floorplan.log)

# Each later stage reads the database of the one before it.
define layout-stage
$(BUILD)/$(1)/inputs.sha: $(BUILD)/$(2)/$(TOP).odb $(FLOW_BASE) flow/$(1).tcl $(LAYOUT_TOOL_FILES)
$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	$$(call run-layout,flow/$(1).tcl,$$(@D)/$(1).log)
$(BUILD)/$(1)/$(TOP).def: $(BUILD)/$(1)/$(TOP).odb
endef

# Scan flops, power grid, global placement, scan chains, placement
$(eval $(call layout-stage,scan,floorplan))
$(eval $(call layout-stage,pdn,scan))
$(eval $(call layout-stage,global,pdn))
$(eval $(call layout-stage,chains,global))
$(eval $(call layout-stage,place,chains))
$(BUILD)/place/$(TOP).v: $(BUILD)/place/$(TOP).odb

# Clock trees, timing repair, global and detailed route
$(eval $(call layout-stage,cts,place))
$(eval $(call layout-stage,repair,cts))
$(eval $(call layout-stage,groute,repair))
$(eval $(call layout-stage,route,groute))

# Merged GDS of the routed layout
$(BUILD)/final/inputs.sha: $(BUILD)/route/$(TOP).def scripts/merge_gds.py
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/inputs.sha
	cp $(BUILD)/route/$(TOP).def $(BUILD)/route/$(TOP).v $(@D)/
	$(PYTHON_EXE) scripts/merge_gds.py --def $(@D)/$(TOP).def --top $(TOP) --map $(KIT_CELLS)/sg13g2.map \
		--lef $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(MACROS:%=$(KIT_SRAM)/lef/%.lef) \
		--gds $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(MACROS:%=$(KIT_SRAM)/gds/%.gds) --out $@ > $(@D)/merge.log 2>&1 \
		|| { tail -20 $(@D)/merge.log; exit 1; }
$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v: $(BUILD)/final/$(TOP).gds

# Hold into the SRAM pins by corner, before and after repair
$(BUILD)/%/sram_hold_func.rpt $(BUILD)/%/sram_hold_mbist.rpt: $(BUILD)/%/$(TOP).odb flow/sram_hold.tcl $(FLOW_BASE)
	TIMING_STAGE=$* TIMING_MODE=func $(call run-layout,flow/sram_hold.tcl,$(BUILD)/$*/sram_hold_func.log)
	TIMING_STAGE=$* TIMING_MODE=mbist $(call run-layout,flow/sram_hold.tcl,$(BUILD)/$*/sram_hold_mbist.log)

# Timing by mode, placed and routed
$(BUILD)/timing/inputs.sha: $(BUILD)/place/$(TOP).odb $(FLOW_BASE) flow/report.tcl $(LAYOUT_TOOL_FILES)
$(BUILD)/place/timing_%.rpt: $(BUILD)/timing/inputs.sha
	TIMING_MODE=$* $(call run-layout,flow/report.tcl,$(BUILD)/place/timing_$*.log)
$(BUILD)/route/timing_%.rpt: $(BUILD)/route/$(TOP).odb flow/report.tcl
	TIMING_STAGE=route TIMING_MODE=$* $(call run-layout,flow/report.tcl,$(BUILD)/route/timing_$*.log)

# Layout pictures
$(BUILD)/%/$(TOP).png: $(BUILD)/%/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -20 $(@D)/picture.log; exit 1; }

# Equivalence of the placed netlist with the RTL
$(BUILD)/equiv/run.log: $(BUILD)/place/$(TOP).v $(BUILD)/synth/$(TOP).v
	$(call run-equivalence,$(@D),$(BUILD)/place/$(TOP).v,$(BUILD)/synth)

# Sign-off of constraints and taps on the placed layout
$(BUILD)/signoff/$(BLOCK).early/report.json: $(BUILD)/place/$(TOP).def $(SIGNOFF_EARLY) signoff/tcf_block.toml \
	$(CONSTRAINTS) $(DESIGN)
	signoff run $(SIGNOFF_EARLY) --early $< --out $(@D)

# Full sign-off of the routed layout, and its timing groups alone between layouts
power-sources: $(LAYOUT)/$(TOP).def
	python3 scripts/power_sources.py --def $< --config $(SIGNOFF)

# make signoff judges both blocks as they are released: tcf at release 1.5 and
# tcf28 at release 2.2. It builds both layouts side by side and then runs the
# two sign-offs one after the other, tcf28 first, each at SIGNOFF_SERIAL_CORES
# cores. Side by side, two sign-offs took 131 to 191 minutes where one alone
# takes about an hour, and under that load the rtl group of both failed in r20
# (review row C-3). Each block has its own log in build/, and
# build/signoff-mem.log holds the memory of the whole run.
# SIGNOFF_BLOCKS=tcf28 or SIGNOFF_BLOCKS=tcf judges one block.
ifeq ($(BLOCK),tcf)
SIGNOFF_BLOCKS ?= tcf28 tcf
else
SIGNOFF_BLOCKS ?= $(BLOCK)
endif
SIGNOFF_SERIAL_CORES ?= 8

.PHONY: tcf-gds
tcf-gds:
	$(MAKE) --no-print-directory BLOCK=tcf gds

ifeq ($(words $(SIGNOFF_BLOCKS)),1)
signoff: tool-versions
	$(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_SERIAL_CORES) BLOCK=tcf $(SIGNOFF_BLOCKS)-signoff-block
else
signoff: tool-versions
	@mkdir -p build
	@start=$$(date +%s); pids=; \
	for block in $(SIGNOFF_BLOCKS); do \
		$(MAKE) --no-print-directory BLOCK=tcf $$block-gds > build/layout-$$block.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { for block in $(SIGNOFF_BLOCKS); do tail -n 20 build/layout-$$block.log; done; exit 1; }; \
	echo "make signoff: layouts of $(SIGNOFF_BLOCKS) built in $$(( ($$(date +%s) - start) / 60 )) min"; \
	( for block in $(SIGNOFF_BLOCKS); do \
		echo "signoff of $$block from $$(date +%H:%M): log in build/signoff-$$block.log"; \
		$(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_SERIAL_CORES) BLOCK=tcf $$block-signoff-block \
			> build/signoff-$$block.log 2>&1 || echo $$block >> build/signoff-failed; \
	done ) & runs=$$!; rm -f build/signoff-failed; \
	python3 scripts/mem_watch.py --watch signoff=$$runs --log build/signoff-mem.log > build/signoff-mem.txt 2>&1 & \
	memory=$$!; wait $$runs; wait $$memory; \
	for block in $(SIGNOFF_BLOCKS); do echo "== $$block"; tail -n 25 build/signoff-$$block.log; done; \
	cat build/signoff-mem.txt; \
	status=0; [ ! -s build/signoff-failed ] || status=1; \
	echo "make signoff: $(SIGNOFF_BLOCKS) in $$(( ($$(date +%s) - start) / 60 )) min, exit $$status"; \
	exit $$status
endif

# The open tools that the sign-off command calls, against those of the recorded runs
.PHONY: tool-versions
tool-versions:
	@mkdir -p build
	@python3 scripts/tool_versions.py --write build/tool_versions.txt
	@python3 scripts/tool_versions.py --check signoff/tool_versions.txt | tee build/tool_versions.diff

tcf-signoff-block:
	$(MAKE) --no-print-directory BLOCK=tcf signoff-block

# The sign-off command, then the project's own checks on the same layout,
# whatever the command's verdict was
signoff-block: $(LAYOUT)/$(TOP).gds $(SIGNOFF_SOURCES) power-sources
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) $(RECORD) --out $(BUILD)/signoff/full > $(BUILD)/signoff/full.log 2>&1; \
		status=$$?; tail -40 $(BUILD)/signoff/full.log; \
		$(MAKE) --no-print-directory checks check-floorplan check-floorplan-final || status=1; exit $$status

signoff-timing: $(LAYOUT)/$(TOP).gds $(SIGNOFF_SOURCES)
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --only slack,electrical,clocks --out $(BUILD)/signoff/timing \
		> $(BUILD)/signoff/timing.log 2>&1; status=$$?; tail -30 $(BUILD)/signoff/timing.log; exit $$status

# Floorplan and scan targets of the placed layout. The outline is frozen, and
# the utilization may rise above the freeze's 52% up to the ceiling that the
# specification derives (Floorplan, utilization after the freeze).
check-floorplan: $(BUILD)/place/$(TOP).def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl $(BLOCK_SETTINGS) \
		--max-utilization $(PLACED_UTILIZATION)

# The same check on the release's routed layout, whose chains pass through hold
# delay cells. The ceiling adds the 4 points that the clock tree, repair and
# hold cells took from placement to the routed layout (Floorplan).
check-floorplan-final: $(LAYOUT)/$(TOP).def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl $(BLOCK_SETTINGS) \
		--max-utilization $(ROUTED_UTILIZATION)

# The check must fail on a layout that breaks the floorplan.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		> $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@grep -q "orientation" $(BUILD)/check_floorplan_bad.log && grep -q "edge" $(BUILD)/check_floorplan_bad.log \
		|| { cat $(BUILD)/check_floorplan_bad.log; exit 1; }
	@echo "check_floorplan.py rejects tests/cases/floorplan_bad.def as it should"

flow-ci: place timing check-floorplan check-floorplan-bad equiv early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/global $(BUILD)/chains \
		$(BUILD)/place $(BUILD)/timing $(BUILD)/cts $(BUILD)/repair $(BUILD)/groute $(BUILD)/route $(BUILD)/final \
		$(BUILD)/equiv $(BUILD)/signoff/$(BLOCK).early $(BUILD)/check_floorplan_bad.log

# Simulation and continuous integration
include tb/tb.mk
include tb/builder/builder.mk
include checks.mk
include ci.mk
include eco.mk
include handoff.mk
include tcf.mk
include tcf28.mk
