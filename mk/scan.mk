# SCAN SHIFT SIMULATION

SCAN_RESULTS ?= $(or $(FLOW_RESULTS),$(BUILD)/flow/results/asap7/papeete_lpm/base)
SCAN_DIR := $(BUILD)/scan

# The final netlist once routing is done, else the latest placed database.
SCAN_DESIGN = $(firstword $(wildcard $(SCAN_RESULTS)/6_final.v $(SCAN_RESULTS)/3_place.odb \
	$(SCAN_RESULTS)/3_3_place_gp.odb))

.PHONY: scan-sim scan-selftest

scan-sim:
	@test -n "$(SCAN_DESIGN)" || { echo "scan-sim: no placed design in $(SCAN_RESULTS)"; exit 1; }
	scripts/scan_shift_sim.sh $(SCAN_DESIGN) $(SCAN_DIR)/sim

# Each broken copy must fail: SI tied low is seen by the trace, SE tied low
# only by the shift itself.
scan-selftest: scan-sim
	@netlist=$(SCAN_DIR)/sim/$(basename $(notdir $(SCAN_DESIGN))).v; \
	test -f $$netlist || netlist=$(SCAN_DESIGN); \
	status=0; \
	for fault in 3:SI 16:SE; do \
	    chain=$${fault%:*}; pin=$${fault#*:}; \
	    mkdir -p $(SCAN_DIR)/selftest_$$pin; \
	    python3 tests/scan/scan_chains.py break $$netlist $(SCAN_DIR)/selftest_$$pin/broken.v \
	        --chain $$chain --pin $$pin || exit 1; \
	    if scripts/scan_shift_sim.sh $(SCAN_DIR)/selftest_$$pin/broken.v $(SCAN_DIR)/selftest_$$pin; then \
	        echo "scan-selftest: chain $$chain with $$pin tied low passed, expected a failure"; status=1; \
	    else \
	        echo "scan-selftest: chain $$chain with $$pin tied low failed as expected"; \
	    fi; \
	done; \
	exit $$status
