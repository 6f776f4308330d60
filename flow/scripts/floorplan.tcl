# The kept nets get dont_touch before the floorplan's removal of dead logic (flow/scripts/tap_nets.tcl).
source flow/scripts/tap_nets.tcl

# OUTLINE FROM THE NETLIST
# The L is the bounding box less its northeast quadrant, so it holds three quarters of W x H.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization 0.53
set aspect_ratio 1.3

# Scan flops replace the DFFHQN flops after this stage, so count each flop at its SDFH size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor] } {
    set scan_master [$db findMaster SDFHx${drive}_$flavor]
    if { $scan_master != "NULL" } {
      set master $scan_master
    }
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set l_area [expr { ($cell_area + $macro_area) / $utilization }]
set box_area [expr { $l_area * 4.0 / 3.0 }]

# Halves of W land on the site and M5 grid (0.432 um), halves of H on rows and M4 tracks (1.08 um).
set x_step 0.864
set y_step 2.16
set die_height [expr { $y_step * ceil(sqrt($box_area / $aspect_ratio) / $y_step) }]
set die_width [expr { $x_step * ceil($aspect_ratio * $die_height / $x_step) }]

# FROZEN OUTLINE
# The outline was fixed at RTL freeze. A netlist that derives another box is reported, and the frozen box is kept.
set frozen_width 275.616
set frozen_height 211.680
if { abs($die_width - $frozen_width) > 1e-6 || abs($die_height - $frozen_height) > 1e-6 } {
  utl::warn FLW 915 [format "The netlist gives a box of %.3f x %.3f um, and the frozen %.3f x %.3f um is kept." \
    $die_width $die_height $frozen_width $frozen_height]
}
set die_width $frozen_width
set die_height $frozen_height
set notch_x [expr { $die_width / 2.0 }]
set notch_y [expr { $die_height / 2.0 }]

puts [format "Outline: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: L area %.1f um2 at %.0f%%, box %.3f x %.3f um, notch above x %.3f and y %.3f" \
  $l_area [expr { 100 * $utilization }] $die_width $die_height $notch_x $notch_y]

# DIE AND CORE
# The core keeps 2.16 um (40 sites, 8 rows) from every die edge and from the notch, so no row, cell or
# rail reaches the notch.
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr { $die_width - $margin }]
set core_top [expr { $die_height - $margin }]
set core_notch_x [expr { $notch_x - $margin }]
set core_notch_y [expr { $notch_y - $margin }]

# The flow's floorplan step reads DIE_AREA and CORE_AREA after this hook, so the core it builds is the L
# itself and no row is made in the notch.
set ::env(DIE_AREA) [list 0 0 $die_width 0 $die_width $die_height 0 $die_height]
set ::env(CORE_AREA) [list \
  $core_left $core_bottom \
  $core_right $core_bottom \
  $core_right $core_notch_y \
  $core_notch_x $core_notch_y \
  $core_notch_x $core_top \
  $core_left $core_top]

# NOTCH BLOCKAGES
set notch [list [expr { round($notch_x * $dbu) }] [expr { round($notch_y * $dbu) }] \
  [expr { round($die_width * $dbu) }] [expr { round($die_height * $dbu) }]]
odb::dbBlockage_create $block {*}$notch
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$notch
}
puts "Outline: placement blockage and M1-M9 obstructions over the notch"
