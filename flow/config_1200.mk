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
# repair_timing's pin swaps ignore dont_touch nets, a known issue of the tool ('repair_timing / SwapPinsMove violates
# dont_touch net protection and crashes with ODB-0372', where -skip_pin_swap avoids it): in run 50 the repair after
# global route stopped with ODB-0372 when it tried to move a pin off the tap net u_ring.accumulated[63]. The grade's
# repairs after the tree, after global route and after routing therefore swap no pins.
export SKIP_PIN_SWAP = 1
