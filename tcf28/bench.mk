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

# The twelve runs of the copy's design.json, named after their cases
TCF28_TESTS := peak_p28 random_p28 map_p28 core_reset_p28 axi_reset_p28 stop_p28 restart_p28 mbist_p28 \
	shapes_p28 tracklets_p28 backlog_p28 peak_span_p28
TB_PLUSARGS_peak_p28 := +tracklet_stall=500
TB_PLUSARGS_mbist_p28 := +sram_faults=rotate

.PHONY: sim-tcf28 sim-tcf28-stalls
sim-tcf28: $(TCF28_TB_PROGRAM)
	$(call tb_run,$(TCF28_TB),$(TCF28_TB_PROGRAM),$(TCF28_TESTS))

# Tracklet stalls at the limit measured on release 1.2's RTL at P = 28: 664 cycles lose
# nothing, 666 lose one tracklet (eco.mk's ECO2_STALLS_P28). Each run checks that
# TRACKLET_OVERFLOW reads N - 2.
TCF28_STALLS := \
	inside=+test=peak_p28,+tracklet_stall=664 \
	beyond=+test=peak_p28,+tracklet_stall=666,+tracklets_missed=1,+tracklets_wrong=1,+first_missed=672

sim-tcf28-stalls: $(TCF28_TB_PROGRAM)
	@mkdir -p $(TCF28_TB)/stalls
	@failed=0; \
	for run in $(TCF28_STALLS); do \
	  name=$${run%%=*}; plusargs=$$(echo $${run#*=} | tr ',' ' '); \
	  $(TCF28_TB_PROGRAM) $$plusargs +period_ns=7.142 > $(TCF28_TB)/stalls/$$name.log 2>&1; \
	  verdict=$$(grep -h "^BENCH " $(TCF28_TB)/stalls/$$name.log | tail -n 1); \
	  echo "stall_$$name: $${verdict:-no verdict, see $(TCF28_TB)/stalls/$$name.log}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
