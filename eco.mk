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
