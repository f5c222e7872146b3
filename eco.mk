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
