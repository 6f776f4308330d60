# PIN FILE
# Both speed grades keep the pins, outline and supply straps of release 1.1's base revision. The file is written once
# from that revision's final database, committed, and read by sign-off's frozen check and by the 1.2 GHz grade's pin
# hook. It is written again only on request, because a rebuild of the 1.06 GHz grade must be judged against it.
PIN_FILE := flow/pins/papeete_lpm.pins.def
PIN_SOURCE_ODB ?= build/flow/results/asap7/papeete_lpm/postroute/6_final.odb
PIN_LEF ?= build/handoff/base/papeete_lpm.lef
PIN_WORK = $(BUILD)/pins
PIN_FINAL_ODB = $(FLOW_WORK)/results/asap7/papeete_lpm/postroute/6_final.odb
PIN_MOVED_VARIANT := pin_moved
PIN_MOVED_ODB = $(FLOW_WORK)/results/asap7/papeete_lpm/$(PIN_MOVED_VARIANT)/6_final.odb

.PHONY: pin-file pin-file-compare pins-selftest pins-from-file-test

pin-file:
	PIN_SOURCE_ODB=$(PIN_SOURCE_ODB) PIN_FILE=$(PIN_FILE) PIN_COMMAND="make pin-file" \
	  openroad -no_init -threads 1 -exit scripts/write_pin_file.tcl

# COMPARISON WITH THE HAND-OFF LEF
# A pin file written from the copy with one pin moved must fail the comparison.
pin-file-compare: $(PIN_MOVED_ODB)
	@mkdir -p $(PIN_WORK)
	@scripts/compare_pin_file.py $(PIN_FILE) $(PIN_LEF) > $(PIN_WORK)/compare.log 2>&1 || { \
	  cat $(PIN_WORK)/compare.log; echo "the pin file differs from $(PIN_LEF)"; exit 1; }
	@cat $(PIN_WORK)/compare.log
	PIN_SOURCE_ODB=$(PIN_MOVED_ODB) PIN_FILE=$(PIN_WORK)/moved.pins.def PIN_COMMAND="make pin-file-compare" \
	  openroad -no_init -threads 1 -exit scripts/write_pin_file.tcl > $(PIN_WORK)/moved_pin_file.log 2>&1
	@if scripts/compare_pin_file.py $(PIN_WORK)/moved.pins.def $(PIN_LEF) > $(PIN_WORK)/compare_moved.log 2>&1; then \
	  echo "compare_pin_file.py passed a pin file with lk_valid moved"; exit 1; fi
	@grep -q "^DIFF pin lk_valid:" $(PIN_WORK)/compare_moved.log
	@grep "^DIFF\|^Differences" $(PIN_WORK)/compare_moved.log
	@echo "compare_pin_file.py fails on the pin file with lk_valid moved, as it must"

# SELF-TEST OF THE FROZEN CHECK
# The final database with lk_valid moved along its edge, as the variant pin_moved of the same configuration, must fail
# frozen on that pin.
$(PIN_MOVED_ODB): $(PIN_FINAL_ODB) tests/cases/move_pin.tcl
	CHECK_ODB=$(PIN_FINAL_ODB) MOVED_ODB=$@ openroad -no_init -threads 1 -exit tests/cases/move_pin.tcl

pins-selftest: $(PIN_MOVED_ODB)
	@mkdir -p $(PIN_WORK)
	@if signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only frozen -D variant=$(PIN_MOVED_VARIANT) \
	  --out $(BUILD)/signoff/pins-selftest > $(PIN_WORK)/selftest.log 2>&1; then \
	  cat $(PIN_WORK)/selftest.log; echo "frozen passed the database with lk_valid moved"; exit 1; fi
	@grep -q "fail pins: .*lk_valid" $(PIN_WORK)/selftest.log || { cat $(PIN_WORK)/selftest.log; \
	  echo "frozen failed the database with lk_valid moved, but not on that pin"; exit 1; }
	@grep "fail \|^SIGNOFF" $(PIN_WORK)/selftest.log
	@echo "frozen fails on the database with lk_valid moved, as it must"

# PIN HOOK OF THE 1.2 GHZ GRADE
# The hook and then the pin placer run on the database that the flow's pin step reads, and every pin must equal the
# file's. The test moves one pin afterwards and must then see exactly that pin.
pins-from-file-test: | flow-home
	$(ORFS) run NUM_CORES=1 RUN_SCRIPT=tests/cases/pins_from_file.tcl RUN_LOG_NAME_STEM=pins_from_file \
	  PINS_TEST_ODB=$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
