# FULL SIGN-OFF
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/papeete_lpm/postroute
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
SIGNOFF_CHECKS := signoff-run check-floorplan check-floorplan-final check-floorplan-selftest check-vt-final \
	check-vt-selftest scan-sim scan-selftest four-state-final four-state-selftest

.PHONY: signoff signoff-run signoff-checks check-floorplan-final check-vt-final four-state-final

# The poison revision is the metal-only change on the base revision's final database. It is built and judged even
# when the base revision's checks failed, and the target fails if either revision did.
signoff:
	rm -rf $(FLOW_WORK) $(REPAIR_DIR) $(POISON_DIR) $(POISON_METAL_DIR)
	$(MAKE) route
	$(MAKE) postroute-repair
	@failed=""; \
	$(MAKE) signoff-checks || failed="$$failed base"; \
	$(MAKE) handoff HANDOFF_PARASITICS=build/signoff/papeete_lpm || failed="$$failed base-handoff"; \
	$(MAKE) poison-synth && $(MAKE) poison-metal-eco || failed="$$failed poison-build"; \
	$(MAKE) poison-metal-signoff || failed="$$failed poison"; \
	$(MAKE) poison-metal-arrivals || failed="$$failed poison-arrivals"; \
	$(MAKE) handoff HANDOFF_REVISION=poison HANDOFF_VARIANT=$(POISON_METAL_VARIANT) \
	  HANDOFF_PARASITICS=build/signoff/papeete_lpm_poison || failed="$$failed poison-handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: both revisions passed"

# Every check runs even after another has failed.
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_RESULTS=$(FINAL_RESULTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the sign-off run and every own check passed"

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
IMAGE_DIR := build/images
.PHONY: pictures

pictures:
	@mkdir -p $(IMAGE_DIR)
	ODB=$(FINAL_ODB) SHAPES=$(IMAGE_DIR)/final.shapes openroad -no_init -exit scripts/layout_image.tcl
	klayout -zz -r scripts/layout_image.py -rd shapes=$(IMAGE_DIR)/final.shapes -rd image=$(IMAGE_DIR)/final.png
	ODB=$(FLOW_RESULTS)/5_1_grt.odb SHAPES=$(IMAGE_DIR)/congestion.shapes openroad -no_init -exit scripts/congestion_map.tcl
	klayout -zz -r scripts/layout_image.py -rd shapes=$(IMAGE_DIR)/congestion.shapes -rd image=$(IMAGE_DIR)/congestion.png
