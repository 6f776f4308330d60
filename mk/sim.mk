# RTL SIMULATION OF THE TOP-LEVEL TESTBENCH

# One run per entry; commas separate the plusargs of a run. design.json lists the same runs.
SIM_RUNS := \
	+test=directed \
	+test=random,+seed=1 \
	+test=random,+seed=2 \
	+test=errors \
	+test=commits \
	+test=ring \
	+test=reset_core \
	+test=reset_ring \
	+test=reset_both \
	+test=reset_crossing \
	+test=workload

SIM_DIR := $(BUILD)/sim
SIM_PERIOD_NS := $(CORE_PERIOD_NS)
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog
SIM_RTL := rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := model/lpm_model.sv tb/papeete_lpm_tb.sv
SIM_MODELS := $(SIM_DIR)/fakeram_256x64.v $(SIM_DIR)/fakeram7_2048x39.v $(SIM_DIR)/icg.v

sim_comma := ,
sim_empty :=
sim_space := $(sim_empty) $(sim_empty)

.PHONY: sim sim-build

sim: sim-build
	@status=0; \
	for run in $(SIM_RUNS); do \
	    args="$${run//$(sim_comma)/ }"; \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	    log=$(SIM_DIR)/$$name.log; \
	    $(SIM_DIR)/obj/papeete_lpm_tb $$args +period_ns=$(SIM_PERIOD_NS) +verilator+rand+reset+2 \
	        +verilator+seed+7 > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$args"; else echo "FAIL $$args: $$last"; status=1; fi; \
	    grep -E '^(FIGURE|READS) ' $$log || true; \
	done; \
	exit $$status

sim-build: $(SIM_DIR)/obj/papeete_lpm_tb

# The kit's RAM models OR each write into the old word, so the run-time copies store the written word
$(SIM_DIR)/fakeram_256x64.v: $(SIM_KIT)/fakeram_256x64.v
	mkdir -p $(SIM_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@

$(SIM_DIR)/fakeram7_2048x39.v: $(SIM_KIT)/fakeram7_2048x39.v
	mkdir -p $(SIM_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@

# Under Verilator the timing-check notifier of the clock-gate model drives its latch unknown and closes the gate,
# so the run-time copy ties the latch's notifier input low
$(SIM_DIR)/icg.v: $(SIM_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_KIT)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
	mkdir -p $(SIM_DIR)
	awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' $(SIM_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    | sed 's/altos_latch (int_fwire_IQ, notifier,/altos_latch (int_fwire_IQ, 1'"'"'b0,/' > $@
	grep -q "altos_latch (int_fwire_IQ, 1'b0," $@
	awk '/^primitive altos_latch \(/,/^endprimitive/' $(SIM_KIT)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v >> $@

$(SIM_DIR)/obj/papeete_lpm_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS)
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module papeete_lpm_tb \
	    -Mdir $(SIM_DIR)/obj -o papeete_lpm_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -n 40 $(SIM_DIR)/build.log; exit 1; }

# DESIGN FILE OF A SPEED GRADE
# design_$(GRADE).json is written from design.json by scripts/grade_design.py and is never edited by hand: a change
# goes into design.json, then make design-grade GRADE=1200 writes the grade's file again.
GRADE_DESIGN ?= design_$(GRADE).json
GRADE_DESIGN_DIR := $(BUILD)/design_grade
grade_design = python3 scripts/grade_design.py design.json --period-ns $(CORE_PERIOD_NS) --grade $(GRADE)

.PHONY: design-grade design-grade-check design-grade-selftest

design-grade:
	@test -n "$(GRADE)" || { echo "design-grade: no speed grade, set GRADE=1200"; exit 1; }
	$(grade_design) --output $(GRADE_DESIGN)

design-grade-check:
	@test -n "$(GRADE)" || { echo "design-grade-check: no speed grade, set GRADE=1200"; exit 1; }
	$(grade_design) --check $(GRADE_DESIGN)

# One run that lost its period, a core clock whose target stayed at another value and a flow entry that still names
# the 1.06 GHz grade's configuration must each fail the check.
design-grade-selftest:
	@test -n "$(GRADE)" || { echo "design-grade-selftest: no speed grade, set GRADE=1200"; exit 1; }
	@mkdir -p $(GRADE_DESIGN_DIR)
	@sed '0,/ +period_ns=[0-9.]*"/s//"/' $(GRADE_DESIGN) > $(GRADE_DESIGN_DIR)/lost_period.json
	@sed 's/"target_ns": $(CORE_PERIOD_NS)}/"target_ns": 1.0}/' $(GRADE_DESIGN) > $(GRADE_DESIGN_DIR)/stale_target.json
	@sed 's|"flow/config_$(GRADE).mk"|"flow/config.mk"|' $(GRADE_DESIGN) > $(GRADE_DESIGN_DIR)/stale_flow.json
	@status=0; \
	for broken in lost_period stale_target stale_flow; do \
	  file=$(GRADE_DESIGN_DIR)/$$broken.json; \
	  if cmp -s $$file $(GRADE_DESIGN); then \
	    echo "design-grade-selftest: $$broken.json was not changed"; status=1; \
	  elif $(MAKE) --no-print-directory design-grade-check GRADE_DESIGN=$$file > $(GRADE_DESIGN_DIR)/$$broken.log 2>&1; then \
	    echo "design-grade-selftest: $$broken.json passed the check, expected a failure"; status=1; \
	  elif grep -q "differs from the file derived" $(GRADE_DESIGN_DIR)/$$broken.log; then \
	    echo "design-grade-selftest: $$broken.json failed the check as expected"; \
	  else \
	    echo "design-grade-selftest: $$broken.json failed for another reason, see $(GRADE_DESIGN_DIR)/$$broken.log"; status=1; \
	  fi; \
	done; \
	exit $$status
