# HAND-OFF VIEWS
HANDOFF_REVISION ?= base
HANDOFF_VARIANT ?= postroute
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/asap7/papeete_lpm/$(HANDOFF_VARIANT)
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
# A database outside the variant's results needs its own extraction, a folder written by
# signoff run --only parasitics --out.
HANDOFF_PARASITICS ?=
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_REPORT_PORTS ?= rs_valid rs_value[0] lk_ready cp_valid ring_out_valid lk_valid lk_key[0] up_valid ring_in_valid

HANDOFF_DIR = $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK = $(BUILD)/handoff/work/$(HANDOFF_REVISION)
HANDOFF_SIGNOFF = $(or $(HANDOFF_PARASITICS),$(HANDOFF_WORK)/signoff)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LIBS_SS := WC_NLDM_LIB_FILES
HANDOFF_LIBS_TT := TC_NLDM_LIB_FILES
HANDOFF_LIBS_FF := BC_NLDM_LIB_FILES

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/papeete_lpm,.gds .lef .v _physical.v \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

# One OpenROAD session in the flow's environment, with its log in the work folder
handoff_session = $(ORFS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(abspath $(HANDOFF_WORK)/logs) run \
	RUN_SCRIPT=scripts/handoff_$(1).tcl RUN_LOG_NAME_STEM=$(2) HANDOFF_ODB=$(HANDOFF_ODB) \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
handoff_failed = { tail -n 20 $(HANDOFF_WORK)/logs/$(1).log; echo "handoff: session $(1) failed"; exit 1; }

.PHONY: handoff handoff-check handoff-physical-selftest

handoff: handoff-check handoff-physical-selftest

# GDS
$(HANDOFF_DIR)/papeete_lpm.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
# The logical netlist must equal the one that the flow wrote with the database.
$(HANDOFF_DIR)/papeete_lpm.lef $(HANDOFF_DIR)/papeete_lpm.v $(HANDOFF_DIR)/papeete_lpm_physical.v &: $(HANDOFF_ODB) \
		$(HANDOFF_NETLIST) scripts/handoff_views.tcl | flow-home
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	$(call handoff_session,views,views) HANDOFF_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS)' \
	  HANDOFF_LEF=$(HANDOFF_DIR)/papeete_lpm.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/papeete_lpm.v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/papeete_lpm_physical.v > /dev/null || $(call handoff_failed,views)
	@cmp -s $(HANDOFF_DIR)/papeete_lpm.v $(HANDOFF_NETLIST) || { rm -f $(HANDOFF_DIR)/papeete_lpm.v; \
	  echo "handoff: the netlist written from $(HANDOFF_ODB) differs from $(HANDOFF_NETLIST)"; exit 1; }

# PARASITICS
# Sign-off extracts the database of its configuration's variant, so a database from elsewhere needs its own folder.
$(HANDOFF_WORK)/signoff/parasitics/SS.spef $(HANDOFF_WORK)/signoff/parasitics/TT.spef \
		$(HANDOFF_WORK)/signoff/parasitics/FF.spef &: $(HANDOFF_ODB)
	@test "$(abspath $(HANDOFF_ODB))" = "$(abspath $(HANDOFF_RESULTS)/6_final.odb)" || { \
	  echo "handoff: sign-off would extract $(HANDOFF_RESULTS), not $(HANDOFF_ODB): set HANDOFF_PARASITICS"; exit 1; }
	signoff run $(CONFIG) -j $(HANDOFF_THREADS) --only parasitics -D variant=$(HANDOFF_VARIANT) \
	  --out $(HANDOFF_WORK)/signoff

$(HANDOFF_DIR)/papeete_lpm_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# The SDC of each mode is written as sign-off reads it at SS, where the port delays take their reference register.
# The clock periods of the session go beside it for the read-back.
$(HANDOFF_DIR)/papeete_lpm_%.sdc $(HANDOFF_WORK)/%.clocks: flow/sdc/$(LEVEL)_%.sdc $(HANDOFF_ODB) \
		$(HANDOFF_DIR)/papeete_lpm_SS.spef scripts/handoff_timing.tcl | flow-home
	mkdir -p $(HANDOFF_WORK)/logs
	$(call handoff_session,timing,sdc_$*) HANDOFF_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(MACRO_LIBS)' \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/papeete_lpm_SS.spef HANDOFF_MODE=$* HANDOFF_CORNER=SS HANDOFF_SDC_IN=$< \
	  HANDOFF_SDC_OUT=$@ HANDOFF_CLOCKS=$(HANDOFF_WORK)/$*.clocks HANDOFF_REPORT_PORTS= > /dev/null \
	  || $(call handoff_failed,sdc_$*)

# LIBERTY
# write_timing_model counts the clock port's driving cell into every arc, so the models are timed without it. The
# filter must take out exactly one line, or the SDC has changed and the filter needs a look.
$(HANDOFF_WORK)/papeete_lpm_func_undriven.sdc: flow/sdc/$(LEVEL)_func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.tmp || true
	@test $$(($$(wc -l < $<) - $$(wc -l < $@.tmp))) -eq 1 || { \
	  echo "handoff: expected one set_driving_cell line in $<"; rm $@.tmp; exit 1; }
	mv $@.tmp $@

# Each corner is written in a session of its own, because with several corners loaded every model would get the
# slow clock-to-output. The models are of mode func.
$(HANDOFF_DIR)/papeete_lpm_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/papeete_lpm_%.spef \
		$(HANDOFF_WORK)/papeete_lpm_func_undriven.sdc scripts/handoff_timing.tcl | flow-home
	mkdir -p $(HANDOFF_WORK)/logs
	$(call handoff_session,timing,liberty_$*) HANDOFF_LIB_FILES='$$($(HANDOFF_LIBS_$*)) $$(MACRO_LIBS)' \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/papeete_lpm_$*.spef HANDOFF_MODE=func HANDOFF_CORNER=$* \
	  HANDOFF_SDC_IN=$(HANDOFF_WORK)/papeete_lpm_func_undriven.sdc HANDOFF_LIBERTY=$@ \
	  HANDOFF_REPORT_PORTS='$(HANDOFF_REPORT_PORTS)' > /dev/null || $(call handoff_failed,liberty_$*)

# READ-BACK
# Every check runs even after another has failed. The abstract, the models and the netlist must have the same
# signal ports, and each faster corner's model a shorter clock-to-output at every output.
handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/%.clocks) | flow-home
	@mkdir -p $(HANDOFF_WORK)/logs
	@rm -f $(HANDOFF_WORK)/*.ports $(HANDOFF_WORK)/netlist.cells $(HANDOFF_WORK)/logs/check_*.log
	@failed=""; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "FAIL $$view is missing or empty"; failed="$$failed files"; }; \
	done; \
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_DIR)/papeete_lpm.gds $(HANDOFF_DIR)/papeete_lpm.lef \
	  > $(HANDOFF_WORK)/logs/check_gds.log 2>&1 || failed="$$failed gds"; \
	for check in lef liberty netlist physical sdc:func sdc:shift; do \
	  $(call handoff_session,check,check_$${check/:/_}) HANDOFF_CHECK=$${check%:*} HANDOFF_MODE=$${check#*:} \
	    HANDOFF_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS)' > /dev/null 2>&1 || failed="$$failed $$check"; \
	done; \
	for ports in netlist liberty_SS liberty_TT liberty_FF; do \
	  if ! cmp -s $(HANDOFF_WORK)/lef.ports $(HANDOFF_WORK)/$$ports.ports; then \
	    echo "FAIL the signal ports of the abstract and of $$ports differ"; failed="$$failed ports"; fi; \
	done; \
	python3 scripts/handoff_liberty_table.py --ports '$(HANDOFF_REPORT_PORTS)' \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/papeete_lpm_$(corner).lib) \
	  > $(HANDOFF_WORK)/liberty_table.md || failed="$$failed corners"; \
	grep -h '^FAIL\|^Error\|^\[ERROR\|^GDS:\|^LEF:\|^Liberty\|^Netlist:\|^SPEF\|^SDC\|^Physical\|^Hand-off check' \
	  $(HANDOFF_WORK)/logs/check_*.log; \
	cat $(HANDOFF_WORK)/liberty_table.md; \
	stat -c '%s %n' $(HANDOFF_VIEWS); \
	if [ -n "$$failed" ]; then echo "handoff $(HANDOFF_REVISION): failed:$$failed"; exit 1; fi; \
	echo "handoff $(HANDOFF_REVISION): every view in $(HANDOFF_DIR) reads back"

# SELF-TEST OF THE PHYSICAL READ-BACK
# The revision's physical netlist without one scan flop must fail the comparison with the logical netlist.
HANDOFF_SELFTEST_CELL ?= \u_ingress.issue$$_SDFF_PP0_
HANDOFF_SELFTEST_DIR = $(BUILD)/handoff/selftest/$(HANDOFF_REVISION)

handoff-physical-selftest: handoff-check | flow-home
	@rm -rf $(HANDOFF_SELFTEST_DIR) && mkdir -p $(HANDOFF_SELFTEST_DIR)/logs
	cp $(HANDOFF_WORK)/netlist.cells $(HANDOFF_SELFTEST_DIR)/
	python3 tests/cases/edit_netlist.py $(HANDOFF_DIR)/papeete_lpm_physical.v \
	  $(HANDOFF_SELFTEST_DIR)/papeete_lpm_physical.v remove '$(HANDOFF_SELFTEST_CELL)'
	@$(ORFS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(abspath $(HANDOFF_SELFTEST_DIR)/logs) run \
	  RUN_SCRIPT=scripts/handoff_check.tcl RUN_LOG_NAME_STEM=check_physical HANDOFF_CHECK=physical \
	  HANDOFF_MODE=physical HANDOFF_DIR=$(HANDOFF_SELFTEST_DIR) HANDOFF_WORK=$(HANDOFF_SELFTEST_DIR) \
	  HANDOFF_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS)' > /dev/null 2>&1; status=$$?; \
	grep -h '^FAIL\|^Physical' $(HANDOFF_SELFTEST_DIR)/logs/check_physical.log; \
	if [ $$status -eq 0 ]; then echo "handoff-physical-selftest: passed without the cell, expected a failure"; exit 1; fi; \
	grep -q '^FAIL 1 cells of the logical netlist are not in the physical one' \
	  $(HANDOFF_SELFTEST_DIR)/logs/check_physical.log || { \
	  echo "handoff-physical-selftest: failed for another reason than the missing cell"; exit 1; }; \
	echo "handoff-physical-selftest: the physical netlist without one cell failed the read-back, as expected"
