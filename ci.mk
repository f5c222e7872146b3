# Continuous integration, the test command of the README: make ci

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-signoff ci-signoff-eco2 ci-signoff-eco3 ci-model ci-sim-p28 ci-sim-faults ci-sim-eco2 ci-checks ci-signoff-tcf28 \
	ci-sim-tcf28 ci-flow-tcf28 ci-sim-eco3

# The first sign-off groups on the sources: lock, design, bench, coverage and mutants, for release
# 1.1's sources and for the patched copies of releases 1.2 and 1.3
CI_SOURCE_GROUPS := lock,design,bench,coverage,mutants

ci-signoff:
	@mkdir -p $(CI_OUT)
	signoff run signoff/tcf_eco1.toml --only $(CI_SOURCE_GROUPS) --out $(CI_OUT)/signoff \
		> $(CI_OUT)/signoff.log 2>&1 || { tail -40 $(CI_OUT)/signoff.log; exit 1; }
	@tail -3 $(CI_OUT)/signoff.log

ci-signoff-eco2: eco2-src
	@mkdir -p $(CI_OUT)
	signoff run signoff/tcf_eco2.toml --only $(CI_SOURCE_GROUPS) --out $(CI_OUT)/signoff_eco2 \
		> $(CI_OUT)/signoff_eco2.log 2>&1 || { tail -40 $(CI_OUT)/signoff_eco2.log; exit 1; }
	@tail -3 $(CI_OUT)/signoff_eco2.log

# The same groups for release 1.3's copy, with its extra bench of the run start at P = 20
ci-signoff-eco3: eco3-src
	@mkdir -p $(CI_OUT)
	signoff run signoff/tcf_eco3.toml --only $(CI_SOURCE_GROUPS) --out $(CI_OUT)/signoff_eco3 \
		> $(CI_OUT)/signoff_eco3.log 2>&1 || { tail -40 $(CI_OUT)/signoff_eco3.log; exit 1; }
	@tail -3 $(CI_OUT)/signoff_eco3.log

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

# The model's own checks on hand-worked cases, in release 1.2's sources and in the copies of
# tcf28 and release 1.3, whose generators must also reproduce the committed cases at P = 28 and
# release 1.3's cases at P = 20 (the latter check also on its bad input)
ci-model: tcf28-src eco3-src
	python3 model/test_model.py
	cd $(TCF28_SRC)/model && python3 test_model.py
	cd $(ECO3_SRC)/model && python3 test_model.py
	$(MAKE) --no-print-directory check-cases-tcf28
	$(MAKE) --no-print-directory check-cases-eco3 check-cases-eco3-bad

ci-sim-p28: sim-p28

# BIST against a stuck cell in each SRAM at both levels
ci-sim-faults: sim-faults

# The patched copy's own runs: stalls of the tracklet stream and the review's cases
ci-sim-eco2: sim-eco2 sim-eco2-bad

# Release 1.3's copy at P = 20: sign-off's twelve runs on its own cases, the run-start cases, a
# planted mismatch in an overlapped transfer, and the run control and lanes alone, with the late
# start, the time-out and the phase sweep also failing on release 1.2's run control (about 2 min)
ci-sim-eco3: sim-eco3 sim-eco3-errors sim-eco3-errors-bad sim-eco3-overlap-bad sim-eco3-run-start \
	sim-eco3-run-start-bad

# The project's own checks on the placed netlist, and each of them on its bad input. The placed
# netlist has the chains stage's chains, while release 1.3, the default, reads the chain report of
# its ECO layout, which CI does not build; so they run as for release 1.2, as before release 1.3.
ci-checks: flow-ci
	$(MAKE) --no-print-directory RELEASE=1.2 check-xprop check-scan check-mbist-netlist check-bad

ci: ci-model ci-signoff ci-signoff-eco2 ci-signoff-eco3 ci-sim-p28 ci-sim-faults ci-sim-eco2 ci-sim-eco3 flow-ci ci-checks \
	ci-signoff-tcf28 ci-sim-tcf28 ci-flow-tcf28
	@echo "ci: model, sign-off groups of releases 1.1 to 1.3 and of tcf28, P = 28 peak run, BIST fault runs, stall runs, release 1.3's and tcf28's own runs, flow through placement of tcf and tcf28, and own checks passed"
