# Block tcf at release 1.5: its copy of the sources, its cases and its bench runs besides sign-off's

# Release 1.5 is release 1.1's RTL, bench and model with the patches of release 1.2 (eco/eco2),
# tcf28's run-start patch, those of release 1.3 (eco/eco3) and last those of fix/, each group in
# name order. The copy stays in build/eco3/src, where release 1.3's lay, and its design.json names
# the copy's own files. The flow synthesizes and lays it out (Makefile), and sign-off reads it
# (signoff/tcf.toml). rtl/, eco/ and tcf28/ stay as they are.
TCF_COPY := build/eco3
TCF_SRC := $(TCF_COPY)/src
TCF_PATCHES := $(sort $(wildcard eco/eco2/*.patch)) tcf28/patches/15-run-start.patch \
	$(sort $(wildcard eco/eco3/*.patch)) $(FIX_PATCHES)
TCF_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/*/*.v model/*.py))

.PHONY: eco3-src
eco3-src: $(TCF_SRC)/design.json

$(TCF_COPY)/src.sha: $(TCF_COPIED) $(TCF_PATCHES) scripts/eco_design.py .FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out .FORCE,$^) > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(TCF_SRC)/design.json: $(TCF_COPY)/src.sha
	rm -rf $(TCF_SRC) && mkdir -p $(TCF_SRC)
	tar cf - $(TCF_COPIED) | tar xf - -C $(TCF_SRC)
	@for patch in $(TCF_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(TCF_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --design $(TCF_SRC)/design.json --prefix $(TCF_SRC)

TCF_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(TCF_SRC)/design.json 2>/dev/null)

# The copy's RTL list, which the Makefile reads as RTL for BLOCK=tcf
$(TCF_COPY)/files.mk: $(TCF_SRC)/design.json
	python3 -c 'import json, sys; print("RTL :=", " ".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

# Cases
# tcf's cases at P = 20 are the copy's generator's names that end in _eco3. The folders without
# a suffix stay as model/gen_cases.py wrote them for release 1.1.
TCF_CASES = $(shell cd $(TCF_SRC)/model && python3 -c 'import gen_cases; \
	print(" ".join(name for name in gen_cases.TESTS if name.endswith("_eco3")))')

.PHONY: cases-eco3 check-cases-eco3 check-cases-eco3-bad
cases-eco3: eco3-src
	cd $(TCF_SRC)/model && python3 test_model.py
	cd $(TCF_SRC)/model && python3 gen_cases.py --output $(CURDIR)/tests/cases $(TCF_CASES)

# The committed folders in TCF_CASE_DIR must be exactly what the copy's generator writes.
TCF_CASE_DIR ?= tests/cases

check-cases-eco3: eco3-src
	@[ -n "$(TCF_CASES)" ] || { echo "check-cases-eco3: the copy's generator names no _eco3 case"; exit 1; }
	rm -rf $(TCF_COPY)/cases && mkdir -p $(TCF_COPY)/cases
	cd $(TCF_SRC)/model && python3 gen_cases.py --output $(CURDIR)/$(TCF_COPY)/cases $(TCF_CASES) > /dev/null
	@for name in $(TCF_CASES); do \
		diff -rq $(TCF_COPY)/cases/$$name $(TCF_CASE_DIR)/$$name || exit 1; \
	done
	@echo "check-cases-eco3: the $(words $(TCF_CASES)) _eco3 cases in $(TCF_CASE_DIR) are those of the copy's generator"

# The check on a copy of the committed folders in which the first expected cluster word of
# stop_eco3 has every digit changed. It must fail on that file.
TCF_BAD_CASES := $(TCF_COPY)/bad_cases

check-cases-eco3-bad: eco3-src
	@rm -rf $(TCF_BAD_CASES) && mkdir -p $(TCF_BAD_CASES)
	@cp -r $(addprefix tests/cases/,$(TCF_CASES)) $(TCF_BAD_CASES)/
	@sed -i '1y/0123456789abcdef/123456789abcdef0/' $(TCF_BAD_CASES)/stop_eco3/clusters.hex
	@if $(MAKE) --no-print-directory check-cases-eco3 TCF_CASE_DIR=$(TCF_BAD_CASES) > $(TCF_COPY)/check_cases_bad.log 2>&1; then \
		echo "check-cases-eco3 passed a changed case"; exit 1; fi
	@grep -q "stop_eco3/clusters.hex.* differ" $(TCF_COPY)/check_cases_bad.log || { cat $(TCF_COPY)/check_cases_bad.log; exit 1; }
	@echo "check-cases-eco3 rejects the changed case: $$(grep ' differ' $(TCF_COPY)/check_cases_bad.log)"

# Benches of the copy
# tcf_tb at P = 20 and at P = 28, and the stall bench, which makes its own traffic and takes its
# expected tracklets from the same traffic without the stall
TCF_TB := $(TCF_COPY)/tb
TCF_TB_SOURCES = $(TCF_SRC)/tb/cells/sg13g2_slgcp_1.v $(TCF_SRC)/tb/tcf_tb.sv
TCF_TB_PROGRAM := $(call bench-program,$(TCF_TB),tcf_tb)
TCF_TB_PROGRAM_P28 := $(call bench-program,$(TCF_TB)/p28,tcf_tb)
TCF_STALL_PROGRAM := $(call bench-program,$(TCF_TB)/cases,tcf_stall_tb)

$(TCF_TB_PROGRAM): $(TCF_SRC)/design.json $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(TCF_RTL) $(TCF_TB_SOURCES))

$(TCF_TB_PROGRAM_P28): $(TCF_SRC)/design.json $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_tb,FUNCTIONAL TB_PADS_PER_LANE=28,$(TB_SRAM_MODELS) $(TCF_RTL) $(TCF_TB_SOURCES))

$(TCF_STALL_PROGRAM): $(TCF_SRC)/design.json $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_stall_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(TCF_RTL) \
		$(TCF_SRC)/tb/cells/sg13g2_slgcp_1.v $(TCF_SRC)/tb/tcf_stall_tb.sv)

# The same benches on older RTL: all of release 1.1's RTL (rtl/), and the copy with release 1.2's
# run control (rtl/tcf_run_control.sv)
TCF_RELEASE11 := $(TCF_TB)/release_1.1
TCF_RELEASE11_PROGRAM := $(call bench-program,$(TCF_RELEASE11),tcf_tb)
TCF_RELEASE11_STALL_PROGRAM := $(call bench-program,$(TCF_RELEASE11)/cases,tcf_stall_tb)
TCF_RELEASE12 := $(TCF_TB)/release_1.2
TCF_RELEASE12_PROGRAM := $(call bench-program,$(TCF_RELEASE12),tcf_tb)

$(TCF_RELEASE11_PROGRAM): $(TCF_SRC)/design.json $(TB_RTL) $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(TB_RTL) $(TCF_TB_SOURCES))

$(TCF_RELEASE11_STALL_PROGRAM): $(TCF_SRC)/design.json $(TB_RTL) $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_stall_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(TB_RTL) \
		$(TCF_SRC)/tb/cells/sg13g2_slgcp_1.v $(TCF_SRC)/tb/tcf_stall_tb.sv)

$(TCF_RELEASE12_PROGRAM): $(TCF_SRC)/design.json rtl/tcf_run_control.sv $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_tb,FUNCTIONAL,$(TB_SRAM_MODELS) \
		$(subst $(TCF_SRC)/rtl/tcf_run_control.sv,rtl/tcf_run_control.sv,$(TCF_RTL)) $(TCF_TB_SOURCES))

# Prints one verdict line per run and fails if any run fails: $(1) program, $(2) log folder,
# $(3) runs, each as name=plusargs with commas for spaces
define tcf-runs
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

# Sign-off's runs
# The runs of the copy's design.json, read when the recipe runs, after the copy has been made
TCF_RUNS = $(shell python3 -c 'import json, sys; \
	runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	print(" ".join(run.split()[0].removeprefix("+test=") + "=" + run.replace(" ", ",") for run in runs))' \
	$(TCF_SRC)/design.json)

.PHONY: sim-eco3
sim-eco3: $(TCF_TB_PROGRAM)
	$(call tcf-runs,$(TCF_TB_PROGRAM),$(TCF_TB)/runs,$(TCF_RUNS))

# Stall runs
# Stalls of tracklet_ready against the limits that the specification derives and the runs
# measured: at P = 20 a stall of 768 cycles loses nothing, 769 loses one tracklet, which a slot
# replaces by a valid chain that the model does not hold, and 772 starts the search's fall behind;
# at P = 28, 664 cycles lose nothing and 666 lose one. A stall of N cycles adds N - 2 to
# TRACKLET_OVERFLOW, which every run checks. The stall bench adds the review's cases of stalls
# across the flush, resets, the 96-bin discard and the counter.
TCF_STALLS_P20 := \
	stall_inside=+test=peak_eco3,+tracklet_stall=768 \
	stall_beyond=+test=peak_eco3,+tracklet_stall=769,+tracklets_missed=1,+tracklets_wrong=1,+first_missed=520 \
	stall_behind=+test=peak_eco3,+tracklet_stall=772,+seeds_dropped=9,+tracklets_missed=225,+tracklets_wrong=54,+first_missed=520
TCF_STALLS_P28 := \
	stall_p28_inside=+test=peak_p28,+tracklet_stall=664 \
	stall_p28_beyond=+test=peak_p28,+tracklet_stall=666,+tracklets_missed=1,+tracklets_wrong=1,+first_missed=672
TCF_STALL_CASES := stall_stop stall_core_reset stall_axi_reset stall_discard stall_saturate

.PHONY: sim-eco2 sim-eco2-bad
sim-eco2: $(TCF_TB_PROGRAM) $(TCF_TB_PROGRAM_P28) $(TCF_STALL_PROGRAM)
	$(call tcf-runs,$(TCF_TB_PROGRAM),$(TCF_TB)/stalls,$(TCF_STALLS_P20))
	$(call tcf-runs,$(TCF_TB_PROGRAM_P28),$(TCF_TB)/stalls,$(TCF_STALLS_P28))
	$(call tcf-runs,$(TCF_STALL_PROGRAM),$(TCF_TB)/stalls,$(foreach case,$(TCF_STALL_CASES),$(case)=+test=$(case)))

# The copy's benches on release 1.1's RTL, which drops tracklets at a full queue: the T-7 run
# and the counter's saturation must fail there.
sim-eco2-bad: $(TCF_RELEASE11_PROGRAM) $(TCF_RELEASE11_STALL_PROGRAM)
	@$(TCF_RELEASE11_PROGRAM) +test=peak +tracklet_stall=500 +period_ns=7.142 > $(TCF_RELEASE11)/peak_stall.log 2>&1; \
	verdict=$$(grep -h "^BENCH " $(TCF_RELEASE11)/peak_stall.log | tail -n 1); \
	case "$$verdict" in "BENCH FAIL"*"tracklets missed"*) echo "T-7 run on release 1.1's RTL: $$verdict";; \
	  *) echo "T-7 run on release 1.1's RTL did not fail on missed tracklets: $${verdict:-no verdict}"; exit 1;; esac
	@$(TCF_RELEASE11_STALL_PROGRAM) +test=stall_saturate +period_ns=7.142 > $(TCF_RELEASE11)/saturate.log 2>&1; \
	verdict=$$(grep -h "^BENCH " $(TCF_RELEASE11)/saturate.log | tail -n 1); \
	case "$$verdict" in "BENCH FAIL"*) echo "stall_saturate on release 1.1's RTL: $$verdict";; \
	  *) echo "stall_saturate on release 1.1's RTL did not fail: $${verdict:-no verdict}"; exit 1;; esac

# Run start on the whole block
# Run start at P = 20: skews 0, 1, 12 (the bound), 13 and 12; a run start in each of the 28 cycles
# of a bin at skews 5 and 12; the time-out with bin starts spread over a bin and with a lane
# without bin starts; a long bin, a lost sample and a lost flag in the bin of arming; and
# mbist_start 4, 5 and 6 cycles after the start of a write of run = 1, the second in the cycle in
# which the write executes.
TCF_ERRORS := \
	skew_eco3=+test=skew_eco3 \
	late_start_eco3=+test=late_start_eco3 \
	arm_timeout_eco3=+test=arm_timeout_eco3 \
	arming_errors_eco3=+test=arming_errors_eco3 \
	bist_run_eco3=+test=bist_run_eco3

.PHONY: sim-eco3-errors sim-eco3-errors-bad sim-eco3-overlap-bad
sim-eco3-errors: $(TCF_TB_PROGRAM)
	$(call tcf-runs,$(TCF_TB_PROGRAM),$(TCF_TB)/errors,$(TCF_ERRORS))

# The late start and the time-out on release 1.2's run control, which arms in any cycle of a common
# middle and has no time-out. Both must fail on their clusters.
sim-eco3-errors-bad: $(TCF_RELEASE12_PROGRAM)
	@mkdir -p $(TCF_RELEASE12)/runs
	@for test in late_start_eco3 arm_timeout_eco3; do \
	  $(TCF_RELEASE12_PROGRAM) +test=$$test +period_ns=7.142 > $(TCF_RELEASE12)/runs/$$test.log 2>&1; \
	  verdict=$$(grep -h "^BENCH " $(TCF_RELEASE12)/runs/$$test.log | tail -n 1); \
	  case "$$verdict" in "BENCH FAIL cluster "*) echo "$$test on release 1.2's run control: $$verdict";; \
	  *) echo "$$test on release 1.2's run control did not fail on a cluster: $${verdict:-no verdict}"; exit 1;; esac; \
	done

# A planted mismatch in an overlapped transfer. +plant_overlap flips the expected response of the
# first transfer that a later operation overlaps, and the run must fail on that transfer's own
# check: in core_reset_eco3 a write caught by a concurrent core reset, in map_eco3 a write issued
# together with a read.
sim-eco3-overlap-bad: $(TCF_TB_PROGRAM)
	@mkdir -p $(TCF_TB)/overlap
	@for test in core_reset_eco3 map_eco3; do \
	  $(TCF_TB_PROGRAM) +test=$$test +plant_overlap +period_ns=7.142 > $(TCF_TB)/overlap/$$test.log 2>&1; \
	  planted=$$(sed -n 's/^planted: operation \([0-9]*\),.*/\1/p' $(TCF_TB)/overlap/$$test.log); \
	  verdict=$$(grep -h "^BENCH " $(TCF_TB)/overlap/$$test.log | tail -n 1); \
	  case "$$verdict" in "BENCH FAIL operation $$planted, "*": response "*", expected "*) \
	    echo "$$test with operation $$planted planted: $$verdict";; \
	  *) echo "$$test did not fail on the planted operation $${planted:-(none)}: $${verdict:-no verdict}"; exit 1;; esac; \
	done

# Run start of the run control and lanes alone
# The bench tb/run_start at P = 20 on the copy, and on release 1.2's run control, where the phase
# sweep and the time-out must fail. The phase sweep places the four bin starts in every way within
# a spread and starts a run in each cycle of a bin, and it measures the bound as the largest
# spread at which no run splits the first bins: 12 cycles with bins every 28 cycles, 7 with 8 idle
# cycles before pad 10 on every lane or on the latest lane alone, and 7 with bins back to back.
# bist_run_p20 sweeps mbist_start across a write of run = 1 on the whole of tcf_top.
# pause_in_skew_p20 is the listed miss of review row D28-13 at P = 20 and must fail, and its
# verdict is marked open.
TCF_RUN_START := $(TCF_COPY)/run_start
TCF_RUN_START_SOURCES = $(TCF_SRC)/rtl/tcf_pkg.sv $(TCF_SRC)/rtl/tcf_clock_gate.sv $(TCF_SRC)/rtl/tcf_lane.sv \
	$(TCF_SRC)/tb/cells/sg13g2_slgcp_1.v tb/run_start/tcf_run_start_tb.sv
TCF_RUN_START_P20 := $(call bench-program,$(TCF_RUN_START)/p20,tcf_run_start_tb)
TCF_RUN_START_RELEASE12 := $(call bench-program,$(TCF_RUN_START)/release12,tcf_run_start_tb)
TCF_BIST_RUN := $(call bench-program,$(TCF_RUN_START)/bist_run,tcf_bist_run_tb)

$(TCF_RUN_START_P20): $(TCF_SRC)/design.json tb/run_start/tcf_run_start_tb.sv tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_run_start_tb,PADS=20,$(TCF_RUN_START_SOURCES) $(TCF_SRC)/rtl/tcf_run_control.sv)

$(TCF_RUN_START_RELEASE12): $(TCF_SRC)/design.json rtl/tcf_run_control.sv tb/run_start/tcf_run_start_tb.sv \
	tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_run_start_tb,PADS=20,$(TCF_RUN_START_SOURCES) rtl/tcf_run_control.sv)

$(TCF_BIST_RUN): $(TCF_SRC)/design.json $(TB_SRAM_MODELS) tb/run_start/tcf_bist_run_tb.sv tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_bist_run_tb,TCF_TOP,$(TB_SRAM_MODELS) $(TCF_RTL) \
		$(TCF_SRC)/tb/cells/sg13g2_slgcp_1.v tb/run_start/tcf_bist_run_tb.sv)

# name=program,plusargs. Each phase sweep runs trials of 8 bins, which outlast the time-out.
TCF_PHASES := +test=sweep_phases,+trial_bins=8
TCF_RUN_START_PASS := \
	phases_p20_bins28=$(TCF_RUN_START_P20),$(TCF_PHASES),+period=28,+spread=16,+bound=12 \
	phases_p20_idle8=$(TCF_RUN_START_P20),$(TCF_PHASES),+period=28,+early_idle=8,+bound=7 \
	phases_p20_idle8_latest=$(TCF_RUN_START_P20),$(TCF_PHASES),+period=28,+early_idle=8,+idle_lanes=2,+spread=12,+bound=7 \
	phases_p20_bins20=$(TCF_RUN_START_P20),$(TCF_PHASES),+period=20,+bound=7 \
	timeout_p20=$(TCF_RUN_START_P20),+test=timeout,+period=28 \
	timeout_spread_p20=$(TCF_RUN_START_P20),+test=timeout_spread,+period=28 \
	bin_errors_p20=$(TCF_RUN_START_P20),+test=bin_errors,+period=28 \
	restart_p20=$(TCF_RUN_START_P20),+test=restart,+period=28 \
	reset_p20=$(TCF_RUN_START_P20),+test=reset,+period=28 \
	pause_short_p20=$(TCF_RUN_START_P20),+test=pause_short,+period=28 \
	pause_long_p20=$(TCF_RUN_START_P20),+test=pause_long,+period=28 \
	pause_mid_bin_p20=$(TCF_RUN_START_P20),+test=pause_mid_bin,+period=28 \
	bist_run_p20=$(TCF_BIST_RUN)
TCF_RUN_START_OPEN := \
	pause_in_skew_p20=$(TCF_RUN_START_P20),+test=pause_in_skew,+period=28
TCF_RUN_START_FAIL := \
	phases_release12=$(TCF_RUN_START_RELEASE12),$(TCF_PHASES),+period=28,+spread=16,+bound=12 \
	timeout_spread_release12=$(TCF_RUN_START_RELEASE12),+test=timeout_spread,+period=28

# $(1) runs, $(2) verdict word expected, $(3) note after each verdict
define tcf-run-start-runs
for run in $(1); do \
  name=$${run%%=*}; words=$$(echo $${run#*=} | tr ',' ' '); \
  $$words > $(TCF_RUN_START)/$$name.log 2>&1; \
  verdict=$$(grep -h "^BENCH " $(TCF_RUN_START)/$$name.log | tail -n 1); \
  measured=$$(sed -n 's/^measured bound \([0-9]*\) cycles.*/, measured bound \1/p' $(TCF_RUN_START)/$$name.log); \
  echo "$$name: $${verdict:-no verdict, see $(TCF_RUN_START)/$$name.log}$$measured$(3)"; \
  case "$$verdict" in "BENCH $(2) "*) ;; *) failed=1;; esac; \
done
endef

.PHONY: sim-eco3-run-start sim-eco3-run-start-bad
sim-eco3-run-start: $(TCF_RUN_START_P20) $(TCF_BIST_RUN)
	@failed=0; $(call tcf-run-start-runs,$(TCF_RUN_START_PASS),PASS); \
	$(call tcf-run-start-runs,$(TCF_RUN_START_OPEN),FAIL, (open, review row D28-13)); exit $$failed

sim-eco3-run-start-bad: $(TCF_RUN_START_RELEASE12)
	@failed=0; $(call tcf-run-start-runs,$(TCF_RUN_START_FAIL),FAIL); exit $$failed

# BIST and the P = 28 peak run
# BIST against a stuck cell in each SRAM at both levels, and the peak run at P = 28, as make
# sim-faults and make sim-p28 run them on release 1.1's RTL
.PHONY: sim-eco3-faults sim-eco3-p28
sim-eco3-faults: $(TCF_TB_PROGRAM)
	$(call fault-runs,$(TCF_TB)/faults,$(TCF_TB_PROGRAM))

sim-eco3-p28: $(TCF_TB_PROGRAM_P28)
	$(call tb_run,$(TCF_TB)/p28,$(TCF_TB_PROGRAM_P28),peak_p28)
