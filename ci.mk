# Continuous integration, the test command of the README: make ci

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-signoff ci-model ci-sim-p28 ci-sim-faults ci-checks

# The first sign-off groups on the sources: lock, design, bench, coverage and mutants
ci-signoff:
	@mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff \
		> $(CI_OUT)/signoff.log 2>&1 || { tail -40 $(CI_OUT)/signoff.log; exit 1; }
	@tail -3 $(CI_OUT)/signoff.log

# The model's own checks on hand-worked cases
ci-model:
	python3 model/test_model.py

ci-sim-p28: sim-p28

# BIST against a stuck cell in each SRAM at both levels
ci-sim-faults: sim-faults

# The project's own checks on the placed netlist, and each of them on its bad input
ci-checks: flow-ci
	$(MAKE) --no-print-directory check-xprop check-scan check-mbist-netlist check-bad

ci: ci-model ci-signoff ci-sim-p28 ci-sim-faults flow-ci ci-checks
	@echo "ci: model, sign-off groups, P = 28 peak run, BIST fault runs, flow through placement and own checks passed"
