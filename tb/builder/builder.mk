# Builder bench (tb/builder) on both blocks

# Source copies that the bench runs on: tcf's (release 1.5) and tcf28's (release 2.2). Either can
# name another patched copy with the same layout (rtl/, tb/cells/ and design.json naming its files).
BUILDER_TCF_SRC ?= build/eco3/src
BUILDER_TCF28_SRC ?= build/tcf28/src
BUILDER_BUILD ?= build/builder
BUILDER_RUNS ?= sparse sparse_rows cluster_stall tracklet_stall silent_stop stop_whole_bins stop_mid_bin

BUILDER_BENCH := tb/builder/tcf_builder_tb.sv
BUILDER_TCF_PROGRAM := $(call bench-program,$(BUILDER_BUILD)/tcf,tcf_builder_tb)
BUILDER_TCF28_PROGRAM := $(call bench-program,$(BUILDER_BUILD)/tcf28,tcf_builder_tb)

builder-rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(1)/design.json 2>/dev/null)

$(BUILDER_TCF_PROGRAM): $(BUILDER_TCF_SRC)/design.json $(BUILDER_BENCH) $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_builder_tb,FUNCTIONAL TCF_TOP,$(TB_SRAM_MODELS) \
		$(call builder-rtl,$(BUILDER_TCF_SRC)) $(BUILDER_TCF_SRC)/tb/cells/sg13g2_slgcp_1.v $(BUILDER_BENCH))

$(BUILDER_TCF28_PROGRAM): $(BUILDER_TCF28_SRC)/design.json $(BUILDER_BENCH) $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_builder_tb,FUNCTIONAL,$(TB_SRAM_MODELS) \
		$(call builder-rtl,$(BUILDER_TCF28_SRC)) $(BUILDER_TCF28_SRC)/tb/cells/sg13g2_slgcp_1.v $(BUILDER_BENCH))

# One verdict line per run, named run_top; fails if any run fails: $(1) program, $(2) log folder, $(3) top
define builder-runs
@mkdir -p $(2)
@failed=0; \
for run in $(BUILDER_RUNS); do \
  start=$$(date +%s); \
  $(1) +test=$$run +period_ns=7.142 > $(2)/$$run.log 2>&1; \
  verdict=$$(grep -h "^BENCH " $(2)/$$run.log | tail -n 1); \
  echo "$${run}_$(3): $${verdict:-no verdict, see $(2)/$$run.log} ($$(( $$(date +%s) - start )) s)"; \
  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
done; \
exit $$failed
endef

.PHONY: sim-builder sim-builder-tcf sim-builder-tcf28
sim-builder: sim-builder-tcf sim-builder-tcf28

sim-builder-tcf: $(BUILDER_TCF_PROGRAM)
	$(call builder-runs,$(BUILDER_TCF_PROGRAM),$(BUILDER_BUILD)/tcf/runs,tcf)

sim-builder-tcf28: $(BUILDER_TCF28_PROGRAM)
	$(call builder-runs,$(BUILDER_TCF28_PROGRAM),$(BUILDER_BUILD)/tcf28/runs,tcf28)

# The same runs on both blocks' sources without fix/, the RTL of tcf release 1.3 and tcf28 release
# 2.0: every run must fail there. The copies take the fix's patches off, last first.
BUILDER_BEFORE := $(BUILDER_BUILD)/before
BUILDER_BEFORE_TCF_PROGRAM := $(call bench-program,$(BUILDER_BEFORE)/tcf/bench,tcf_builder_tb)
BUILDER_BEFORE_TCF28_PROGRAM := $(call bench-program,$(BUILDER_BEFORE)/tcf28/bench,tcf_builder_tb)

# $(1) copy with the fix, $(2) copy without it
define builder-unfix
rm -rf $(2) && mkdir -p $(dir $(2)) && cp -r $(1) $(2)
@for patch in $(shell printf '%s\n' $(FIX_PATCHES) | tac); do \
	echo "taking off $$patch"; \
	patch -R -d $(2) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
done
sed -i 's|$(1)/|$(2)/|g' $(2)/design.json
endef

$(BUILDER_BEFORE)/tcf/src/design.json: $(BUILDER_TCF_SRC)/design.json $(FIX_PATCHES)
	$(call builder-unfix,$(BUILDER_TCF_SRC),$(@D))

$(BUILDER_BEFORE)/tcf28/src/design.json: $(BUILDER_TCF28_SRC)/design.json $(FIX_PATCHES)
	$(call builder-unfix,$(BUILDER_TCF28_SRC),$(@D))

$(BUILDER_BEFORE_TCF_PROGRAM): $(BUILDER_BEFORE)/tcf/src/design.json $(BUILDER_BENCH) $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_builder_tb,FUNCTIONAL TCF_TOP,$(TB_SRAM_MODELS) \
		$(call builder-rtl,$(BUILDER_BEFORE)/tcf/src) $(BUILDER_BEFORE)/tcf/src/tb/cells/sg13g2_slgcp_1.v $(BUILDER_BENCH))

$(BUILDER_BEFORE_TCF28_PROGRAM): $(BUILDER_BEFORE)/tcf28/src/design.json $(BUILDER_BENCH) $(TB_SRAM_MODELS) \
	tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_builder_tb,FUNCTIONAL,$(TB_SRAM_MODELS) \
		$(call builder-rtl,$(BUILDER_BEFORE)/tcf28/src) $(BUILDER_BEFORE)/tcf28/src/tb/cells/sg13g2_slgcp_1.v \
		$(BUILDER_BENCH))

# One verdict line per run; fails if any run passes: $(1) program, $(2) log folder, $(3) top
define builder-runs-bad
@mkdir -p $(2)
@failed=0; \
for run in $(BUILDER_RUNS); do \
  $(1) +test=$$run +period_ns=7.142 > $(2)/$$run.log 2>&1; \
  verdict=$$(grep -h "^BENCH " $(2)/$$run.log | tail -n 1); \
  echo "$${run}_$(3) without the fix: $${verdict:-no verdict, see $(2)/$$run.log}"; \
  case "$$verdict" in "BENCH FAIL"*) ;; *) failed=1;; esac; \
done; \
exit $$failed
endef

.PHONY: sim-builder-bad
sim-builder-bad: $(BUILDER_BEFORE_TCF_PROGRAM) $(BUILDER_BEFORE_TCF28_PROGRAM)
	$(call builder-runs-bad,$(BUILDER_BEFORE_TCF_PROGRAM),$(BUILDER_BEFORE)/tcf/runs,tcf)
	$(call builder-runs-bad,$(BUILDER_BEFORE_TCF28_PROGRAM),$(BUILDER_BEFORE)/tcf28/runs,tcf28)
