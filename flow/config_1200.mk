include flow/config.mk

# SOURCES
export SDC_FILE = flow/sdc/papeete_lpm_1200_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = flow/scripts/pins_from_file.tcl

# The poison revision needs about 15 ps of setup margin on the endpoints that it reaches, and sign-off's hold goal
# is 6 ps, so both repair margins are wider than the 1.06 GHz grade's.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 16

# CLOCK TREE
export POST_CTS_TCL = flow/scripts/post_cts_1200.tcl
