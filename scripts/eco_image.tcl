# START DATABASE
# Each instance's master and place, and each net's wire, as they stood before the ECO
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start_block [[$start_db getChip] getBlock]
set start_cells [dict create]
foreach inst [$start_block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Segments as {layer x0 y0 x1 y1} from the wire's encoding. A new path, junction or short starts a new run of points.
proc wire_shapes { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if { $last != {} && [lindex $last 0] == $layer } {
        lassign [lindex $last 1] x0 y0
        lassign $point x1 y1
        lappend shapes [list $layer [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] \
          [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
      }
      set last [list $layer $point]
    } elseif { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE] } {
      set last {}
    }
  }
  return [lsort $shapes]
}

set start_wires [dict create]
foreach net [$start_block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set start_wires [$net getName] [wire_shapes $net]
  }
}

# FINAL DATABASE
read_db $::env(ODB)
set block [ord::get_db_block]
set unit [expr { double([$block getDefUnits]) }]
set out [open $::env(SHAPES) w]

proc box_line { kind x0 y0 x1 y1 } {
  global unit
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr { $x0 / $unit }] [expr { $y0 / $unit }] \
    [expr { $x1 / $unit }] [expr { $y1 / $unit }]]
}

proc inst_line { kind inst } {
  set box [$inst getBBox]
  return [box_line $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [$block getDieArea]
puts $out [box_line die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# CELLS
# Fillers are left out, since the ECO removes and inserts them all.
set added 0
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set name [$inst getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { ![dict exists $start_cells $name] } {
    set kind added
    incr added
  } else {
    lassign [dict get $start_cells $name] start_master start_place
    if { $start_place != [$inst getLocation] } {
      set kind moved
      incr moved
    } elseif { $start_master != [$master getName] } {
      set kind resized
      incr resized
    } else {
      set kind kept
      incr kept
    }
  }
  puts $out [inst_line $kind $inst]
}

# WIRES
# A net whose wire differs from the start, or which is new, is drawn by its wire segments, widened to 0.3 um so
# that one shows at the picture's scale.
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set shapes [wire_shapes $net]
  set name [$net getName]
  if { ![dict exists $start_wires $name] } {
    incr new_nets
  } elseif { [dict get $start_wires $name] == $shapes } {
    continue
  } else {
    incr rerouted
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    puts $out [box_line wire [expr { $x0 - 150 }] [expr { $y0 - 150 }] [expr { $x1 + 150 }] [expr { $y1 + 150 }]]
  }
}
close $out

puts "ECO image: $added cells added, $moved moved, $resized resized, $kept unchanged (fillers not counted)"
puts "ECO image: $new_nets new nets and $rerouted existing nets with a changed wire"
