source flow/scripts/scan_swap.tcl
source flow/scripts/entry_gates.tcl
