# BANK STREETS
# Each street is a column of MY banks (pins east) facing a column of R0 banks (pins west) across a channel that
# holds the logic of both levels. Backs of neighbouring columns abut, because rows narrower than 14 um between
# two macros would get no tap cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set margin [expr { double([$core xMin] - [$die xMin]) / $dbu }]
set core_notch_x [expr { $die_width / 2.0 - $margin }]
set core_notch_y [expr { $die_height / 2.0 - $margin }]

set node_master [[ord::get_db] findMaster fakeram_256x64]
set result_master [[ord::get_db] findMaster fakeram7_2048x39]
set bank_width [expr { double([$node_master getWidth]) / $dbu }]
set bank_height [expr { double([$node_master getHeight]) / $dbu }]
set result_width [expr { double([$result_master getWidth]) / $dbu }]
set result_height [expr { double([$result_master getHeight]) / $dbu }]

proc snap_down { value } {
  return [expr { 0.054 * floor($value / 0.054 + 1e-6) }]
}

proc snap_up { value } {
  return [expr { 0.054 * ceil($value / 0.054 - 1e-6) }]
}

# COLUMNS IN X
# West leg: result strip flush on the west core edge, then street A with its R0 column on the notch wall.
# Southeast leg: streets B and C share its width, the MY column of B against the back of street A.
# With every back abutting, the width that the outline leaves goes into the channels, which come out
# wider than the planned 33 um (37 um in A and 35 um in B and C at the first synthesis).
# The 2 um keep-out around each macro is cut from the rows at the tap cell step (MACRO_ROWS_HALO_X/Y).
set result_channel 22.0
set column(result_west) [snap_up $margin]
set column(result_east) [snap_up [expr { $margin + $result_width + $result_channel }]]
set column(A_west) [snap_up [expr { $column(result_east) + $result_width }]]
set column(A_east) [snap_down [expr { $core_notch_x - $bank_width }]]
set column(B_west) [snap_up $core_notch_x]
set column(C_east) [snap_down [expr { $die_width - $margin - $bank_width }]]
set southeast_channel [expr { ($column(C_east) - $column(B_west) - 3 * $bank_width) / 2.0 }]
set column(B_east) [snap_down [expr { $column(B_west) + $bank_width + $southeast_channel }]]
set column(C_west) [snap_up [expr { $column(B_east) + $bank_width }]]

foreach street {A B C} {
  set channel($street) [expr { $column(${street}_east) - $column(${street}_west) - $bank_width }]
}
puts [format "Macros: channels A %.2f B %.2f C %.2f um, result channel %.2f um" \
  $channel(A) $channel(B) $channel(C) [expr { $column(result_east) - $column(result_west) - $result_width }]]
foreach street {A B C} {
  if { $channel($street) < 30.0 } {
    utl::warn FLW 910 "Street $street channel is [format %.2f $channel($street)] um, below the planned 33 um."
  }
}

# ROWS IN Y
# Four bank rows in the west leg leave three equal bands: south (ingress, update unit), middle (the turn
# from level 11 to 12) and north (result output, ring node). Streets B and C share the two lower rows of A.
# Stacked banks stand stack_gap apart, because rd_out[0] lies 48 nm above a bank's lower edge on M4 and
# would break the M4 spacing to the obstruction of an abutting bank below (eight such errors were left
# after detailed routing).
set stack_gap 0.864
set band [expr { ($die_height - 2 * $margin - 4 * $bank_height - 2 * $stack_gap) / 3.0 }]
set row_y(0) [expr { $margin + $band }]
set row_y(1) [expr { $row_y(0) + $bank_height + $stack_gap }]
set row_y(2) [expr { $die_height - $margin - $band - 2 * $bank_height - $stack_gap }]
set row_y(3) [expr { $row_y(2) + $bank_height + $stack_gap }]
puts [format "Macros: bands of %.2f um, bank rows at y %.2f %.2f %.2f %.2f" \
  $band $row_y(0) $row_y(1) $row_y(2) $row_y(3)]
if { $band < 10.0 || $row_y(1) + $bank_height > $core_notch_y } {
  utl::error FLW 911 "The bank rows do not fit the outline."
}

# LEVEL TO BANK POSITION
# The chain runs east along the lower rows (0 to 5), turns in street C, returns along the second rows
# (6 to 11) and turns north up street A (12 to 15).
set bank_position {
  0 {A_west 0}  1 {A_east 0}  2 {B_west 0}  3 {B_east 0}  4 {C_west 0}  5 {C_east 0}
  6 {C_east 1}  7 {C_west 1}  8 {B_east 1}  9 {B_west 1}  10 {A_east 1} 11 {A_west 1}
  12 {A_west 2} 13 {A_east 2} 14 {A_east 3} 15 {A_west 3}
}

# NODE BANKS
# Synthesis keeps the generate index in the flat name, escaped as g_level\[L\]. place_macro moves each
# bank by less than a track pitch so that its M4 pins sit on the M4 tracks.
set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {g_level\\?\[([0-9]+)\\?\]} $name -> level] || ![dict exists $bank_position $level] } {
    utl::error FLW 912 "Node bank $name has no level in the street plan."
  }
  lassign [dict get $bank_position $level] column_name row
  set orientation [expr { [string match *_west $column_name] ? "MY" : "R0" }]
  place_macro -macro_name $name -location [list $column($column_name) $row_y($row)] -orientation $orientation
  puts [format "Macros: level %2d %-36s %-6s row %d %s" $level $name $column_name $row $orientation]
  incr placed
}

# RESULT BANKS
# R180 on the west and MX on the east put both banks' pins on the result channel, with read data at the
# north end beside the output registers and the address at the south end.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_2048x39" } {
    continue
  }
  set name [$inst getName]
  if { [string match *u_bank0* $name] } {
    place_macro -macro_name $name -location [list $column(result_west) $row_y(0)] -orientation R180
  } elseif { [string match *u_bank1* $name] } {
    place_macro -macro_name $name -location [list $column(result_east) $row_y(0)] -orientation MX
  } else {
    utl::error FLW 913 "Result bank $name is neither u_bank0 nor u_bank1."
  }
  puts "Macros: result bank $name"
  incr placed
}
puts "Macros: $placed macros placed"
