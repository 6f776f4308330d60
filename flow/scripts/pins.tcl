# No flow stage reads this hook: both grades take their pins from the pin file (flow/scripts/pins_from_file.tcl).
# It placed the pins of the 1.06 GHz grade up to release 1.2 (last run at commit bf2f790), and the pin file was written
# from the final base database of release 1.1, whose pins it placed.
# PIN EDGES
# Every port gets an edge region, so none lands on the two notch edges (the north edge east of W/2 and the
# east edge above H/2).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set margin [expr { double([[$block getCoreArea] xMin] - [$die xMin]) / $dbu }]
set notch_x [expr { $die_width / 2.0 }]

# The west edge is free only below and above the result strip, whose banks sit on the west core edge.
set strip_bottom $die_height
set strip_top 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_2048x39" } {
    set box [$inst getBBox]
    set strip_bottom [expr { min($strip_bottom, double([$box yMin]) / $dbu) }]
    set strip_top [expr { max($strip_top, double([$box yMax]) / $dbu) }]
  }
}

proc edge_region { edge from to } {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# LOOKUP AND RESULT, WEST EDGE
set_io_pin_constraint -pin_names [get_ports {lk_*}] \
  -region [edge_region left $margin [expr { $strip_bottom - 1.0 }]]
set_io_pin_constraint -pin_names [get_ports {rs_*}] \
  -region [edge_region left [expr { $strip_top + 1.0 }] [expr { $die_height - $margin }]]

# UPDATE, COMPLETION, SCAN AND CORE CLOCK, SOUTH EDGE
set_io_pin_constraint -pin_names [get_ports {up_* cp_*}] \
  -region [edge_region bottom $margin [expr { 0.3 * $die_width }]]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region [edge_region bottom [expr { 0.3 * $die_width }] [expr { $notch_x - 4.0 }]]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] \
  -region [edge_region bottom [expr { $notch_x - 2.0 }] [expr { $notch_x + 2.0 }]]

# RING, NORTH EDGE WEST OF THE NOTCH
set_io_pin_constraint -pin_names [get_ports {ring_*}] \
  -region [edge_region top $margin [expr { $notch_x - $margin }]]
