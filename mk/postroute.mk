# POST-ROUTE REPAIR
REPAIR_RESULTS = $(FLOW_WORK)/results/asap7/papeete_lpm/postroute
REPAIR_DIR := $(BUILD)/postroute
# The 1.2 GHz grade's limits ask sign-off for 6 ps of hold at every corner.
REPAIR_HOLD_MARGIN ?= $(if $(GRADE),9,5)
# Clock-pin slew at typical above which a clock buffer is made faster: 3 ps under the limit of 60 ps.
REPAIR_CLOCK_SLEW ?= 57
# Setup slack that a cell keeps at every corner to be swapped to a slower threshold voltage for hold.
REPAIR_SWAP_SETUP ?= 30
# Adding cells needs detailed routing on the routed design, whose first pass covers the whole die (about an hour at
# four threads), so the 1.06 GHz grade stops after the threshold-voltage swaps. The 1.2 GHz grade adds delay cells
# where the swaps leave hold under its 6 ps goal.
REPAIR_ADD_CELLS ?= $(if $(GRADE),1,0)
# Where repair_timing leaves an endpoint under the hold margin, the cell tier puts delay cells in front of its pin
# until it reaches this many ps (0: never). The target lies above the margin by what the session's view and the
# incremental routing moved the scan_in[11] path in run 39 (3.5 and 7 ps).
REPAIR_DELAY_TARGET ?= $(if $(GRADE),20,0)
# Endpoints from which the poison revision's metal-only change takes hold get that much more margin in the base
# revision (a table of endpoint and extra ps, lines with # are comments). The grade's table is made from the
# sign-off folders of a base and its poison revision by make hold-extra.
REPAIR_HOLD_EXTRA ?= $(if $(GRADE),flow/postroute/$(LEVEL)_hold_extra.tsv,)
# With 0, the repair reads the parasitics that an earlier extraction left in $(REPAIR_DIR)/signoff.
REPAIR_EXTRACT ?= 1
# The typical corner joins the session so that the report shows it too. Its Liberty is the platform's TT set with
# the same threshold voltages as the other two, and the macros' single view.
REPAIR_CORNERS := slow typ fast

.PHONY: postroute-repair postroute-parasitics postroute-second-pass postroute-pass hold-extra hold-extra-test

postroute-parasitics:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only parasitics -D variant=base --out $(REPAIR_DIR)/signoff

# A design with nothing to repair is written unchanged, so sign-off always reads the variant postroute. With cells
# allowed, the first pass writes the variant postroute_cells. Its incremental routing changes wires around the new
# cells, so later rounds extract it again and repair it with cells, now only where hold is under REPAIR_HOLD_GOAL;
# a round that changes the design becomes postroute_cells for the next. In run 53 the routing of the first pass's 13
# hold buffers took u_ingress.slot_key[16] from +9 ps to +1.4 ps at FF, and a second pass of swaps alone, which then
# acted only on negative slack, wrote it unchanged under the grade's goal.
REPAIR_CELLS_VARIANT := postroute_cells
# Sign-off's hold goal of the grade is 6 ps; its timing read run 53's worst hold 0.3 ps below this session's.
REPAIR_HOLD_GOAL ?= 7
REPAIR_ROUNDS := 2 3 4

postroute-repair: $(if $(filter 1,$(REPAIR_EXTRACT)),postroute-parasitics) | flow-home
	$(MAKE) --no-print-directory postroute-pass REPAIR_IN=$(FLOW_RESULTS)/6_final.odb \
	  REPAIR_SPEF=$(REPAIR_DIR)/signoff/parasitics REPAIR_CELLS=$(REPAIR_ADD_CELLS) \
	  REPAIR_VARIANT=$(if $(filter 1,$(REPAIR_ADD_CELLS)),$(REPAIR_CELLS_VARIANT),postroute)
	if [ "$(REPAIR_ADD_CELLS)" = 1 ]; then $(MAKE) --no-print-directory postroute-second-pass; fi

postroute-second-pass: | flow-home
	@for round in $(REPAIR_ROUNDS); do \
	  echo "postroute: round $$round"; \
	  signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only parasitics -D variant=$(REPAIR_CELLS_VARIANT) \
	    --out $(REPAIR_DIR)/signoff_cells || exit 1; \
	  for kind in results logs reports objects; do rm -rf $(FLOW_WORK)/$$kind/asap7/papeete_lpm/postroute; done; \
	  $(MAKE) --no-print-directory postroute-pass REPAIR_IN=$(FLOW_WORK)/results/asap7/papeete_lpm/$(REPAIR_CELLS_VARIANT)/6_final.odb \
	    REPAIR_SPEF=$(REPAIR_DIR)/signoff_cells/parasitics REPAIR_CELLS=1 REPAIR_CHECK_MARGIN=$(REPAIR_HOLD_GOAL) \
	    REPAIR_VARIANT=postroute || exit 1; \
	  log=$(FLOW_WORK)/logs/asap7/papeete_lpm/postroute/5_4_repair.log; \
	  cp $$log $(REPAIR_DIR)/repair_round$$round.log; \
	  if grep -q '^Repair: no clock edge over the margin .* written unchanged$$\|^Repair: swaps alone met every corner' $$log; then \
	    echo "postroute: round $$round leaves the routing as it is; the result is the variant postroute"; exit 0; fi; \
	  echo "postroute: round $$round routed new cells; it becomes $(REPAIR_CELLS_VARIANT) and is extracted again"; \
	  for kind in results logs reports objects; do \
	    rm -rf $(FLOW_WORK)/$$kind/asap7/papeete_lpm/$(REPAIR_CELLS_VARIANT); \
	    if [ -d $(FLOW_WORK)/$$kind/asap7/papeete_lpm/postroute ]; then \
	      mv $(FLOW_WORK)/$$kind/asap7/papeete_lpm/postroute $(FLOW_WORK)/$$kind/asap7/papeete_lpm/$(REPAIR_CELLS_VARIANT); fi; \
	  done; \
	done; \
	echo "postroute: failed: the design still changes after round $(lastword $(REPAIR_ROUNDS))"; exit 1

postroute-pass: | flow-home
	mkdir -p $(FLOW_WORK)/results/asap7/papeete_lpm/$(REPAIR_VARIANT)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_WORK)/results/asap7/papeete_lpm/$(REPAIR_VARIANT)/
	$(ORFS) FLOW_VARIANT=$(REPAIR_VARIANT) run RUN_SCRIPT=flow/scripts/postroute_repair.tcl RUN_LOG_NAME_STEM=5_4_repair \
	  CORNERS="$(REPAIR_CORNERS)" TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS)' \
	  REPAIR_IN_ODB=$(REPAIR_IN) REPAIR_SPEF_DIR=$(REPAIR_SPEF) \
	  REPAIR_OUT_ODB=$(FLOW_WORK)/results/asap7/papeete_lpm/$(REPAIR_VARIANT)/6_1_fill.odb \
	  REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) REPAIR_CLOCK_SLEW=$(REPAIR_CLOCK_SLEW) \
	  REPAIR_SWAP_SETUP=$(REPAIR_SWAP_SETUP) REPAIR_ADD_CELLS=$(REPAIR_CELLS) REPAIR_DELAY_TARGET=$(REPAIR_DELAY_TARGET) \
	  REPAIR_HOLD_EXTRA=$(REPAIR_HOLD_EXTRA) REPAIR_CHECK_MARGIN=$(REPAIR_CHECK_MARGIN)
	$(ORFS) FLOW_VARIANT=$(REPAIR_VARIANT) do-6_final.sdc do-6_report do-gds

# The table of REPAIR_HOLD_EXTRA from the sign-off folders of a base revision and of its poison revision, with the
# note naming the runs that made them (HOLD_EXTRA_NOTE).
HOLD_EXTRA_BASE ?= build/signoff/$(LEVEL)
HOLD_EXTRA_POISON ?= build/signoff/$(LEVEL)_poison
HOLD_EXTRA_NOTE ?=
hold-extra:
	python3 scripts/poison_hold_losses.py $(HOLD_EXTRA_BASE) $(HOLD_EXTRA_POISON) --note '$(HOLD_EXTRA_NOTE)' \
	  > $(REPAIR_HOLD_EXTRA).tmp
	mv $(REPAIR_HOLD_EXTRA).tmp $(REPAIR_HOLD_EXTRA)

# The generator on small tables made by the test, and the committed table's format.
hold-extra-test:
	python3 tests/postroute/hold_losses_test.py $(REPAIR_HOLD_EXTRA)
