export DESIGN_NAME = papeete_lpm
export PLATFORM = asap7
export NUM_CORES = 8

# SOURCES
export VERILOG_FILES = rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/sdc/papeete_lpm_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# MACROS
# The fakeram views are typical only, so both corners read the same Liberty.
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so only an override keeps DFFHQx4 out.
# DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_keep.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scripts/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/scripts/pdn.tcl

# PLACEMENT
# Both grades take their pins from the pin file of release 1.1 (flow/pins/papeete_lpm.pins.def), so a change of the
# RTL or of the placement moves no pin.
# The channels hold the logic beside its bank pins at this density and leave the channel mouths free,
# so the channels need no soft blockages.
export PRE_IO_PLACEMENT_TCL = flow/scripts/pins_from_file.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Repair leaves margins at both checks, since sign-off times extracted parasitics and may read up to about
# 25 ps worse than the flow's estimates.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The pre-tree hook builds the core_clk trunk to a tap in each street row, the result strip and the south band, and
# lists for the tree builder only the tap nets, the gated nets and ring_clk. The post-tree hook balances the taps and
# the gated branches, hangs the bank clocks on the tree and then repairs timing.
export PRE_CTS_TCL = flow/scripts/cts.tcl
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# The flow clears SDC_FILE before the tree stage, and the hook reads the constraints again from here.
export PROJECT_SDC_FILE = $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/scripts/final_report.tcl
