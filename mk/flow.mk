# PHYSICAL FLOW THROUGH GLOBAL PLACEMENT
FLOW_WORK := $(BUILD)/flow
FLOW_CONFIG := flow/config$(if $(GRADE),_$(GRADE)).mk
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/papeete_lpm/base
PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
# The flow runs from the checkout root, so every path in flow/config.mk is relative to it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-selftest flow-home

flow-home:
	@test -n "$(FLOW_HOME)" -a -f "$(FLOW_HOME)/Makefile" || { echo "FLOW_HOME must name the flow folder of OpenROAD-flow-scripts"; exit 1; }

# STALE RESULTS
# The flow's own rules see neither the hooks nor the settings. Each stage is keyed on the content of its own inputs:
# the hooks that it sources and its sections of flow/config.mk. A changed key clears that stage, and the flow's rules
# then redo every later one, since their inputs are newer. The post-route repair runs after the flow and is not keyed.
STAGE_INPUTS_synth := $(sort $(wildcard rtl/*.sv)) flow/sdc/$(LEVEL)_func.sdc flow/scripts/synth_keep.tcl
STAGE_SECTIONS_synth := SOURCES MACROS LIBRARIES SYNTHESIS
STAGE_INPUTS_floorplan := flow/scripts/floorplan.tcl flow/scripts/post_floorplan.tcl flow/scripts/tap_nets.tcl \
	flow/scripts/entry_gates.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/macros.tcl \
	flow/scripts/pdn.tcl
STAGE_SECTIONS_floorplan := FLOORPLAN
STAGE_INPUTS_place := flow/scripts/pins_from_file.tcl flow/pins/papeete_lpm.pins.def flow/scripts/post_global_place.tcl \
	flow/scripts/spare_clusters.tcl flow/scripts/spare_cells.tcl flow/scripts/scan_stitch.tcl
STAGE_SECTIONS_place := PLACEMENT
STAGE_INPUTS_cts := flow/scripts/cts.tcl flow/scripts/post_cts.tcl $(if $(GRADE),flow/scripts/post_cts_$(GRADE).tcl)
STAGE_SECTIONS_cts := CLOCK
STAGE_INPUTS_route :=
STAGE_SECTIONS_route := ROUTING
STAGE_INPUTS_finish := flow/scripts/final_report.tcl
STAGE_SECTIONS_finish := FINAL

# A section of flow/config.mk runs from its capitalized heading to the next one.
config_sections = awk -v names='$(1)' 'BEGIN { n = split(names, list, " "); for (i = 1; i <= n; i++) want[list[i]] = 1 } \
	/^\# [A-Z]+( [A-Z]+)*$$/ { keep = ($$2 in want) } keep' $(sort flow/config.mk $(FLOW_CONFIG))

.PHONY: FORCE
FORCE:

$(FLOW_WORK)/%.key: FORCE | flow-home
	@mkdir -p $(@D)
	@{ $(if $(STAGE_INPUTS_$*),sha256sum $(STAGE_INPUTS_$*);) $(call config_sections,$(STAGE_SECTIONS_$*)); } > $@.new
	@if ! cmp -s $@.new $@; then echo "Stage $*: inputs changed, its results are cleared"; \
	  $(ORFS) clean_$*; mv $@.new $@; else rm $@.new; fi

# STAGES
synth: $(FLOW_WORK)/synth.key
	$(ORFS) synth

floorplan: synth $(FLOW_WORK)/floorplan.key
	$(ORFS) floorplan
	$(ORFS) run RUN_SCRIPT=$(FLOW_WORK)/stage_check.tcl RUN_LOG_NAME_STEM=2_check CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb

place: floorplan $(FLOW_WORK)/place.key
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_WORK)/stage_check.tcl RUN_LOG_NAME_STEM=3_check CHECK_ODB=$(PLACED_ODB)

flow-ci: place

# STAGE CHECKS
# Macros legal, every supply pin on a connected grid, every constraint matching an object and every
# endpoint constrained. The SDC is read afresh because the flow's own copy drops what matched nothing.
define STAGE_CHECK_TCL
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(CHECK_ODB)
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$$block getDieArea]
set failures 0

set macros {}
foreach inst [$$block getInsts] {
  if { [[$$inst getMaster] isBlock] } {
    lappend macros $$inst
  }
}
foreach inst $$macros {
  set box [$$inst getBBox]
  set legal [expr { [$$inst isFixed] && [$$box xMin] >= [$$die xMin] && [$$box yMin] >= [$$die yMin] \
    && [$$box xMax] <= [$$die xMax] && [$$box yMax] <= [$$die yMax] \
    && [$$box xMin] % $$grid == 0 && [$$box yMin] % $$grid == 0 }]
  foreach other $$macros {
    set other_box [$$other getBBox]
    if { $$other != $$inst && [$$box xMin] < [$$other_box xMax] && [$$other_box xMin] < [$$box xMax] \
      && [$$box yMin] < [$$other_box yMax] && [$$other_box yMin] < [$$box yMax] } {
      set legal 0
    }
  }
  if { !$$legal } {
    puts "FAIL macro [$$inst getName] is not fixed, inside the die, on the grid and clear of other macros"
    incr failures
  }
}
puts "Stage check: [llength $$macros] macros"

# Cells that the placer adds join the supply nets at the final global_connect, so only fixed instances
# (macros, taps and endcaps) are held here, and the grid is checked without the unlegalized cells.
set unconnected 0
set pending 0
foreach inst [$$block getInsts] {
  foreach iterm [$$inst getITerms] {
    set type [[$$iterm getMTerm] getSigType]
    if { ($$type == "POWER" || $$type == "GROUND") && [$$iterm getNet] == "NULL" } {
      if { [$$inst isFixed] } {
        incr unconnected
      } else {
        incr pending
      }
    }
  }
}
puts "Stage check: $$pending supply pins of placed cells wait for the final global_connect"
if { $$unconnected > 0 } {
  puts "FAIL $$unconnected supply pins of fixed instances on no net"
  incr failures
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $$net -floorplanning } message] } {
    puts "FAIL grid $$net: $$message"
    incr failures
  }
}

utl::redirectStringBegin
read_sdc $$::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
foreach line [split $$sdc_log "\n"] {
  if { [regexp {not found|no valid objects} $$line] } {
    puts "FAIL constraint: $$line"
    incr failures
  }
}
utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
if { [string trim $$setup_log] != "" } {
  puts "FAIL check_setup:\n$$setup_log"
  incr failures
}

puts "Stage check of $$::env(CHECK_ODB): $$failures failures"
if { $$failures > 0 } {
  exit 1
}
endef
export STAGE_CHECK_TCL

$(FLOW_WORK)/stage_check.tcl: mk/flow.mk
	@mkdir -p $(@D)
	@printf '%s\n' "$$STAGE_CHECK_TCL" > $@

floorplan place: $(FLOW_WORK)/stage_check.tcl

# FLOORPLAN AND SCAN TARGETS
check-floorplan: | flow-home
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(PLACED_ODB)

# A copy of the placed database with one bank moved into the notch, lk_valid moved to the north edge, one spare
# cell removed and another moved away from its cluster must fail the check.
check-floorplan-selftest: | flow-home
	@mkdir -p $(FLOW_WORK)/selftest
	$(ORFS) run RUN_SCRIPT=tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan \
	  CHECK_ODB=$(PLACED_ODB) BAD_ODB=$(FLOW_WORK)/selftest/bad.odb
	@if $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_floorplan \
	  CHECK_ODB=$(FLOW_WORK)/selftest/bad.odb > $(FLOW_WORK)/selftest/check.log 2>&1; then \
	  echo "check_floorplan.tcl passed a bank in the notch and a lookup pin on the north edge"; exit 1; fi
	@grep -q "^FAIL notch" $(FLOW_WORK)/selftest/check.log
	@grep -q "^FAIL pin sides" $(FLOW_WORK)/selftest/check.log
	@grep -q "^FAIL spares level3: .*missing: spare_level3_XOR2x1_1" $(FLOW_WORK)/selftest/check.log
	@grep -q "^FAIL spares level7: .*beyond .*spare_level7_NOR3x1_2" $(FLOW_WORK)/selftest/check.log
	@grep "^FAIL notch\|^FAIL pin sides\|^FAIL spares" $(FLOW_WORK)/selftest/check.log
	@echo "check_floorplan.tcl fails on the bad copy, as it must"
