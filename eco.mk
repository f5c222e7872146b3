# ECO stage on the routed layout

# Sign-off run whose parasitics time the routed layout. Its report must list
# the routed DEF among the files that it read, by content.
ECO_SIGNOFF ?= $(BUILD)/signoff/full

.PHONY: eco
eco: $(BUILD)/eco/slack.rpt

# The stage writes a database only when something missed, and its DEF and
# netlist then replace those of the final layout, with the GDS merged again.
$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(TOP).odb $(FLOW_BASE) flow/eco.tcl $(LAYOUT_TOOL_FILES)
$(BUILD)/eco/slack.rpt: $(BUILD)/eco/inputs.sha
	@python3 -c 'import hashlib, json, os, sys; report, layout = sys.argv[1:]; \
		digest = hashlib.sha256(open(layout, "rb").read()).hexdigest(); \
		judged = os.path.exists(report) and digest in json.load(open(report))["inputs"].values(); \
		sys.exit(0 if judged else f"eco: no sign-off run in $(ECO_SIGNOFF) judged {layout}; remove " \
		"$(BUILD)/final/$(TOP).gds and run make signoff to put that layout in $(BUILD)/final and judge it")' \
		$(ECO_SIGNOFF)/report.json $(BUILD)/route/$(TOP).def
	ECO_PARASITICS=$(ECO_SIGNOFF)/parasitics $(call run-layout,flow/eco.tcl,$(@D)/eco.log)
	@if [ -f $(@D)/$(TOP).def ]; then \
		mkdir -p $(BUILD)/final && cp $(@D)/$(TOP).def $(@D)/$(TOP).v $(BUILD)/final/ && \
		$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final/$(TOP).def --top $(TOP) --map $(KIT_CELLS)/sg13g2.map \
			--lef $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(MACROS:%=$(KIT_SRAM)/lef/%.lef) \
			--gds $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(MACROS:%=$(KIT_SRAM)/gds/%.gds) --out $(BUILD)/final/$(TOP).gds \
			> $(BUILD)/final/merge.log 2>&1 || { tail -20 $(BUILD)/final/merge.log; exit 1; }; \
		echo "eco: $(BUILD)/final holds the ECO's layout"; \
	else \
		echo "eco: nothing missed, $(BUILD)/final is left as it was"; \
	fi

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
ECO2_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/*/*.v model/*.py))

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

# The patched bench, built from the copy, and its own runs besides sign-off's: tracklet stalls just
# inside and just past the specification's limits at P = 20, just inside at P = 28, and the review's
# cases of stalls across the flush, resets, the 96-bin discard and the counter.
ECO2_TB := $(ECO2)/tb
ECO2_TB_PROGRAM := $(call bench-program,$(ECO2_TB),tcf_tb)
ECO2_TB_PROGRAM_P28 := $(call bench-program,$(ECO2_TB)/p28,tcf_tb)
ECO2_TB_SOURCES = $(ECO2_RTL) $(ECO2_SRC)/tb/cells/sg13g2_slgcp_1.v $(ECO2_SRC)/tb/tcf_tb.sv

$(ECO2_TB_PROGRAM): $(ECO2_SRC)/design.json $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(ECO2_TB)
	$(call build-bench,$(ECO2_TB),tcf_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(ECO2_TB_SOURCES))

$(ECO2_TB_PROGRAM_P28): $(ECO2_SRC)/design.json $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(ECO2_TB)/p28
	$(call build-bench,$(ECO2_TB)/p28,tcf_tb,FUNCTIONAL TB_PADS_PER_LANE=28,$(TB_SRAM_MODELS) $(ECO2_TB_SOURCES))

# Stall runs, each name=plusargs, against the limits that the specification derives and the runs
# measured: at P = 20 a stall of 768 cycles loses nothing, 769 loses one tracklet, which a slot
# replaces by a valid chain that the model does not hold, and 772 starts the search's fall behind;
# at P = 28, 664 cycles lose nothing and 666 lose one. A tracklet_ready stall of N cycles adds
# N - 2 to TRACKLET_OVERFLOW, which every run checks.
ECO2_STALLS_P20 := \
	inside=+test=peak,+tracklet_stall=768 \
	beyond=+test=peak,+tracklet_stall=769,+tracklets_missed=1,+tracklets_wrong=1,+first_missed=520 \
	behind=+test=peak,+tracklet_stall=772,+seeds_dropped=9,+tracklets_missed=225,+tracklets_wrong=54,+first_missed=520
ECO2_STALLS_P28 := \
	p28_inside=+test=peak_p28,+tracklet_stall=664 \
	p28_beyond=+test=peak_p28,+tracklet_stall=666,+tracklets_missed=1,+tracklets_wrong=1,+first_missed=672

# The review's stall cases, in a bench of the patched copy that makes its own traffic and takes
# its expected tracklets from the same traffic without the stall
ECO2_CASES := stall_stop stall_core_reset stall_axi_reset stall_discard stall_saturate
ECO2_CASES_PROGRAM := $(call bench-program,$(ECO2_TB)/cases,tcf_stall_tb)

$(ECO2_CASES_PROGRAM): $(ECO2_SRC)/design.json $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(ECO2_TB)/cases
	$(call build-bench,$(ECO2_TB)/cases,tcf_stall_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(ECO2_RTL) \
		$(ECO2_SRC)/tb/cells/sg13g2_slgcp_1.v $(ECO2_SRC)/tb/tcf_stall_tb.sv)

# program, runs
define eco2-stall-runs
	for run in $(2); do \
	  name=$${run%%=*}; plusargs=$$(echo $${run#*=} | tr ',' ' '); \
	  $(1) $$plusargs +period_ns=7.142 > $(ECO2_TB)/runs/stall_$$name.log 2>&1; \
	  verdict=$$(grep -h "^BENCH " $(ECO2_TB)/runs/stall_$$name.log | tail -n 1); \
	  echo "stall_$$name: $${verdict:-no verdict, see $(ECO2_TB)/runs/stall_$$name.log}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done;
endef

.PHONY: sim-eco2
sim-eco2: $(ECO2_TB_PROGRAM) $(ECO2_TB_PROGRAM_P28) $(ECO2_CASES_PROGRAM)
	@mkdir -p $(ECO2_TB)/runs
	@failed=0; \
	$(call eco2-stall-runs,$(ECO2_TB_PROGRAM),$(ECO2_STALLS_P20)) \
	$(call eco2-stall-runs,$(ECO2_TB_PROGRAM_P28),$(ECO2_STALLS_P28)) \
	$(call eco2-stall-runs,$(ECO2_CASES_PROGRAM),$(foreach case,$(ECO2_CASES),$(case:stall_%=%)=+test=$(case))) \
	exit $$failed

# The patched benches on release 1.1's RTL, which drops tracklets at a full queue: the T-7 run
# and the counter's saturation must fail there.
ECO2_BAD := $(ECO2)/tb/release_1.1
ECO2_BAD_PROGRAM := $(call bench-program,$(ECO2_BAD),tcf_tb)
ECO2_BAD_CASES_PROGRAM := $(call bench-program,$(ECO2_BAD)/cases,tcf_stall_tb)

$(ECO2_BAD_PROGRAM): $(ECO2_SRC)/design.json $(RTL) $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(ECO2_BAD)
	$(call build-bench,$(ECO2_BAD),tcf_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(TB_RTL) \
		$(ECO2_SRC)/tb/cells/sg13g2_slgcp_1.v $(ECO2_SRC)/tb/tcf_tb.sv)

$(ECO2_BAD_CASES_PROGRAM): $(ECO2_SRC)/design.json $(RTL) $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(ECO2_BAD)/cases
	$(call build-bench,$(ECO2_BAD)/cases,tcf_stall_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(TB_RTL) \
		$(ECO2_SRC)/tb/cells/sg13g2_slgcp_1.v $(ECO2_SRC)/tb/tcf_stall_tb.sv)

.PHONY: sim-eco2-bad
sim-eco2-bad: $(ECO2_BAD_PROGRAM) $(ECO2_BAD_CASES_PROGRAM)
	@$(ECO2_BAD_PROGRAM) +test=peak +tracklet_stall=500 +period_ns=7.142 > $(ECO2_BAD)/peak_stall.log 2>&1; \
	verdict=$$(grep -h "^BENCH " $(ECO2_BAD)/peak_stall.log | tail -n 1); \
	case "$$verdict" in "BENCH FAIL"*"tracklets missed"*) echo "T-7 run on release 1.1's RTL: $$verdict";; \
	  *) echo "T-7 run on release 1.1's RTL did not fail on missed tracklets: $${verdict:-no verdict}"; exit 1;; esac
	@$(ECO2_BAD_CASES_PROGRAM) +test=stall_saturate +period_ns=7.142 > $(ECO2_BAD)/saturate.log 2>&1; \
	verdict=$$(grep -h "^BENCH " $(ECO2_BAD)/saturate.log | tail -n 1); \
	case "$$verdict" in "BENCH FAIL"*) echo "stall_saturate on release 1.1's RTL: $$verdict";; \
	  *) echo "stall_saturate on release 1.1's RTL did not fail: $${verdict:-no verdict}"; exit 1;; esac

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
# Release 1.4 adds the patches of fix/ last and lays the copy out with the flow (Makefile).
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(ECO2_PATCHES) tcf28/patches/15-run-start.patch $(sort $(wildcard eco/eco3/*.patch)) $(FIX_PATCHES)

.PHONY: eco3-src eco3-synth cases-eco3 check-cases-eco3 check-cases-eco3-bad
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

# The copy's RTL list for the Makefile, which reads it as RTL
$(ECO3)/files.mk: $(ECO3_SRC)/design.json
	python3 -c 'import json, sys; print("RTL :=", " ".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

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

# Release 1.3's cases are the copy's generator's names that end in _eco3. Release 1.1's and 1.2's
# folders of the same cases stay as model/gen_cases.py wrote them.
ECO3_CASES = $(shell cd $(ECO3_SRC)/model && python3 -c 'import gen_cases; \
	print(" ".join(name for name in gen_cases.TESTS if name.endswith("_eco3")))')

cases-eco3: eco3-src
	cd $(ECO3_SRC)/model && python3 test_model.py
	cd $(ECO3_SRC)/model && python3 gen_cases.py --output $(CURDIR)/tests/cases $(ECO3_CASES)

# The committed folders in ECO3_CASE_DIR must be exactly what the copy's generator writes.
ECO3_CASE_DIR ?= tests/cases

check-cases-eco3: eco3-src
	@[ -n "$(ECO3_CASES)" ] || { echo "check-cases-eco3: the copy's generator names no _eco3 case"; exit 1; }
	rm -rf $(ECO3)/cases && mkdir -p $(ECO3)/cases
	cd $(ECO3_SRC)/model && python3 gen_cases.py --output $(CURDIR)/$(ECO3)/cases $(ECO3_CASES) > /dev/null
	@for name in $(ECO3_CASES); do \
		diff -rq $(ECO3)/cases/$$name $(ECO3_CASE_DIR)/$$name || exit 1; \
	done
	@echo "check-cases-eco3: the $(words $(ECO3_CASES)) _eco3 cases in $(ECO3_CASE_DIR) are those of the copy's generator"

# The check on a copy of the committed folders in which the first expected cluster word of
# stop_eco3 has every digit changed. It must fail on that file.
ECO3_BAD_CASES := $(ECO3)/bad_cases

check-cases-eco3-bad: eco3-src
	@rm -rf $(ECO3_BAD_CASES) && mkdir -p $(ECO3_BAD_CASES)
	@cp -r $(addprefix tests/cases/,$(ECO3_CASES)) $(ECO3_BAD_CASES)/
	@sed -i '1y/0123456789abcdef/123456789abcdef0/' $(ECO3_BAD_CASES)/stop_eco3/clusters.hex
	@if $(MAKE) --no-print-directory check-cases-eco3 ECO3_CASE_DIR=$(ECO3_BAD_CASES) > $(ECO3)/check_cases_bad.log 2>&1; then \
		echo "check-cases-eco3 passed a changed case"; exit 1; fi
	@grep -q "stop_eco3/clusters.hex.* differ" $(ECO3)/check_cases_bad.log || { cat $(ECO3)/check_cases_bad.log; exit 1; }
	@echo "check-cases-eco3 rejects the changed case: $$(grep ' differ' $(ECO3)/check_cases_bad.log)"

# The copy's bench, built as release 1.2's is, and the same bench on release 1.2's run control
ECO3_TB := $(ECO3)/tb
ECO3_TB_PROGRAM := $(call bench-program,$(ECO3_TB),tcf_tb)
ECO3_TB_SOURCES = $(ECO3_SRC)/tb/cells/sg13g2_slgcp_1.v $(ECO3_SRC)/tb/tcf_tb.sv
ECO3_BAD_TB := $(ECO3)/tb/release_1.2
ECO3_BAD_TB_PROGRAM := $(call bench-program,$(ECO3_BAD_TB),tcf_tb)

$(ECO3_TB_PROGRAM): $(ECO3_SRC)/design.json $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(ECO3_TB)
	$(call build-bench,$(ECO3_TB),tcf_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(ECO3_RTL) $(ECO3_TB_SOURCES))

$(ECO3_BAD_TB_PROGRAM): $(ECO3_SRC)/design.json rtl/tcf_run_control.sv $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(ECO3_BAD_TB)
	$(call build-bench,$(ECO3_BAD_TB),tcf_tb,FUNCTIONAL,$(TB_SRAM_MODELS) \
		$(subst $(ECO3_SRC)/rtl/tcf_run_control.sv,rtl/tcf_run_control.sv,$(ECO3_RTL)) $(ECO3_TB_SOURCES))

# The runs of the copy's design.json, each as name=plusargs with commas for spaces
ECO3_RUNS = $(shell python3 -c 'import json, sys; \
	runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	print(" ".join(run.split()[0].removeprefix("+test=") + "=" + run.replace(" ", ",") for run in runs))' \
	$(ECO3_SRC)/design.json)

# Run start at P = 20: skews 0, 1, 12 (the bound), 13 and 12; a run start in each of the 28 cycles
# of a bin at skews 5 and 12; the time-out with bin starts spread over a bin and with a lane
# without bin starts; a long bin, a lost sample and a lost flag in the bin of arming; and
# mbist_start 4, 5 and 6 cycles after the start of a write of run = 1, the second in the cycle in
# which the write executes.
ECO3_ERRORS := \
	skew_eco3=+test=skew_eco3 \
	late_start_eco3=+test=late_start_eco3 \
	arm_timeout_eco3=+test=arm_timeout_eco3 \
	arming_errors_eco3=+test=arming_errors_eco3 \
	bist_run_eco3=+test=bist_run_eco3

# Prints one verdict line per run and fails if any run fails: $(1) program, $(2) log folder, $(3) runs
define eco3-runs
@mkdir -p $(2)
@failed=0; \
for run in $(3); do \
  name=$${run%%=*}; plusargs=$$(echo $${run#*=} | tr ',' ' '); \
  $(1) $$plusargs +period_ns=7.142 > $(2)/$$name.log 2>&1; \
  verdict=$$(grep -h "^BENCH " $(2)/$$name.log | tail -n 1); \
  echo "$$name: $${verdict:-no verdict, see $(2)/$$name.log}"; \
  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
done; \
exit $$failed
endef

.PHONY: sim-eco3 sim-eco3-errors sim-eco3-errors-bad sim-eco3-overlap-bad
sim-eco3: $(ECO3_TB_PROGRAM)
	$(call eco3-runs,$(ECO3_TB_PROGRAM),$(ECO3_TB)/runs,$(ECO3_RUNS))

sim-eco3-errors: $(ECO3_TB_PROGRAM)
	$(call eco3-runs,$(ECO3_TB_PROGRAM),$(ECO3_TB)/errors,$(ECO3_ERRORS))

# The late start and the time-out on release 1.2's run control, which arms in any cycle of a common
# middle and has no time-out. Both must fail on their clusters.
sim-eco3-errors-bad: $(ECO3_BAD_TB_PROGRAM)
	@mkdir -p $(ECO3_BAD_TB)/runs
	@for test in late_start_eco3 arm_timeout_eco3; do \
	  $(ECO3_BAD_TB_PROGRAM) +test=$$test +period_ns=7.142 > $(ECO3_BAD_TB)/runs/$$test.log 2>&1; \
	  verdict=$$(grep -h "^BENCH " $(ECO3_BAD_TB)/runs/$$test.log | tail -n 1); \
	  case "$$verdict" in "BENCH FAIL cluster "*) echo "$$test on release 1.2's run control: $$verdict";; \
	  *) echo "$$test on release 1.2's run control did not fail on a cluster: $${verdict:-no verdict}"; exit 1;; esac; \
	done

# A planted mismatch in an overlapped transfer. +plant_overlap flips the expected response of the
# first transfer that a later operation overlaps, and the run must fail on that transfer's own
# check: in core_reset_eco3 a write caught by a concurrent core reset, in map_eco3 a write issued
# together with a read.
sim-eco3-overlap-bad: $(ECO3_TB_PROGRAM)
	@mkdir -p $(ECO3_TB)/overlap
	@for test in core_reset_eco3 map_eco3; do \
	  $(ECO3_TB_PROGRAM) +test=$$test +plant_overlap +period_ns=7.142 > $(ECO3_TB)/overlap/$$test.log 2>&1; \
	  planted=$$(sed -n 's/^planted: operation \([0-9]*\),.*/\1/p' $(ECO3_TB)/overlap/$$test.log); \
	  verdict=$$(grep -h "^BENCH " $(ECO3_TB)/overlap/$$test.log | tail -n 1); \
	  case "$$verdict" in "BENCH FAIL operation $$planted, "*": response "*", expected "*) \
	    echo "$$test with operation $$planted planted: $$verdict";; \
	  *) echo "$$test did not fail on the planted operation $${planted:-(none)}: $${verdict:-no verdict}"; exit 1;; esac; \
	done

# Run start of the run control and lanes alone (tb/run_start) at P = 20 on release 1.3's copy, and
# on release 1.2's run control, where the phase sweep and the time-out must fail. The phase sweep
# places the four bin starts in every way within a spread and starts a run in each cycle of a bin,
# and it measures the bound as the largest spread at which no run splits the first bins: 12 cycles
# with bins every 28 cycles, 7 with 8 idle cycles before pad 10 on every lane or on the latest lane
# alone, and 7 with bins back to back. bist_run_p20 sweeps mbist_start across a write of run = 1 on
# the whole of tcf_top. pause_in_skew_p20 is the listed miss of review row D28-13 at P = 20 and
# must fail, and its verdict is marked open.
ECO3_RUN_START := $(ECO3)/run_start
ECO3_RUN_START_SOURCES = $(ECO3_SRC)/rtl/tcf_pkg.sv $(ECO3_SRC)/rtl/tcf_clock_gate.sv $(ECO3_SRC)/rtl/tcf_lane.sv \
	$(ECO3_SRC)/tb/cells/sg13g2_slgcp_1.v tb/run_start/tcf_run_start_tb.sv
ECO3_RUN_START_P20 := $(call bench-program,$(ECO3_RUN_START)/p20,tcf_run_start_tb)
ECO3_RUN_START_RELEASE12 := $(call bench-program,$(ECO3_RUN_START)/release12,tcf_run_start_tb)
ECO3_BIST_RUN := $(call bench-program,$(ECO3_RUN_START)/bist_run,tcf_bist_run_tb)

$(ECO3_RUN_START_P20): $(ECO3_SRC)/design.json tb/run_start/tcf_run_start_tb.sv tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_run_start_tb,PADS=20,$(ECO3_RUN_START_SOURCES) $(ECO3_SRC)/rtl/tcf_run_control.sv)

$(ECO3_RUN_START_RELEASE12): $(ECO3_SRC)/design.json rtl/tcf_run_control.sv tb/run_start/tcf_run_start_tb.sv \
	tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_run_start_tb,PADS=20,$(ECO3_RUN_START_SOURCES) rtl/tcf_run_control.sv)

$(ECO3_BIST_RUN): $(ECO3_SRC)/design.json $(TB_SRAM_MODELS) tb/run_start/tcf_bist_run_tb.sv tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_bist_run_tb,TCF_TOP,$(TB_SRAM_MODELS) $(ECO3_RTL) \
		$(ECO3_SRC)/tb/cells/sg13g2_slgcp_1.v tb/run_start/tcf_bist_run_tb.sv)

# name=program,plusargs. Each phase sweep runs trials of 8 bins, which outlast the time-out.
ECO3_PHASES := +test=sweep_phases,+trial_bins=8
ECO3_RUN_START_PASS := \
	phases_p20_bins28=$(ECO3_RUN_START_P20),$(ECO3_PHASES),+period=28,+spread=16,+bound=12 \
	phases_p20_idle8=$(ECO3_RUN_START_P20),$(ECO3_PHASES),+period=28,+early_idle=8,+bound=7 \
	phases_p20_idle8_latest=$(ECO3_RUN_START_P20),$(ECO3_PHASES),+period=28,+early_idle=8,+idle_lanes=2,+spread=12,+bound=7 \
	phases_p20_bins20=$(ECO3_RUN_START_P20),$(ECO3_PHASES),+period=20,+bound=7 \
	timeout_p20=$(ECO3_RUN_START_P20),+test=timeout,+period=28 \
	timeout_spread_p20=$(ECO3_RUN_START_P20),+test=timeout_spread,+period=28 \
	bin_errors_p20=$(ECO3_RUN_START_P20),+test=bin_errors,+period=28 \
	restart_p20=$(ECO3_RUN_START_P20),+test=restart,+period=28 \
	reset_p20=$(ECO3_RUN_START_P20),+test=reset,+period=28 \
	pause_short_p20=$(ECO3_RUN_START_P20),+test=pause_short,+period=28 \
	pause_long_p20=$(ECO3_RUN_START_P20),+test=pause_long,+period=28 \
	pause_mid_bin_p20=$(ECO3_RUN_START_P20),+test=pause_mid_bin,+period=28 \
	bist_run_p20=$(ECO3_BIST_RUN)
ECO3_RUN_START_OPEN := \
	pause_in_skew_p20=$(ECO3_RUN_START_P20),+test=pause_in_skew,+period=28
ECO3_RUN_START_FAIL := \
	phases_release12=$(ECO3_RUN_START_RELEASE12),$(ECO3_PHASES),+period=28,+spread=16,+bound=12 \
	timeout_spread_release12=$(ECO3_RUN_START_RELEASE12),+test=timeout_spread,+period=28

# $(1) runs, $(2) verdict word expected, $(3) note after each verdict
define eco3-run-start-runs
for run in $(1); do \
  name=$${run%%=*}; words=$$(echo $${run#*=} | tr ',' ' '); \
  $$words > $(ECO3_RUN_START)/$$name.log 2>&1; \
  verdict=$$(grep -h "^BENCH " $(ECO3_RUN_START)/$$name.log | tail -n 1); \
  measured=$$(sed -n 's/^measured bound \([0-9]*\) cycles.*/, measured bound \1/p' $(ECO3_RUN_START)/$$name.log); \
  echo "$$name: $${verdict:-no verdict, see $(ECO3_RUN_START)/$$name.log}$$measured$(3)"; \
  case "$$verdict" in "BENCH $(2) "*) ;; *) failed=1;; esac; \
done
endef

.PHONY: sim-eco3-run-start sim-eco3-run-start-bad
sim-eco3-run-start: $(ECO3_RUN_START_P20) $(ECO3_BIST_RUN)
	@failed=0; $(call eco3-run-start-runs,$(ECO3_RUN_START_PASS),PASS); \
	$(call eco3-run-start-runs,$(ECO3_RUN_START_OPEN),FAIL, (open, review row D28-13)); exit $$failed

sim-eco3-run-start-bad: $(ECO3_RUN_START_RELEASE12)
	@failed=0; $(call eco3-run-start-runs,$(ECO3_RUN_START_FAIL),FAIL); exit $$failed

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
