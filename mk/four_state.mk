# FOUR-STATE RESET SIMULATION

FOUR_STATE_RESULTS ?= $(or $(FLOW_RESULTS),$(BUILD)/flow/results/asap7/papeete_lpm/base)
FOUR_STATE_DESIGN ?= $(FOUR_STATE_RESULTS)/1_2_yosys.v
FOUR_STATE_DIR := $(BUILD)/four_state

# Exported, so that four-state-final and the revisions' sign-off targets run at the grade's period too
export FOUR_STATE_PERIOD_NS := $(CORE_PERIOD_NS)

.PHONY: four-state four-state-selftest

four-state:
	scripts/four_state_sim.sh $(FOUR_STATE_DESIGN) $(FOUR_STATE_DIR)

# With the reset of the issue flop cut, lk_ready keeps the flop's unknown start value, so the
# check must fail on lk_ready and still reach the end of the simulation.
four-state-selftest:
	scripts/four_state_sim.sh --cut-reset u_ingress.issue $(FOUR_STATE_DESIGN) $(FOUR_STATE_DIR)/selftest/broken.v
	@log=$(FOUR_STATE_DIR)/selftest/result.log; \
	if scripts/four_state_sim.sh $(FOUR_STATE_DIR)/selftest/broken.v $(FOUR_STATE_DIR)/selftest > $$log; then \
	    cat $$log; echo "four-state-selftest: passed with the reset of u_ingress.issue cut, expected a failure"; exit 1; \
	fi; \
	cat $$log; \
	if grep -q '^FAIL lk_ready: unknown' $$log && grep -qE '^FOUR STATE FAIL: [0-9]+ checks' $$log; then \
	    echo "four-state-selftest: lk_ready unknown with the reset of u_ingress.issue cut, as expected"; \
	else \
	    echo "four-state-selftest: failed for another reason than lk_ready"; exit 1; \
	fi
