source flow/scripts/tap_nets.tcl
source flow/scripts/scan_swap.tcl
