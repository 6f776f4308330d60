# PINS FROM THE PIN FILE
# Every signal pin takes the layer, shape and place that release 1.1's base revision gave it, and is fixed. The pin
# placer that runs after this hook then finds no pin to place, and no later step of the flow places pins.
set pin_file flow/pins/papeete_lpm.pins.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stream [open $pin_file r]
set text [read $stream]
close $stream

if { ![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> file_dbu] || $file_dbu != $dbu } {
  utl::error FLW 930 "$pin_file is not in $dbu units per micron."
}
if { ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x_min y_min x_max y_max] } {
  utl::error FLW 931 "$pin_file has no rectangular DIEAREA."
}
set die [$block getDieArea]
if { [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] != [list $x_min $y_min $x_max $y_max] } {
  utl::error FLW 932 "The die differs from the die of $pin_file."
}

# PIN SHAPES IN THE FILE
# Each entry of the PINS section gives its shapes relative to its FIXED point, with orientation N as the writer
# leaves them.
if { ![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_section] } {
  utl::error FLW 933 "$pin_file has no PINS section."
}
set file_pins [dict create]
foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$pins_section"] "\x01"] 1 end] {
  set name [lindex [split $entry] 0]
  if { ![regexp {\+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;} $entry -> origin_x origin_y orientation] \
    || $orientation != "N" } {
    utl::error FLW 934 "Pin $name in $pin_file is not FIXED with orientation N."
  }
  set shapes {}
  foreach {-> layer x1 y1 x2 y2} [regexp -all -inline \
    {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry] {
    lappend shapes [list $layer [expr { $origin_x + $x1 }] [expr { $origin_y + $y1 }] \
      [expr { $origin_x + $x2 }] [expr { $origin_y + $y2 }]]
  }
  dict set file_pins $name [lsort $shapes]
}

proc pin_shapes { bterm } {
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# SIGNAL PINS
set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { ![dict exists $file_pins $name] || [llength [dict get $file_pins $name]] != 1 } {
    utl::error FLW 935 "Port $name has no single shape in $pin_file."
  }
  lassign [lindex [dict get $file_pins $name] 0] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ($x1 + $x2) / 2.0 / $dbu }] [expr { ($y1 + $y2) / 2.0 / $dbu }]] \
    -pin_size [list [expr { double($x2 - $x1) / $dbu }] [expr { double($y2 - $y1) / $dbu }]]
  incr placed
}

# CHECK AGAINST THE FILE
# The supply pins come from the power grid script and must already equal the file's M9 straps.
set differences {}
foreach name [dict keys $file_pins] {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    lappend differences "$name missing"
    continue
  }
  if { [pin_shapes $bterm] != [dict get $file_pins $name] } {
    lappend differences "$name at [pin_shapes $bterm]"
  }
  foreach pin [$bterm getBPins] {
    if { [$bterm getSigType] ni {POWER GROUND} && [$pin getPlacementStatus] ni {FIRM LOCKED} } {
      lappend differences "$name not fixed"
    }
  }
}
if { [llength $differences] > 0 } {
  utl::error FLW 936 "[llength $differences] pins differ from $pin_file: [lrange $differences 0 4]"
}
utl::info FLW 937 "$placed signal pins placed and fixed from $pin_file, and all [dict size $file_pins] pins equal it."
