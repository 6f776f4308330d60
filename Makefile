SHELL := /bin/bash
.DEFAULT_GOAL := test
export TMPDIR := /tmp
CONFIG := signoff/papeete_lpm.toml
SIGNOFF_CORES ?= 8

.PHONY: test early signoff ci

include $(sort $(wildcard mk/*.mk))

# FUNCTIONAL CHECKS (the test command of the README)
test:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/test

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

ci: test flow-ci early check-floorplan check-floorplan-selftest check-vt check-vt-selftest four-state four-state-selftest \
	eco-near-test

# VT MIX OF THE PLACED DATABASE
.PHONY: check-vt check-vt-selftest
check-vt:
	CHECK_ODB=$(PLACED_ODB) openroad -no_init -exit scripts/check_vt_share.tcl

# A bar of 5% must fail on the same database.
check-vt-selftest:
	@if CHECK_ODB=$(PLACED_ODB) VT_LIMIT_PCT=5 openroad -no_init -exit scripts/check_vt_share.tcl; then \
	  echo "check_vt_share.tcl passed an SLVT share above a 5% bar"; exit 1; fi
	@echo "check_vt_share.tcl fails on a 5% bar, as it must"
