# Derivative tcf28: the block at 28 pads per lane
#
# Release 2.2's sources are release 1.2's: release 1.1's RTL, bench and model
# with the patches of eco/eco2 applied whole, plus the wrapper tcf28_top
# (tcf28/rtl/tcf28_top.sv) and the patches of tcf28/patches, which name the
# wrapper as the top and run the bench at P = 28, and last those of fix/. The
# copy lies in build/tcf28/src, and its design.json names the copy's own files.
# rtl/ and eco/eco2 stay as they are.
#
# The layout goes through the same flow as tcf, with BLOCK=tcf28 (Makefile):
# its own build folder, flow/tcf28.tcl after flow/settings.tcl, and
# signoff/tcf28.toml. The targets tcf28-NAME run make NAME for tcf28 once the
# copy is up to date, for instance make tcf28-place or make tcf28-signoff.

TCF28_BUILD := build/tcf28
TCF28_SRC := $(TCF28_BUILD)/src
TCF28_PATCHES := $(sort $(wildcard eco/eco2/*.patch)) $(sort $(wildcard tcf28/patches/*.patch)) $(FIX_PATCHES)
TCF28_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/*/*.v model/*.py tcf28/rtl/*.sv))

.PHONY: tcf28-src

tcf28-src: $(TCF28_SRC)/design.json

$(TCF28_BUILD)/src.sha: $(TCF28_COPIED) $(TCF28_PATCHES) scripts/eco_design.py .FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out .FORCE,$^) > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ECO 2's patches first, in name order, then tcf28's, then the fix
$(TCF28_SRC)/design.json: $(TCF28_BUILD)/src.sha
	rm -rf $(TCF28_SRC) && mkdir -p $(TCF28_SRC)
	tar cf - $(TCF28_COPIED) | tar xf - -C $(TCF28_SRC)
	@for patch in $(TCF28_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(TCF28_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --design $(TCF28_SRC)/design.json --prefix $(TCF28_SRC)

# The cases at P = 28 come from the copy's generator and model, which arm the lanes as
# tcf28's run control does. tcf's own cases stay those of model/gen_cases.py.
TCF28_CASES = $(shell cd $(TCF28_SRC)/model && python3 -c 'import gen_cases; \
	print(" ".join(name for name in gen_cases.TESTS if name.endswith("_p28")))')

.PHONY: cases-tcf28 check-cases-tcf28
cases-tcf28: tcf28-src
	cd $(TCF28_SRC)/model && python3 test_model.py
	cd $(TCF28_SRC)/model && python3 gen_cases.py --output $(CURDIR)/tests/cases $(TCF28_CASES)

# The committed cases at P = 28 must be exactly what the copy's generator writes.
check-cases-tcf28: tcf28-src
	rm -rf $(TCF28_BUILD)/cases && mkdir -p $(TCF28_BUILD)/cases
	cd $(TCF28_SRC)/model && python3 gen_cases.py --output $(CURDIR)/$(TCF28_BUILD)/cases \
		$(TCF28_CASES) > /dev/null
	@for name in $(TCF28_CASES); do \
		diff -rq $(TCF28_BUILD)/cases/$$name tests/cases/$$name || exit 1; \
	done
	@echo "check-cases-tcf28: the P = 28 cases are those of the copy's generator"

# Any target of the Makefile for tcf28, from the default block
ifeq ($(BLOCK),tcf)
tcf28-%: tcf28-src
	$(MAKE) --no-print-directory BLOCK=tcf28 $*
endif

# Bench runs of tcf28 besides sign-off's
include tcf28/bench.mk
