# POISON REVISION SOURCES
POISON_DIR := $(BUILD)/poison
POISON_SRC := $(POISON_DIR)/src
POISON_CONFIG := signoff/$(LEVEL)_poison.toml
POISON_ALL_LAYERS_CONFIG := signoff/papeete_lpm_poison_all_layers.toml
# Later patches build on earlier ones, so they are applied in name order.
POISON_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: poison-src poison-test

# A speed grade's copy takes the patched design.json to the grade's period. The patch names the files of the 1.06 GHz
# copy, so they are moved to the grade's copy.
poison_grade_design = python3 scripts/grade_design.py $(POISON_SRC)/design.json --period-ns $(CORE_PERIOD_NS) --grade $(GRADE) \
	--move build/poison/src $(POISON_SRC) --output $(POISON_SRC)/design.json

poison-src:
	rm -rf $(POISON_SRC)
	mkdir -p $(POISON_SRC)
	cp -r rtl model tb tests design.json $(POISON_SRC)/
	for patch in $(POISON_PATCHES); do \
	  patch -p1 -s -N -d $(POISON_SRC) --no-backup-if-mismatch -r - < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(if $(GRADE),$(poison_grade_design))

# FUNCTIONAL CHECKS OF THE POISON REVISION
# The poison revision's part of the test command, which CI runs at each grade.
poison-test: poison-src
	signoff run $(POISON_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/poison-test

# POISON REVISION SYNTHESIS
# The copy is synthesized with the base revision's settings, so that equivalence compares the ECO's layout with the
# netlist of the changed RTL. Only the source files differ.
POISON_VARIANT := poison
POISON_RESULTS = $(FLOW_WORK)/results/asap7/papeete_lpm/$(POISON_VARIANT)
POISON_VERILOG := $(addprefix $(POISON_SRC)/,rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: poison-synth

poison-synth: poison-src | flow-home
	rm -rf $(POISON_RESULTS)/1_* $(FLOW_WORK)/logs/asap7/papeete_lpm/$(POISON_VARIANT)/1_*
	$(ORFS) FLOW_VARIANT=$(POISON_VARIANT) VERILOG_FILES="$(POISON_VERILOG)" synth

# ALL-LAYER ECO
# The poison change of release 1.0, kept as the fallback of the metal-only change (mk/poison_metal.mk).
# flow/scripts/poison_eco.tcl edits the base revision's final database and routes what changed. Its result is the
# fill stage of the variant poison, from which the flow's final report and GDS steps make the final design.
POISON_START ?= $(FLOW_WORK)/results/asap7/papeete_lpm/postroute
POISON_ECO = $(ORFS) run RUN_SCRIPT=flow/scripts/poison_eco.tcl RUN_LOG_NAME_STEM=5_4_poison_eco \
	ECO_IN_ODB=$(POISON_START)/6_final.odb

.PHONY: poison-eco poison-logic

poison-eco: | flow-home
	mkdir -p $(POISON_RESULTS)
	cp $(POISON_START)/5_route.sdc $(POISON_START)/6_1_fill.sdc $(POISON_RESULTS)/
	$(POISON_ECO) FLOW_VARIANT=$(POISON_VARIANT) ECO_OUT_ODB=$(POISON_RESULTS)/6_1_fill.odb ECO_ROUTE=1
	$(ORFS) FLOW_VARIANT=$(POISON_VARIANT) do-6_final.sdc do-6_report do-gds

# The same edits without legalization or routing, written straight as the final database of a scratch variant, so
# that equivalence can be proved in minutes.
POISON_LOGIC_VARIANT := poison_logic

poison-logic: | flow-home
	mkdir -p $(FLOW_WORK)/results/asap7/papeete_lpm/$(POISON_LOGIC_VARIANT)
	$(POISON_ECO) FLOW_VARIANT=$(POISON_LOGIC_VARIANT) ECO_ROUTE=0 \
	  ECO_OUT_ODB=$(FLOW_WORK)/results/asap7/papeete_lpm/$(POISON_LOGIC_VARIANT)/6_final.odb
	signoff run $(POISON_ALL_LAYERS_CONFIG) -j $(SIGNOFF_CORES) --only equiv -D variant=$(POISON_LOGIC_VARIANT) \
	  --out $(BUILD)/signoff/poison-logic

# SIGN-OFF OF THE ALL-LAYER ECO
# The whole sign-off with the all-layer configuration and the project's own checks on the revision's final database.
# It reads what poison-synth and poison-eco wrote and runs no flow stage. Every check runs even after another has
# failed, and the target fails if any of them failed.
POISON_FINAL_ODB = $(POISON_RESULTS)/6_final.odb
POISON_CHECKS := signoff-run check-floorplan-final check-floorplan-selftest check-vt-final check-vt-selftest \
	scan-sim scan-selftest four-state-final four-state-selftest

.PHONY: poison-signoff

poison-signoff: poison-src
	@failed=""; \
	for check in $(POISON_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CONFIG=$(POISON_ALL_LAYERS_CONFIG) FINAL_RESULTS=$(POISON_RESULTS) \
	    PLACED_ODB=$(POISON_FINAL_ODB) SCAN_RESULTS=$(POISON_RESULTS) FOUR_STATE_RESULTS=$(POISON_RESULTS) \
	    SCAN_DIR=$(BUILD)/scan/poison FOUR_STATE_DIR=$(BUILD)/four_state/poison || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make poison-signoff: failed:$$failed"; exit 1; fi; \
	echo "make poison-signoff: the sign-off run and every own check passed"

# PICTURE OF THE CHANGE
# Cells that the ECO added, moved or resized and every net whose wire changed, over the dimmed base layout.
.PHONY: poison-picture

poison-picture:
	@mkdir -p $(IMAGE_DIR)
	START_ODB=$(POISON_START)/6_final.odb ODB=$(POISON_FINAL_ODB) SHAPES=$(IMAGE_DIR)/poison_eco.shapes \
	  openroad -no_init -exit scripts/eco_image.tcl > $(IMAGE_DIR)/poison_eco.log
	grep '^ECO image' $(IMAGE_DIR)/poison_eco.log
	klayout -zz -r scripts/layout_image.py -rd shapes=$(IMAGE_DIR)/poison_eco.shapes -rd image=$(IMAGE_DIR)/poison_eco.png
