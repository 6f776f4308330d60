read_db $::env(ODB)
set block [ord::get_db_block]
set unit [$block getDefUnits]
set out [open $::env(SHAPES) w]

proc box_line {kind box unit} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# OUTLINE
puts $out [box_line die [$block getDieArea] $unit]
foreach row [$block getRows] {
  puts $out [box_line row [$row getBBox] $unit]
}

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match entry_* [$inst getName]]} {
    set kind entry
  } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox] $unit]
}
close $out
