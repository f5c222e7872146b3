# tcf's ECO layouts of releases 1.1 to 1.3, as they run at commit 4622020 (tag v1.3)
# The Makefile no longer includes this file. At that commit the rules stand in eco.mk, the
# release choices in the Makefile and the earlier release's abstract in handoff.mk, with
# signoff/tcf_eco1.toml, tcf_eco2.toml and tcf_eco3.toml. From release 1.4 on, tcf is laid out
# by the flow alone, and its copy of the sources and bench runs are in tcf.mk.

# Release choices (Makefile)
# Release 1.1 is release 1.0's routed layout with ECO 1, release 1.2 is
# release 1.1's with ECO 2, and release 1.3 is release 1.2's with ECO 3
# (eco.mk). Releases 1.0 to 1.2 are signed off with RELEASE=1.0, 1.1 and 1.2.
# Releases 1.2 and 1.3 are signed off on the patched copies of the sources that
# eco.mk makes, so their own checks read that copy's RTL. Release 1.3 adds
# scan flops, so its checks and hand-off read the ECO's own chain report.
RELEASE ?= 1.3
ifeq ($(RELEASE),1.0)
SIGNOFF := signoff/tcf.toml
LAYOUT := $(BUILD)/final
LAYOUT_DB := $(BUILD)/route/tcf_top.odb
else ifeq ($(RELEASE),1.1)
SIGNOFF := signoff/tcf_eco1.toml
LAYOUT := $(BUILD)/eco1
LAYOUT_DB := $(BUILD)/eco1/tcf_top.odb
else ifeq ($(RELEASE),1.2)
SIGNOFF := signoff/tcf_eco2.toml
LAYOUT := $(BUILD)/eco2
LAYOUT_DB := $(BUILD)/eco2/tcf_top.odb
SIGNOFF_SOURCES := $(BUILD)/eco2/src/design.json $(BUILD)/eco2/synth/tcf_top.v
CHECK_RTL_SOURCES := $(BUILD)/eco2/src/design.json
CHECK_RTL = $(ECO2_RTL)
else ifeq ($(RELEASE),1.3)
SIGNOFF := signoff/tcf_eco3.toml
LAYOUT := $(BUILD)/eco3
LAYOUT_DB := $(BUILD)/eco3/tcf_top.odb
SIGNOFF_SOURCES := $(BUILD)/eco3/src/design.json $(BUILD)/eco3/synth/tcf_top.v
CHECK_RTL_SOURCES := $(BUILD)/eco3/src/design.json
CHECK_RTL = $(ECO3_RTL)
CHAIN_REPORT := $(BUILD)/eco3/chains.rpt
else
$(error RELEASE is 1.0, 1.1, 1.2 or 1.3)
endif

# Hand-off of releases 1.1 to 1.3 against the release before (handoff.mk)
HANDOFF_SAME_PINS :=
ifeq ($(BLOCK),tcf)
ifneq ($(RELEASE),1.0)
HANDOFF_EARLIER := $(word 2,$(subst :, ,$(filter $(RELEASE):%,1.1:1.0 1.2:1.1 1.3:1.2)))
HANDOFF_REFERENCE := $(BUILD)/handoff-$(HANDOFF_EARLIER)
HANDOFF_SAME_PINS := $(HANDOFF_REFERENCE)/$(TOP).lef

$(HANDOFF_SAME_PINS): flow/handoff_abstract.tcl .FORCE
	$(MAKE) --no-print-directory RELEASE=$(HANDOFF_EARLIER) HANDOFF=$(HANDOFF_REFERENCE) $@
endif
endif

# ECO 1: slits in the TopMetal2 straps
# Release 1.1 is release 1.0's routed database with only TopMetal2 redrawn
# (flow/eco1.tcl). The stage writes its own database, DEF, netlist and GDS.
ECO1 := $(BUILD)/eco1

.PHONY: eco1
eco1: $(ECO1)/$(TOP).gds $(ECO1)/$(TOP).png $(ECO1)/tap_west.png

$(ECO1)/inputs.sha: $(BUILD)/route/$(TOP).odb $(FLOW_BASE) flow/eco1.tcl $(LAYOUT_TOOL_FILES)
$(ECO1)/$(TOP).odb: $(ECO1)/inputs.sha
	$(call run-layout,flow/eco1.tcl,$(@D)/eco1.log)
	@cat $(@D)/slits.rpt
$(ECO1)/$(TOP).def $(ECO1)/$(TOP).v: $(ECO1)/$(TOP).odb

$(ECO1)/$(TOP).gds: $(ECO1)/$(TOP).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(TOP) --map $(KIT_CELLS)/sg13g2.map \
		--lef $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(MACROS:%=$(KIT_SRAM)/lef/%.lef) \
		--gds $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(MACROS:%=$(KIT_SRAM)/gds/%.gds) --out $@ > $(@D)/merge.log 2>&1 \
		|| { tail -20 $(@D)/merge.log; exit 1; }

# The west end of the top VDD strap, with its tap and the first slits
$(ECO1)/tap_west.png: $(ECO1)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="0 860 180 935" \
		openroad -exit flow/picture.tcl > $(@D)/tap_picture.log 2>&1 || { tail -20 $(@D)/tap_picture.log; exit 1; }

# ECO 2: a full tracklet queue holds stage 3's push (release 1.2)
# The RTL, bench and model of release 1.1 stay as they are. Their changes are the patches in
# eco/eco2, which are applied in name order to a copy in $(ECO2_SRC). The copy's design.json
# names its own files, so that sign-off (signoff/tcf_eco2.toml) reads the patched design and
# bench, and the patched RTL is synthesized again as the reference of the ECO netlist.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED := $(DESIGN) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/*/*.v model/*.py))

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2)/synth/$(TOP).v

$(ECO2)/src.sha: $(ECO2_COPIED) $(ECO2_PATCHES) scripts/eco_design.py .FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out .FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/design.json: $(ECO2)/src.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	tar cf - $(ECO2_COPIED) | tar xf - -C $(ECO2_SRC)
	@for patch in $(ECO2_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --design $(ECO2_SRC)/design.json --prefix $(ECO2_SRC)

ECO2_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO2_SRC)/design.json 2>/dev/null)

# The patched RTL synthesized as release 1.0's RTL was: the reference of sign-off's equiv
$(ECO2)/synth/inputs.sha: $(ECO2_SRC)/design.json $(CONSTRAINTS) $(TOOL_FILES)
$(ECO2)/synth/$(TOP).v: $(ECO2)/synth/inputs.sha
	$(call run-synthesis,$(@D),constraints/tcf_func.sdc,$(ECO2_RTL))

# Layout of ECO 2
# Release 1.1's routed database takes the logic change of the patched RTL (flow/eco2.tcl): new
# gates in filler sites beside the tracklet builder, dead gates removed, the changed nets routed
# again. The stage writes its own database, DEF, netlist, change list and merged GDS.
.PHONY: eco2
eco2: $(ECO2)/$(TOP).gds $(ECO2)/$(TOP).png $(ECO2)/eco_cells.png $(ECO2)/eco_stage3.png

$(ECO2)/inputs.sha: $(ECO1)/$(TOP).odb $(ECO2)/synth/$(TOP).v $(FLOW_BASE) flow/eco2.tcl $(LAYOUT_TOOL_FILES)
$(ECO2)/$(TOP).odb: $(ECO2)/inputs.sha
	$(call run-layout,flow/eco2.tcl,$(@D)/eco2.log)
	@grep "^ECO 2: .* cells added" $(@D)/eco2.log
$(ECO2)/$(TOP).def $(ECO2)/$(TOP).v $(ECO2)/changes.rpt: $(ECO2)/$(TOP).odb

# The ECO's cells beside stage 3 and the tracklet queue, highlighted
ECO2_PICTURE_LEF := $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(MACROS:%=$(KIT_SRAM)/lef/%.lef)

$(ECO2)/eco_cells.png: $(ECO2)/$(TOP).def $(ECO2)/changes.rpt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --changes $(ECO2)/changes.rpt --lef $(ECO2_PICTURE_LEF) --out $@

# Close-up of stage 3 and the tracklet queue
$(ECO2)/eco_stage3.png: $(ECO2)/$(TOP).def $(ECO2)/changes.rpt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --changes $(ECO2)/changes.rpt --lef $(ECO2_PICTURE_LEF) \
		--area 3660 690 3790 800 --width 1300 --out $@

$(ECO2)/$(TOP).gds: $(ECO2)/$(TOP).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(TOP) --map $(KIT_CELLS)/sg13g2.map \
		--lef $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(MACROS:%=$(KIT_SRAM)/lef/%.lef) \
		--gds $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(MACROS:%=$(KIT_SRAM)/gds/%.gds) --out $@ > $(@D)/merge.log 2>&1 \
		|| { tail -20 $(@D)/merge.log; exit 1; }

# Worst paths through ECO 2's cells in every mode and corner, on the parasitics of the sign-off
# run that judged the ECO layout, and the same endpoints in release 1.1 on those of its own run
ECO2_PATHS_SIGNOFF ?= $(BUILD)/signoff/full
ECO1_PATHS_SIGNOFF ?= $(BUILD)/signoff/release-1.1

.PHONY: eco2-paths
eco2-paths: $(ECO2)/$(TOP).odb $(ECO1)/$(TOP).odb flow/eco2_paths.tcl
	PATHS_STAGE=eco2 PATHS_PARASITICS=$(ECO2_PATHS_SIGNOFF)/parasitics PATHS_ENDS=$(ECO2)/paths.ends \
		PATHS_REPORT=$(ECO2)/paths.rpt $(call run-layout,flow/eco2_paths.tcl,$(ECO2)/paths.log)
	PATHS_STAGE=eco1 PATHS_PARASITICS=$(ECO1_PATHS_SIGNOFF)/parasitics PATHS_ENDS=$(ECO2)/paths.ends \
		PATHS_REPORT=$(ECO2)/paths_release_1.1.rpt $(call run-layout,flow/eco2_paths.tcl,$(ECO2)/paths_release_1.1.log)
	@cat $(ECO2)/paths.rpt $(ECO2)/paths_release_1.1.rpt

# ECO 3: release 2.0's run start for tcf (release 1.3)
# Release 1.2's copy takes tcf28's run-start patch as it stands, since one file serves both blocks,
# and then the patches of eco/eco3: the bench keeps every transfer's fields in a record of its own,
# the model takes mbist_start and a write of run = 1 in one cycle as the RTL does, and the generator
# writes release 1.3's cases at P = 20 under names ending in _eco3, which the copy's design.json
# names. The copy lies in $(ECO3_SRC). rtl/, eco/eco2 and tcf28/ stay as they are.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(ECO2_PATCHES) tcf28/patches/15-run-start.patch $(sort $(wildcard eco/eco3/*.patch))

.PHONY: eco3-src eco3-synth
eco3-src: $(ECO3_SRC)/design.json
eco3-synth: $(ECO3)/synth/$(TOP).v

$(ECO3)/src.sha: $(ECO2_COPIED) $(ECO3_PATCHES) scripts/eco_design.py .FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out .FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_SRC)/design.json: $(ECO3)/src.sha
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	tar cf - $(ECO2_COPIED) | tar xf - -C $(ECO3_SRC)
	@for patch in $(ECO3_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --design $(ECO3_SRC)/design.json --prefix $(ECO3_SRC)

ECO3_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO3_SRC)/design.json 2>/dev/null)

# The copy's RTL synthesized as release 1.0's RTL was. Registers keep their RTL names, so the ECO takes
# the run control's new registers and their cones from this netlist.
$(ECO3)/synth/inputs.sha: $(ECO3_SRC)/design.json $(CONSTRAINTS) $(TOOL_FILES)
$(ECO3)/synth/$(TOP).v: $(ECO3)/synth/inputs.sha
	$(call run-synthesis,$(@D),constraints/tcf_func.sdc,$(ECO3_RTL))

# Release 1.2's layout around the run control, read as text for the ECO's plan: the registers and
# gates that the copy's synthesis adds and removes there, the run control's clock leaves, chain,
# reset and scan-enable nets, and the free sites around it. ECO3_SURVEY_LAYOUT may name another
# build's eco2 folder, whose DEF and netlist are only read.
ECO3_SURVEY_LAYOUT ?= $(ECO2)

.PHONY: eco3-survey
eco3-survey: $(ECO3)/survey.rpt

$(ECO3)/survey.rpt: $(ECO2)/synth/$(TOP).v $(ECO3)/synth/$(TOP).v $(ECO3_SURVEY_LAYOUT)/$(TOP).def \
	$(ECO3_SURVEY_LAYOUT)/$(TOP).v scripts/eco3_survey.py
	python3 scripts/eco3_survey.py --old-synth $(ECO2)/synth/$(TOP).v --new-synth $(ECO3)/synth/$(TOP).v \
		--layout-def $(ECO3_SURVEY_LAYOUT)/$(TOP).def --layout-netlist $(ECO3_SURVEY_LAYOUT)/$(TOP).v \
		--liberty $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
		--out $@
	@grep "^plan: cells added\|^plan: chain" $@

# Layout of ECO 3
# Release 1.2's routed database takes the run control's change from the copy's synthesis
# (flow/eco3.tcl): new gates and scan flops in filler sites beside the run control, a new
# clock leaf on the parent of the run control's leaves, the new flops stitched into the
# chain that passes the run control, dead gates removed, the changed nets routed again.
# The stage writes its own database, DEF, netlist, change list, chain report and timing
# report, and the GDS is merged from its DEF.
.PHONY: eco3 eco3-equiv
eco3: $(ECO3)/$(TOP).gds $(ECO3)/$(TOP).png $(ECO3)/eco_cells.png

$(ECO3)/inputs.sha: $(ECO2)/$(TOP).odb $(ECO3)/synth/$(TOP).v $(FLOW_BASE) flow/eco3.tcl $(LAYOUT_TOOL_FILES)
$(ECO3)/$(TOP).odb: $(ECO3)/inputs.sha
	$(call run-layout,flow/eco3.tcl,$(@D)/eco3.log)
	@grep "^ECO 3: .* cells added" $(@D)/eco3.log
	@cat $(@D)/chains.rpt
	@grep "worst slack" $(@D)/timing.rpt
$(ECO3)/$(TOP).def $(ECO3)/$(TOP).v $(ECO3)/changes.rpt $(ECO3)/chains.rpt $(ECO3)/timing.rpt: $(ECO3)/$(TOP).odb

# The ECO's cells in red, and the new leaf, its parent and leaf 769 in cyan
$(ECO3)/eco_cells.png: $(ECO3)/$(TOP).def $(ECO3)/changes.rpt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --changes $(ECO3)/changes.rpt --lef $(ECO2_PICTURE_LEF) --out $@ \
		--highlight eco3_clock_leaf clkbuf_10_42__f_clock_spine clkbuf_leaf_769_clock_spine --area 1165 215 1320 310

$(ECO3)/$(TOP).gds: $(ECO3)/$(TOP).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(TOP) --map $(KIT_CELLS)/sg13g2.map \
		--lef $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(MACROS:%=$(KIT_SRAM)/lef/%.lef) \
		--gds $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(MACROS:%=$(KIT_SRAM)/gds/%.gds) --out $@ > $(@D)/merge.log 2>&1 \
		|| { tail -20 $(@D)/merge.log; exit 1; }

# Equivalence of the ECO's netlist with the copy's RTL, as make equiv checks the placed
# netlist of release 1.0 with its RTL. Sign-off's equiv group checks the same pair.
eco3-equiv: $(ECO3)/equiv/run.log

$(ECO3)/equiv/run.log: private RTL = $(ECO3_RTL)
$(ECO3)/equiv/run.log: $(ECO3)/$(TOP).v $(ECO3)/synth/$(TOP).v
	$(call run-equivalence,$(@D),$(ECO3)/$(TOP).v,$(ECO3)/synth)

# Setup and hold into the D and SCD pins of the new flops and of arm at both corners, on the
# ECO database's own extraction (report only)
.PHONY: eco3-paths
eco3-paths: $(ECO3)/paths.rpt

$(ECO3)/paths.rpt: $(ECO3)/$(TOP).odb flow/eco3_paths.tcl $(FLOW_BASE)
	$(call run-layout,flow/eco3_paths.tcl,$(ECO3)/paths.log)
	@sort -k4 -g $@ | head -5
