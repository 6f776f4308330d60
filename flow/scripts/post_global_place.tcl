source flow/scripts/spare_cells.tcl
source flow/scripts/scan_stitch.tcl
