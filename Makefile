SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR := /tmp

# SPEED GRADE
# GRADE=1200 builds and judges the 1.2 GHz grade under build/grade1200, from the same RTL. Without it, every path is
# that of the 1.06 GHz grade.
GRADE ?=
$(if $(filter-out 1200,$(GRADE)),$(error GRADE is empty for 1.06 GHz or 1200 for 1.2 GHz, not $(GRADE)))
BUILD := build$(if $(GRADE),/grade$(GRADE))
LEVEL := papeete_lpm$(if $(GRADE),_$(GRADE))
CORE_PERIOD_NS := $(if $(GRADE),0.833,0.943)
CONFIG := signoff/$(LEVEL).toml
SIGNOFF_CORES ?= 8

.PHONY: test early signoff ci ci-base ci-grade

include $(sort $(wildcard mk/*.mk))

# FUNCTIONAL CHECKS (the test command of the README)
test:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# The 1.2 GHz grade's functional checks, flow through global placement and early sign-off run beside the 1.06 GHz
# grade's checks.
CI_GRADE_LOG := build/grade1200/ci.log

ci:
	@mkdir -p $(dir $(CI_GRADE_LOG))
	@$(MAKE) --no-print-directory ci-grade GRADE=1200 > $(CI_GRADE_LOG) 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-base; base=$$?; \
	wait $$grade; grade_status=$$?; \
	echo "ci: the 1.2 GHz grade's log, $(CI_GRADE_LOG)"; cat $(CI_GRADE_LOG); \
	[ $$base -eq 0 ] || { echo "ci: failed: the 1.06 GHz grade"; exit 1; }; \
	[ $$grade_status -eq 0 ] || { echo "ci: failed: the 1.2 GHz grade"; exit 1; }; \
	echo "ci: both grades passed"

# Each grade's functional checks cover both revisions: the test command, and the poison revision's sources built from
# the patches of eco/ with its bench, coverage and mutants (poison-test).
ci-base: test poison-test flow-ci early check-floorplan check-floorplan-selftest check-vt check-vt-selftest four-state \
	four-state-selftest eco-near-test

ci-grade: test poison-test flow-ci early check-floorplan check-vt pins-from-file-test design-grade-check \
	design-grade-selftest hold-extra-test

# VT MIX OF THE PLACED DATABASE
.PHONY: check-vt check-vt-selftest
check-vt:
	CHECK_ODB=$(PLACED_ODB) openroad -no_init -exit scripts/check_vt_share.tcl

# A bar of 1%, below the share of the placed and of the final database, must fail on the same database.
check-vt-selftest:
	@if CHECK_ODB=$(PLACED_ODB) VT_LIMIT_PCT=1 openroad -no_init -exit scripts/check_vt_share.tcl; then \
	  echo "check_vt_share.tcl passed an SLVT share above a 1% bar"; exit 1; fi
	@echo "check_vt_share.tcl fails on a 1% bar, as it must"
