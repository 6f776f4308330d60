include flow/config.mk

# SOURCES
export SDC_FILE = flow/sdc/papeete_lpm_1200_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = flow/scripts/pins_from_file.tcl

# The poison revision needs about 15 ps of setup margin on the endpoints that it reaches. A hold margin of 16 ps
# took 5,201 hold buffers after the tree against 2,311 at 10 ps, so the post-route repair meets the 6 ps goal.
export SETUP_SLACK_MARGIN = 30

# CLOCK TREE
export POST_CTS_TCL = flow/scripts/post_cts_1200.tcl
