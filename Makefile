# Namangan-TCF build: synthesis, layout through placement, checks

TOP := tcf_top
DESIGN ?= design.json
BUILD := build
SIGNOFF := signoff/tcf.toml

RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
CONSTRAINTS := $(wildcard constraints/*.sdc)
THREADS := $(shell sed -n 's/^set threads //p' flow/settings.tcl)
FLOW_BASE := flow/setup.tcl flow/settings.tcl $(CONSTRAINTS)

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

.PHONY: all synth floorplan scan pdn place timing picture equiv early check-floorplan \
	check-floorplan-bad flow-ci clean
.DELETE_ON_ERROR:

all: place timing picture

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
timing: $(BUILD)/place/timing_func.rpt $(BUILD)/place/timing_mbist.rpt
picture: $(BUILD)/place/$(TOP).png
equiv: $(BUILD)/equiv/run.log
early: $(BUILD)/signoff/tcf.early/report.json

# Content stamps
# Each stage depends on a file holding the hashes of its inputs, which is
# rewritten only when they change. A stage is then redone on new content,
# never on a new date alone.
.PHONY: .FORCE
$(BUILD)/%/inputs.sha: .FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out .FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD)/synth/inputs.sha: $(DESIGN) $(RTL) $(CONSTRAINTS) $(TOOL_FILES)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call run-synthesis,$(@D),constraints/tcf_func.sdc,$(RTL))

# Floorplan, scan flops, power grid, placement
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v $(FLOW_BASE) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(TOOL_FILES)
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call run-layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(TOP).odb $(FLOW_BASE) flow/scan.tcl $(TOOL_FILES)
$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	$(call run-layout,flow/scan.tcl,$(@D)/scan.log)

$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(TOP).odb $(FLOW_BASE) flow/pdn.tcl $(TOOL_FILES)
$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(call run-layout,flow/pdn.tcl,$(@D)/pdn.log)

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP).odb $(FLOW_BASE) flow/place.tcl $(TOOL_FILES)
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(call run-layout,flow/place.tcl,$(@D)/place.log)
$(BUILD)/place/$(TOP).def $(BUILD)/place/$(TOP).v: $(BUILD)/place/$(TOP).odb

# Placed timing at the slow corner
$(BUILD)/timing/inputs.sha: $(BUILD)/place/$(TOP).odb $(FLOW_BASE) flow/report.tcl $(TOOL_FILES)
$(BUILD)/place/timing_%.rpt: $(BUILD)/timing/inputs.sha
	TIMING_MODE=$* $(call run-layout,flow/report.tcl,$(BUILD)/place/timing_$*.log)

# Layout picture
$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -20 $(@D)/picture.log; exit 1; }

# Equivalence of the placed netlist with the RTL
$(BUILD)/equiv/run.log: $(BUILD)/place/$(TOP).v $(BUILD)/synth/$(TOP).v
	$(call run-equivalence,$(@D),$(BUILD)/place/$(TOP).v,$(BUILD)/synth)

# Sign-off of constraints and taps on the placed layout
$(BUILD)/signoff/tcf.early/report.json: $(BUILD)/place/$(TOP).def $(SIGNOFF) $(CONSTRAINTS) $(DESIGN)
	signoff run $(SIGNOFF) --early $< --out $(@D)

# Floorplan and scan targets of the placed layout
check-floorplan: $(BUILD)/place/$(TOP).def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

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
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/timing \
		$(BUILD)/equiv $(BUILD)/signoff/tcf.early $(BUILD)/check_floorplan_bad.log
