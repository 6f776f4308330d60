# POISON REVISION AS A METAL-ONLY CHANGE
# flow/scripts/poison_metal_eco.tcl rewires spare cells and tap nets of the base revision's final database and
# removes the wires of every net that it connects. eco_route.py routes those nets in a session of their own with
# every other wire held, and eco_apply.py writes their new wires into the changed database, which becomes the fill
# stage of the variant poison_metal.
POISON_METAL_VARIANT := poison_metal
POISON_METAL_RESULTS = $(FLOW_WORK)/results/asap7/papeete_lpm/$(POISON_METAL_VARIANT)
POISON_METAL_DIR := $(BUILD)/poison_metal
POISON_METAL_CONFIG := $(POISON_CONFIG)
# The router's result depends on its thread count, which is therefore fixed.
POISON_METAL_THREADS := 8
# Spare buffers in front of the payload flop's D (see flow/scripts/poison_metal_eco.tcl), for the grade's hold
POISON_PAYLOAD_DELAY ?= $(if $(GRADE),ring_HB1xp67_0 ring_BUFx2_0 ring_AND2x2_1,)
# Each routing session meets some held nets that the one before did not (run 33: 86, 9, 2, 1 near nets; run 34, with
# the router's patches measured too: 123, 31 and more).
POISON_METAL_ROUNDS := 8
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
POISON_METAL_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeram7_2048x39.lef

.PHONY: poison-metal-eco poison-metal-signoff eco-near-test

# The routing sessions' measurement of held wiring near new wiring, on run 29's geometries and cases beyond reach.
eco-near-test: | flow-home
	python3 tests/eco/near_test.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Routing sessions (flow/scripts/eco_route.py): a first, quick session with every held net as special wiring routes
# the change and names the held nets that block it and those that lie near its new wires; then up to
# POISON_METAL_ROUNDS sessions route the change again, each releasing the first kind and reading the second as FIXED,
# and each that still ends on held nets or near special wiring lengthens the lists for the next; after one that ended
# near special wiring, the next keeps the wires of the nets that came near nothing and routes the others afresh.
ECO_ROUTE_ENV = ECO_LEFS="$(POISON_METAL_LEFS)" ECO_DEF=$(POISON_METAL_DIR)/patched.def \
	ECO_NETS=$(POISON_METAL_DIR)/changed_nets.txt ECO_ROUTED_DEF=$(POISON_METAL_DIR)/routed.def \
	ECO_RELEASED=$(POISON_METAL_DIR)/released_nets.txt ECO_FIXED_OUT=$(POISON_METAL_DIR)/fixed_nets.txt \
	ECO_THREADS=$(POISON_METAL_THREADS)
ECO_ROUTE = openroad -python -no_splash flow/scripts/eco_route.py
ECO_ROUTE_AGAIN = cp $(POISON_METAL_DIR)/released_nets.txt $(POISON_METAL_DIR)/release_in.txt; \
	cp $(POISON_METAL_DIR)/fixed_nets.txt $(POISON_METAL_DIR)/fixed_in.txt; \
	if [ -f $(POISON_METAL_DIR)/reroute_nets.txt ]; then \
	  cp $(POISON_METAL_DIR)/reroute_nets.txt $(POISON_METAL_DIR)/reroute_in.txt; \
	else rm -f $(POISON_METAL_DIR)/reroute_in.txt; fi; \
	$(ECO_ROUTE_ENV) ECO_HOLD=fixed ECO_RELEASE_IN=$(POISON_METAL_DIR)/release_in.txt \
	ECO_FIXED_IN=$(POISON_METAL_DIR)/fixed_in.txt ECO_REROUTE_IN=$(POISON_METAL_DIR)/reroute_in.txt \
	ECO_REROUTE_OUT=$(POISON_METAL_DIR)/reroute_nets.txt

poison-metal-eco: | flow-home
	rm -rf $(POISON_METAL_DIR) $(POISON_METAL_RESULTS)
	mkdir -p $(POISON_METAL_DIR) $(POISON_METAL_RESULTS)
	ECO_BASE_ODB=$(POISON_START)/6_final.odb ECO_CHANGED_NETS=$(POISON_METAL_DIR)/changed_nets.txt \
	  ECO_PATCHED_ODB=$(POISON_METAL_DIR)/patched.odb ECO_PATCHED_DEF=$(POISON_METAL_DIR)/patched.def \
	  POISON_PAYLOAD_DELAY='$(POISON_PAYLOAD_DELAY)' openroad -no_init -no_splash -exit flow/scripts/poison_metal_eco.tcl > $(POISON_METAL_DIR)/eco.log 2>&1 \
	  || { tail -n 20 $(POISON_METAL_DIR)/eco.log; exit 1; }
	grep '^Poison ECO:' $(POISON_METAL_DIR)/eco.log | tail -n 3
	$(ECO_ROUTE_ENV) ECO_HOLD=special ECO_RELEASE_IN= $(ECO_ROUTE) > $(POISON_METAL_DIR)/route_first.log 2>&1 \
	  || { tail -n 20 $(POISON_METAL_DIR)/route_first.log; exit 1; }
	grep '^ECO route:' $(POISON_METAL_DIR)/route_first.log
	for round in $$(seq 1 $(POISON_METAL_ROUNDS)); do \
	  may=$$([ $$round -lt $(POISON_METAL_ROUNDS) ] && echo 1 || echo 0); \
	  $(ECO_ROUTE_AGAIN) ECO_MAY_RELEASE=$$may $(ECO_ROUTE) > $(POISON_METAL_DIR)/route_$$round.log 2>&1; status=$$?; \
	  grep '^ECO route:' $(POISON_METAL_DIR)/route_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  grep -q '^ECO route: .*route again$$' $(POISON_METAL_DIR)/route_$$round.log \
	    || { tail -n 20 $(POISON_METAL_DIR)/route_$$round.log; exit 1; }; \
	done
	cat $(POISON_METAL_DIR)/changed_nets.txt $(POISON_METAL_DIR)/released_nets.txt > $(POISON_METAL_DIR)/routed_nets.txt
	python3 flow/scripts/eco_splice.py $(POISON_METAL_DIR)/routed.def $(POISON_METAL_DIR)/routed_nets.txt \
	  $(POISON_METAL_DIR)/nets.def
	ECO_IN_ODB=$(POISON_METAL_DIR)/patched.odb ECO_NETS_DEF=$(POISON_METAL_DIR)/nets.def \
	  ECO_OUT_ODB=$(POISON_METAL_RESULTS)/6_1_fill.odb openroad -python -no_splash flow/scripts/eco_apply.py \
	  > $(POISON_METAL_DIR)/apply.log 2>&1 || { tail -n 20 $(POISON_METAL_DIR)/apply.log; exit 1; }
	grep '^ECO apply:' $(POISON_METAL_DIR)/apply.log
	cp $(POISON_START)/5_route.sdc $(POISON_START)/6_1_fill.sdc $(POISON_METAL_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(POISON_METAL_VARIANT) do-6_final.sdc do-6_report do-gds

POISON_METAL_FINAL_ODB = $(POISON_METAL_RESULTS)/6_final.odb

# The variant is never synthesized, so the four-state self-test cuts the reset in the final netlist that
# four-state-final judges.
poison-metal-signoff: poison-src
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	checks() { $(MAKE) --no-print-directory $$1 CONFIG=$(POISON_METAL_CONFIG) FINAL_RESULTS=$(POISON_METAL_RESULTS) \
	    PLACED_ODB=$(POISON_METAL_FINAL_ODB) SCAN_RESULTS=$(POISON_METAL_RESULTS) \
	    FOUR_STATE_DESIGN=$(POISON_METAL_RESULTS)/6_final.v SCAN_DIR=$(BUILD)/scan/poison_metal \
	    FOUR_STATE_DIR=$(BUILD)/four_state/poison_metal; }; \
	if [ -n "$(filter signoff-run,$(POISON_CHECKS))" ]; then \
	  checks signoff-run > $(SIGNOFF_LOGS)/poison_signoff_run.log 2>&1 & run=$$!; fi; \
	for check in $(filter-out signoff-run,$(POISON_CHECKS)); do \
	  checks $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$(filter signoff-run,$(POISON_CHECKS))" ]; then \
	  wait $$run || failed="$$failed signoff-run"; cat $(SIGNOFF_LOGS)/poison_signoff_run.log; fi; \
	if [ -n "$$failed" ]; then echo "make poison-metal-signoff: failed:$$failed"; exit 1; fi; \
	echo "make poison-metal-signoff: passed: $(POISON_CHECKS)"

# CLOCK ARRIVALS
# The late arrival at SS at every register and bank clock pin of both revisions, each with its own sign-off
# parasitics, and their difference.
ARRIVAL_BASE_ODB ?= $(POISON_START)/6_final.odb
ARRIVAL_BASE_SPEF ?= build/signoff/$(LEVEL)/parasitics/SS.spef
ARRIVAL_ECO_ODB ?= $(POISON_METAL_FINAL_ODB)
ARRIVAL_ECO_SPEF ?= build/signoff/$(LEVEL)_poison/parasitics/SS.spef

.PHONY: poison-metal-arrivals

poison-metal-arrivals: | flow-home
	mkdir -p $(POISON_METAL_DIR)
	$(ORFS) run RUN_SCRIPT=scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=arrivals_base CORNERS=slow \
	  ARRIVAL_ODB=$(ARRIVAL_BASE_ODB) ARRIVAL_SPEF=$(ARRIVAL_BASE_SPEF) ARRIVAL_OUT=$(POISON_METAL_DIR)/arrivals_base.txt
	$(ORFS) run RUN_SCRIPT=scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=arrivals_eco CORNERS=slow \
	  ARRIVAL_ODB=$(ARRIVAL_ECO_ODB) ARRIVAL_SPEF=$(ARRIVAL_ECO_SPEF) ARRIVAL_OUT=$(POISON_METAL_DIR)/arrivals_eco.txt
	python3 scripts/compare_arrivals.py $(POISON_METAL_DIR)/arrivals_base.txt $(POISON_METAL_DIR)/arrivals_eco.txt \
	  | tee $(POISON_METAL_DIR)/arrivals.txt

# PICTURE OF THE CHANGE
# Every net whose wire changed over the dimmed base layout. No cell is added, moved or resized.
.PHONY: poison-metal-picture

poison-metal-picture:
	@mkdir -p $(IMAGE_DIR)
	START_ODB=$(POISON_START)/6_final.odb ODB=$(POISON_METAL_FINAL_ODB) SHAPES=$(IMAGE_DIR)/poison_metal.shapes \
	  openroad -no_init -exit scripts/eco_image.tcl > $(IMAGE_DIR)/poison_metal.log
	grep '^ECO image' $(IMAGE_DIR)/poison_metal.log
	klayout -zz -r scripts/layout_image.py -rd shapes=$(IMAGE_DIR)/poison_metal.shapes \
	  -rd image=$(IMAGE_DIR)/poison_metal.png

# TRIAL ON A CANDIDATE BASE
# The change and its first routing session on a candidate base database, with the session's wires (violations and
# all) written into the patched database and timed by sign-off. It shows what the change costs before the base is
# accepted; it is no sign-off of the poison revision.
POISON_TRIAL_VARIANT := poison_trial
POISON_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/papeete_lpm/$(POISON_TRIAL_VARIANT)

.PHONY: poison-metal-trial poison-metal-trial-timing

poison-metal-trial: POISON_METAL_DIR := $(BUILD)/poison_trial
poison-metal-trial: | flow-home
	rm -rf $(POISON_METAL_DIR) $(POISON_TRIAL_RESULTS)
	mkdir -p $(POISON_METAL_DIR) $(POISON_TRIAL_RESULTS)
	ECO_BASE_ODB=$(POISON_START)/6_final.odb ECO_CHANGED_NETS=$(POISON_METAL_DIR)/changed_nets.txt \
	  ECO_PATCHED_ODB=$(POISON_METAL_DIR)/patched.odb ECO_PATCHED_DEF=$(POISON_METAL_DIR)/patched.def \
	  POISON_PAYLOAD_DELAY='$(POISON_PAYLOAD_DELAY)' openroad -no_init -no_splash -exit flow/scripts/poison_metal_eco.tcl > $(POISON_METAL_DIR)/eco.log 2>&1 \
	  || { tail -n 20 $(POISON_METAL_DIR)/eco.log; exit 1; }
	grep '^Poison ECO:' $(POISON_METAL_DIR)/eco.log | tail -n 3
	$(ECO_ROUTE_ENV) ECO_HOLD=special ECO_RELEASE_IN= $(ECO_ROUTE) > $(POISON_METAL_DIR)/route_first.log 2>&1 \
	  || { tail -n 20 $(POISON_METAL_DIR)/route_first.log; exit 1; }
	grep '^ECO route:' $(POISON_METAL_DIR)/route_first.log
	$(MAKE) --no-print-directory poison-metal-trial-timing POISON_METAL_DIR=$(POISON_METAL_DIR)

# A first session that ends on violations writes its wires only to the try file.
poison-metal-trial-timing: | flow-home
	cat $(POISON_METAL_DIR)/changed_nets.txt $(POISON_METAL_DIR)/released_nets.txt > $(POISON_METAL_DIR)/routed_nets.txt
	routed=$(POISON_METAL_DIR)/routed.def; [ -f $$routed ] || routed=$(POISON_METAL_DIR)/routed.try.def; \
	python3 flow/scripts/eco_splice.py $$routed $(POISON_METAL_DIR)/routed_nets.txt $(POISON_METAL_DIR)/nets.def
	ECO_IN_ODB=$(POISON_METAL_DIR)/patched.odb ECO_NETS_DEF=$(POISON_METAL_DIR)/nets.def \
	  ECO_OUT_ODB=$(POISON_TRIAL_RESULTS)/6_final.odb openroad -python -no_splash flow/scripts/eco_apply.py \
	  > $(POISON_METAL_DIR)/apply.log 2>&1 || { tail -n 20 $(POISON_METAL_DIR)/apply.log; exit 1; }
	grep '^ECO apply:' $(POISON_METAL_DIR)/apply.log
	signoff run signoff/$(LEVEL)_measure.toml -j $(SIGNOFF_CORES) --only timing -D build=$(BUILD) \
	  -D variant=$(POISON_TRIAL_VARIANT) --out $(BUILD)/signoff/poison-trial || true
	@test -f $(BUILD)/signoff/poison-trial/report.json || { echo "poison-metal-trial: sign-off wrote no report"; exit 1; }
