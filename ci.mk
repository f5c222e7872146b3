# Continuous integration, the test command of the README: make ci

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-sim-builder ci-checks-tcf28 ci-signoff ci-model ci-sim-p28 ci-sim-faults ci-sim-eco2 ci-checks ci-signoff-tcf28 ci-sim-tcf28 \
	ci-flow-tcf28 ci-sim-eco3

# The first sign-off groups on the sources: lock, design, bench, coverage and mutants, for tcf's
# copy at release 1.5 with its extra benches
CI_SOURCE_GROUPS := lock,design,bench,coverage,mutants

ci-signoff: eco3-src
	@mkdir -p $(CI_OUT)
	signoff run signoff/tcf.toml --only $(CI_SOURCE_GROUPS) --out $(CI_OUT)/signoff \
		> $(CI_OUT)/signoff.log 2>&1 || { tail -40 $(CI_OUT)/signoff.log; exit 1; }
	@tail -3 $(CI_OUT)/signoff.log

# tcf28: the same groups on its copy of the sources, and its flow through placement with the
# floorplan check, the equivalence proof and the early sign-off of its placed layout
ci-signoff-tcf28: tcf28-src
	@mkdir -p $(CI_OUT)
	signoff run signoff/tcf28.toml --only $(CI_SOURCE_GROUPS) --out $(CI_OUT)/signoff_tcf28 \
		> $(CI_OUT)/signoff_tcf28.log 2>&1 || { tail -40 $(CI_OUT)/signoff_tcf28.log; exit 1; }
	@tail -3 $(CI_OUT)/signoff_tcf28.log

ci-flow-tcf28: tcf28-place tcf28-timing tcf28-check-floorplan tcf28-equiv tcf28-early

# tcf28's own runs: the stalls at the limit, the run starts, skew bound and bin errors, a
# planted mismatch in an overlapped transfer, which must fail on that transfer, and the run
# control and lanes alone, which must also fail on release 1.2's run control (about 20 s)
ci-sim-tcf28: sim-tcf28-stalls sim-tcf28-errors sim-tcf28-overlap-bad sim-tcf28-run-start \
	sim-tcf28-run-start-bad

# The model's own checks on hand-worked cases in both copies, whose generators must also
# reproduce the committed cases at P = 28 and tcf's _eco3 cases at P = 20 (the latter check
# also on its bad input)
ci-model: tcf28-src eco3-src
	cd $(TCF28_SRC)/model && python3 test_model.py
	cd $(TCF_SRC)/model && python3 test_model.py
	$(MAKE) --no-print-directory check-cases-tcf28
	$(MAKE) --no-print-directory check-cases-eco3 check-cases-eco3-bad

# The P = 28 peak run of tcf_top's copy
ci-sim-p28: sim-eco3-p28

# BIST against a stuck cell in each SRAM at both levels, on tcf's copy
ci-sim-faults: sim-eco3-faults

# tcf's stall runs and the review's stall cases, and the same benches failing on release 1.1's RTL
ci-sim-eco2: sim-eco2 sim-eco2-bad

# tcf's copy at P = 20: sign-off's twelve runs on its own cases, the run-start cases, a planted
# mismatch in an overlapped transfer, and the run control and lanes alone, with the late start,
# the time-out and the phase sweep also failing on release 1.2's run control (about 2 min)
ci-sim-eco3: sim-eco3 sim-eco3-errors sim-eco3-errors-bad sim-eco3-overlap-bad sim-eco3-run-start \
	sim-eco3-run-start-bad

# The project's own checks on tcf's placed netlist and chain report, and each of them on its
# bad input
ci-checks: flow-ci
	$(MAKE) --no-print-directory check-xprop check-scan check-mbist-netlist check-bad

# The builder bench on both blocks: bin ages of sparse rows, late points and waiting groups, and a stop
# in a silent front end, each run also failing on the sources without fix/ (about 1 min)
ci-sim-builder: sim-builder sim-builder-bad

# tcf28's own checks on its placed netlist, after its flow: the four-state reset check and its bad input
ci-checks-tcf28: ci-flow-tcf28
	$(MAKE) --no-print-directory tcf28-check-xprop tcf28-check-xprop-bad

ci: ci-model ci-signoff ci-sim-p28 ci-sim-faults ci-sim-eco2 ci-sim-eco3 ci-sim-builder flow-ci ci-checks \
	ci-signoff-tcf28 ci-sim-tcf28 ci-flow-tcf28 ci-checks-tcf28
	@echo "ci: model, sign-off groups of tcf and tcf28, P = 28 peak run, BIST fault runs, stall runs, tcf's and tcf28's own runs, builder bench, flow through placement of tcf and tcf28, and own checks passed"
