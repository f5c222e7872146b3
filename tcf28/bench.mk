# Bench runs of tcf28 besides sign-off's

# The copy's bench on tcf28_top, built from the patched sources in build/tcf28/src
TCF28_TB := $(TCF28_BUILD)/tb
TCF28_TB_PROGRAM := $(call bench-program,$(TCF28_TB),tcf_tb)
TCF28_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(TCF28_SRC)/design.json 2>/dev/null)

$(TCF28_TB_PROGRAM): $(TCF28_SRC)/design.json $(TB_SRAM_MODELS) tools/tools.mk
	@mkdir -p $(TCF28_TB)
	$(call build-bench,$(TCF28_TB),tcf_tb,FUNCTIONAL,$(TB_SRAM_MODELS) $(TCF28_RTL) \
		$(TCF28_SRC)/tb/cells/sg13g2_slgcp_1.v $(TCF28_SRC)/tb/tcf_tb.sv)

# The runs of the copy's design.json, each as name=plusargs with commas for spaces. The
# list is read when the recipe runs, after the copy has been made.
TCF28_RUNS = $(shell python3 -c 'import json, sys; \
	runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	print(" ".join(run.split()[0].removeprefix("+test=") + "=" + run.replace(" ", ",") for run in runs))' \
	$(TCF28_SRC)/design.json)

# Tracklet stalls at the limit at P = 28: 664 cycles lose nothing, 665 and 666 lose one
# tracklet each, which a slot replaces by a chain that the model does not hold. Each run
# checks that TRACKLET_OVERFLOW reads N - 2.
TCF28_STALLS := \
	stall_inside=+test=peak_p28,+tracklet_stall=664 \
	stall_limit=+test=peak_p28,+tracklet_stall=665,+tracklets_missed=1,+tracklets_wrong=1,+first_missed=672 \
	stall_beyond=+test=peak_p28,+tracklet_stall=666,+tracklets_missed=1,+tracklets_wrong=1,+first_missed=672

# Run start, skew bound and bin errors at P = 28: lane bin starts up to 11 cycles apart start
# at the same bin, 12 apart start the earliest lane one bin late, a run start in every cycle
# of a bin at skews 5 and 11, the time-out where no common middle exists, and one lane's lost
# sample and another's lost bin_start flag followed by a restart that recovers.
TCF28_ERRORS := \
	skew_p28=+test=skew_p28 \
	bin_errors_p28=+test=bin_errors_p28 \
	late_start_p28=+test=late_start_p28 \
	arm_timeout_p28=+test=arm_timeout_p28

# Prints one verdict line per run and fails if any run fails: $(1) log folder, $(2) runs
define tcf28-runs
@mkdir -p $(1)
@failed=0; \
for run in $(2); do \
  name=$${run%%=*}; plusargs=$$(echo $${run#*=} | tr ',' ' '); \
  $(TCF28_TB_PROGRAM) $$plusargs +period_ns=7.142 > $(1)/$$name.log 2>&1; \
  verdict=$$(grep -h "^BENCH " $(1)/$$name.log | tail -n 1); \
  echo "$$name: $${verdict:-no verdict, see $(1)/$$name.log}"; \
  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
done; \
exit $$failed
endef

.PHONY: sim-tcf28 sim-tcf28-stalls sim-tcf28-errors sim-tcf28-overlap-bad
sim-tcf28: $(TCF28_TB_PROGRAM)
	$(call tcf28-runs,$(TCF28_TB)/runs,$(TCF28_RUNS))

sim-tcf28-stalls: $(TCF28_TB_PROGRAM)
	$(call tcf28-runs,$(TCF28_TB)/stalls,$(TCF28_STALLS))

sim-tcf28-errors: $(TCF28_TB_PROGRAM)
	$(call tcf28-runs,$(TCF28_TB)/errors,$(TCF28_ERRORS))

# A planted mismatch in an overlapped transfer. +plant_overlap flips the expected response of the
# first transfer that a later operation overlaps, and the run must fail on that transfer's own
# check: in core_reset_p28 a write caught by a concurrent core reset, in map_p28 a write issued
# together with a read.
TCF28_OVERLAP := $(TCF28_TB)/overlap

sim-tcf28-overlap-bad: $(TCF28_TB_PROGRAM)
	@mkdir -p $(TCF28_OVERLAP)
	@for test in core_reset_p28 map_p28; do \
	  $(TCF28_TB_PROGRAM) +test=$$test +plant_overlap +period_ns=7.142 > $(TCF28_OVERLAP)/$$test.log 2>&1; \
	  planted=$$(sed -n 's/^planted: operation \([0-9]*\),.*/\1/p' $(TCF28_OVERLAP)/$$test.log); \
	  verdict=$$(grep -h "^BENCH " $(TCF28_OVERLAP)/$$test.log | tail -n 1); \
	  case "$$verdict" in "BENCH FAIL operation $$planted, "*": response "*", expected "*) \
	    echo "$$test with operation $$planted planted: $$verdict";; \
	  *) echo "$$test did not fail on the planted operation $${planted:-(none)}: $${verdict:-no verdict}"; exit 1;; esac; \
	done

# Run start of the run control and lanes alone (tb/run_start), against the arming rule and the
# skew bound: at P = 28 on tcf28's copy, at P = 20 with bins every 28 and every 20 cycles, and on
# release 1.2's run control, where the sweep and the time-out must fail. bist_run_p28 sweeps
# mbist_start across a write of run = 1 on the whole block. pause_in_skew_p28 is a listed miss
# (review row D28-13): a pause of the front end that begins between the lanes' bin starts of
# one bin and lets 128 cycles pass before the latest lane's bin start splits the origin within
# the bound. It must fail until mended,
# and its verdict is marked open.
RUN_START_TB := $(TCF28_BUILD)/run_start
RUN_START_SOURCES = $(TCF28_SRC)/rtl/tcf_pkg.sv $(TCF28_SRC)/rtl/tcf_clock_gate.sv $(TCF28_SRC)/rtl/tcf_lane.sv \
	$(TCF28_SRC)/tb/cells/sg13g2_slgcp_1.v tb/run_start/tcf_run_start_tb.sv
RUN_START_P28 := $(call bench-program,$(RUN_START_TB)/p28,tcf_run_start_tb)
RUN_START_P20 := $(call bench-program,$(RUN_START_TB)/p20,tcf_run_start_tb)
RUN_START_RELEASE12 := $(call bench-program,$(RUN_START_TB)/release12,tcf_run_start_tb)

$(RUN_START_P28): $(TCF28_SRC)/design.json tb/run_start/tcf_run_start_tb.sv tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_run_start_tb,PADS=28,$(RUN_START_SOURCES) $(TCF28_SRC)/rtl/tcf_run_control.sv)

$(RUN_START_P20): $(TCF28_SRC)/design.json tb/run_start/tcf_run_start_tb.sv tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_run_start_tb,PADS=20,$(RUN_START_SOURCES) $(TCF28_SRC)/rtl/tcf_run_control.sv)

$(RUN_START_RELEASE12): $(TCF28_SRC)/design.json rtl/tcf_run_control.sv tb/run_start/tcf_run_start_tb.sv tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_run_start_tb,PADS=28,$(RUN_START_SOURCES) rtl/tcf_run_control.sv)

# mbist_start swept across a write of run = 1, on the whole of tcf28_top
RUN_START_BIST := $(call bench-program,$(RUN_START_TB)/bist_run,tcf_bist_run_tb)

$(RUN_START_BIST): $(TCF28_SRC)/design.json $(TB_SRAM_MODELS) tb/run_start/tcf_bist_run_tb.sv tools/tools.mk
	@mkdir -p $(@D)
	$(call build-bench,$(@D),tcf_bist_run_tb,,$(TB_SRAM_MODELS) $(TCF28_RTL) \
		$(TCF28_SRC)/tb/cells/sg13g2_slgcp_1.v tb/run_start/tcf_bist_run_tb.sv)

# name=program,plusargs and the verdict each must give
RUN_START_PASS := \
	sweep_p28=$(RUN_START_P28),+test=sweep \
	timeout_p28=$(RUN_START_P28),+test=timeout \
	bin_errors_p28=$(RUN_START_P28),+test=bin_errors \
	restart_p28=$(RUN_START_P28),+test=restart \
	reset_p28=$(RUN_START_P28),+test=reset \
	pause_short_p28=$(RUN_START_P28),+test=pause_short \
	pause_long_p28=$(RUN_START_P28),+test=pause_long \
	pause_mid_bin_p28=$(RUN_START_P28),+test=pause_mid_bin \
	sweep_p20_bins28=$(RUN_START_P20),+test=sweep,+period=28 \
	sweep_p20_bins20=$(RUN_START_P20),+test=sweep,+period=20 \
	timeout_p20=$(RUN_START_P20),+test=timeout \
	pause_short_p20=$(RUN_START_P20),+test=pause_short,+period=28 \
	bist_run_p28=$(RUN_START_BIST)
RUN_START_OPEN := \
	pause_in_skew_p28=$(RUN_START_P28),+test=pause_in_skew
RUN_START_FAIL := \
	sweep_release12=$(RUN_START_RELEASE12),+test=sweep \
	timeout_release12=$(RUN_START_RELEASE12),+test=timeout

# $(1) runs, $(2) verdict word expected, $(3) note after each verdict
define run-start-runs
for run in $(1); do \
  name=$${run%%=*}; words=$$(echo $${run#*=} | tr ',' ' '); \
  $$words > $(RUN_START_TB)/$$name.log 2>&1; \
  verdict=$$(grep -h "^BENCH " $(RUN_START_TB)/$$name.log | tail -n 1); \
  echo "$$name: $${verdict:-no verdict, see $(RUN_START_TB)/$$name.log}$(3)"; \
  case "$$verdict" in "BENCH $(2) "*) ;; *) failed=1;; esac; \
done
endef

.PHONY: sim-tcf28-run-start sim-tcf28-run-start-bad
sim-tcf28-run-start: $(RUN_START_P28) $(RUN_START_P20) $(RUN_START_BIST)
	@failed=0; $(call run-start-runs,$(RUN_START_PASS),PASS); \
	$(call run-start-runs,$(RUN_START_OPEN),FAIL, (open, review row D28-13)); exit $$failed

sim-tcf28-run-start-bad: $(RUN_START_RELEASE12)
	@failed=0; $(call run-start-runs,$(RUN_START_FAIL),FAIL); exit $$failed
