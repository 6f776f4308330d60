# FULL SIGN-OFF
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/papeete_lpm/postroute
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
SIGNOFF_CHECKS := signoff-run check-floorplan check-floorplan-final check-floorplan-selftest check-vt-final \
	check-vt-selftest scan-sim scan-selftest four-state-final four-state-selftest pins-selftest

.PHONY: signoff signoff-revisions signoff-run signoff-checks check-floorplan-final check-vt-final four-state-final

# The stages that do not read each other run side by side, each with its log under SIGNOFF_LOGS: the poison
# revision's synthesis beside the base revision's flow, and the base revision's sign-off, own checks and hand-off
# views beside the ECO's routing sessions (POISON_METAL_THREADS threads), on the cores that those leave
# (SIGNOFF_BESIDE_CORES). The poison revision's sign-off then runs alone, on SIGNOFF_ALONE_CORES. The flow and the
# routing sessions keep their fixed thread counts, so their results do not depend on these.
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_BESIDE_CORES ?= 6
SIGNOFF_ALONE_CORES ?= 13

# The poison revision is the metal-only change on the base revision's final database. It is built and judged even
# when the base revision's checks failed, and the target fails if either revision did.
signoff:
	rm -rf $(FLOW_WORK) $(REPAIR_DIR) $(POISON_DIR) $(POISON_METAL_DIR) $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	@echo "make signoff: poison-synth beside the base flow, log $(SIGNOFF_LOGS)/poison_synth.log"; \
	$(MAKE) poison-synth > $(SIGNOFF_LOGS)/poison_synth.log 2>&1 & synth=$$!; \
	$(MAKE) route && $(MAKE) postroute-repair; base=$$?; \
	wait $$synth; synth_status=$$?; \
	echo "make signoff: poison-synth exited $$synth_status"; \
	[ $$synth_status -eq 0 ] || tail -n 20 $(SIGNOFF_LOGS)/poison_synth.log; \
	if [ $$base -ne 0 ]; then echo "make signoff: failed: base flow"; exit 1; fi; \
	$(MAKE) signoff-revisions POISON_SYNTH_STATUS=$$synth_status

# Both revisions from the repaired base onwards, which a run can take up again once a later stage has changed
# (POISON_SYNTH_STATUS is the exit status of the poison revision's synthesis).
POISON_SYNTH_STATUS ?= 0
signoff-revisions:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	echo "make signoff: the base revision's checks and views beside poison-metal-eco, log $(SIGNOFF_LOGS)/base.log"; \
	{ side=""; \
	  $(MAKE) signoff-checks SIGNOFF_CORES=$(SIGNOFF_BESIDE_CORES) || side="$$side base"; \
	  $(MAKE) handoff HANDOFF_PARASITICS=build/signoff/$(LEVEL) || side="$$side base-handoff"; \
	  if [ -n "$$side" ]; then echo "base part: failed:$$side"; exit 1; fi; echo "base part: passed"; \
	} > $(SIGNOFF_LOGS)/base.log 2>&1 & checks=$$!; \
	if [ $(POISON_SYNTH_STATUS) -eq 0 ]; then $(MAKE) poison-metal-eco || failed="$$failed poison-build"; \
	else failed="$$failed poison-build"; fi; \
	wait $$checks || failed="$$failed $$(sed -n 's/^base part: failed://p' $(SIGNOFF_LOGS)/base.log)"; \
	grep '^make signoff\|^make handoff\|^handoff\|^SIGNOFF\|^FAIL\|^base part' $(SIGNOFF_LOGS)/base.log; \
	$(MAKE) poison-metal-signoff SIGNOFF_CORES=$(SIGNOFF_ALONE_CORES) || failed="$$failed poison"; \
	$(MAKE) poison-metal-arrivals || failed="$$failed poison-arrivals"; \
	$(MAKE) handoff HANDOFF_REVISION=poison HANDOFF_VARIANT=$(POISON_METAL_VARIANT) \
	  HANDOFF_PARASITICS=build/signoff/$(LEVEL)_poison || failed="$$failed poison-handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: both revisions passed"

# Every check runs even after another has failed: the sign-off run in the background, the own checks (one thread
# each) beside it.
signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	if [ -n "$(filter signoff-run,$(SIGNOFF_CHECKS))" ]; then \
	  $(MAKE) --no-print-directory signoff-run > $(SIGNOFF_LOGS)/base_signoff_run.log 2>&1 & run=$$!; fi; \
	for check in $(filter-out signoff-run,$(SIGNOFF_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check SCAN_RESULTS=$(FINAL_RESULTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$(filter signoff-run,$(SIGNOFF_CHECKS))" ]; then \
	  wait $$run || failed="$$failed signoff-run"; cat $(SIGNOFF_LOGS)/base_signoff_run.log; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: passed: $(SIGNOFF_CHECKS)"

# SIGNOFF OPEN exits 0 when every failing item is in signoff/pending. The run's figures go to runs/signoff.csv,
# which is committed with the run's record.
SIGNOFF_ARGS ?= --record

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

check-floorplan-final: | flow-home
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_ODB=$(FINAL_ODB) CHECK_STAGE=final

check-vt-final:
	CHECK_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/check_vt_share.tcl

four-state-final:
	scripts/four_state_sim.sh $(FINAL_RESULTS)/6_final.v $(FOUR_STATE_DIR)/final

# PICTURES
# The final layout's cells and macros, and the load of each GCell from the global-route guides.
IMAGE_DIR := $(BUILD)/images
.PHONY: pictures

pictures:
	@mkdir -p $(IMAGE_DIR)
	ODB=$(FINAL_ODB) SHAPES=$(IMAGE_DIR)/final.shapes openroad -no_init -exit scripts/layout_image.tcl
	klayout -zz -r scripts/layout_image.py -rd shapes=$(IMAGE_DIR)/final.shapes -rd image=$(IMAGE_DIR)/final.png
	ODB=$(FLOW_RESULTS)/5_1_grt.odb SHAPES=$(IMAGE_DIR)/congestion.shapes openroad -no_init -exit scripts/congestion_map.tcl
	klayout -zz -r scripts/layout_image.py -rd shapes=$(IMAGE_DIR)/congestion.shapes -rd image=$(IMAGE_DIR)/congestion.png
