set block_file $::env(CHECK_ODB)
read_db $block_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set notch_x [expr { $die_width / 2 }]
set notch_y [expr { $die_height / 2 }]
set failures 0

proc report_item { passed item detail } {
  global failures
  if { $passed } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns { value } {
  return [format %.2f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

proc in_notch { box } {
  global notch_x notch_y
  return [expr { [$box xMax] > $notch_x && [$box yMax] > $notch_y }]
}

proc is_macro { inst } {
  return [[$inst getMaster] isBlock]
}

proc routing_level { layer_name } {
  return [[[[ord::get_db] getTech] findLayer $layer_name] getRoutingLevel]
}

# Routing level and point of every vertex of a net's wire
proc wire_points { net } {
  set points {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      lappend points [list [[$decoder getLayer] getRoutingLevel] $x $y]
    }
  }
  return $points
}

# UTILIZATION OF THE L
# The outline is sized for 53% at synthesis. Buffers from placement may add up to three points. The tree, repair
# and fill cells of a routed database are later additions, so utilization is judged on the placed database only.
set l_area [expr { double($die_width) * $die_height * 3 / 4 }]
if { [info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) == "final" } {
  puts "SKIP utilization: judged on the placed database, not on $block_file"
} else {
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr { $used_area + double([$master getWidth]) * [$master getHeight] }]
  }
  set utilization [expr { 100.0 * $used_area / $l_area }]
  report_item [expr { $utilization >= 50.0 && $utilization <= 56.0 }] utilization \
    [format "%.1f%% of the L's %.0f um2 (53%% at the start, at most 56%% placed)" $utilization \
      [expr { $l_area / $dbu / $dbu }]]
}

# OUTLINE
# The bounding box is about 1.3 to 1 and the notch is its northeast quarter.
set aspect [expr { double($die_width) / $die_height }]
report_item [expr { [$die xMin] == 0 && [$die yMin] == 0 && $aspect >= 1.25 && $aspect <= 1.35 }] outline \
  [format "%s x %s um, %.3f to 1, bounding box %.0f um2" [microns $die_width] [microns $die_height] $aspect \
    [expr { double($die_width) * $die_height / $dbu / $dbu }]]

# EMPTY NOTCH
set notch_items {}
foreach row [$block getRows] {
  if { [in_notch [$row getBBox]] } {
    lappend notch_items "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [in_notch [$inst getBBox]] } {
    lappend notch_items "instance [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [in_notch $box] } {
        lappend notch_items "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [in_notch $box] } {
        lappend notch_items "grid [$net getName]"
        break
      }
    }
  }
  # A straight wire cannot cross the notch without ending in it, so its vertices are enough.
  foreach point [wire_points $net] {
    lassign $point level x y
    if { $x > $notch_x && $y > $notch_y } {
      lappend notch_items "wire [$net getName]"
      break
    }
  }
}
report_item [expr { [llength $notch_items] == 0 }] notch \
  "[llength $notch_items] objects above x [microns $notch_x] and y [microns $notch_y] [lrange $notch_items 0 4]"

# MACRO ORIENTATION AND KEEP-OUTS
# Pins run along one vertical edge, so no bank may be rotated. The result banks are flipped in y so that
# read data faces north.
# Every macro keeps 2 um free of rows on each side.
set halo_x [expr { round(2.0 * $dbu) }]
set halo_y [expr { round(2.0 * $dbu) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { ![is_macro $inst] } {
    continue
  }
  set orient [$inst getOrient]
  set master_name [[$inst getMaster] getName]
  if { $master_name == "fakeram7_2048x39" } {
    set allowed {R180 MX}
  } else {
    set allowed {R0 MY MX R180}
  }
  report_item [expr { [lsearch $allowed $orient] >= 0 && [$inst isFixed] }] "orientation [$inst getName]" \
    "$orient, [$inst getPlacementStatus], allowed $allowed"
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
}

# Cells are legal only after detailed placement, so the keep-out is held by the rows and the fixed cells
# (taps and endcaps): no site lies within the halo of a macro.
set intruders {}
set objects [$block getRows]
foreach inst [$block getInsts] {
  if { ![is_macro $inst] && [$inst isFixed] } {
    lappend objects $inst
  }
}
foreach object $objects {
  set box [$object getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
      lappend intruders "[$object getName] at $name"
    }
  }
}
report_item [expr { [llength $intruders] == 0 }] "macro keep-outs" \
  "[llength $intruders] rows or fixed cells within [microns $halo_x] x [microns $halo_y] um of a macro [lrange $intruders 0 3]"

# PIN SIDES
set pin_rules {
  lk_         {west south}
  rs_         {west north}
  up_         {south west}
  cp_         {south west}
  scan_       {south any}
  core_       {south any}
  ring_       {north west}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set rule ""
  foreach {prefix sides} $pin_rules {
    if { [string match $prefix* $name] } {
      set rule $sides
      break
    }
  }
  set pins [$bterm getBPins]
  if { $rule == "" || [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
    lappend misplaced "$name (no rule or unplaced)"
    continue
  }
  set box [$bterm getBBox]
  lassign $rule edge half
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  switch $edge {
    west { set on_edge [expr { [$box xMin] <= 0 }] }
    south { set on_edge [expr { [$box yMin] <= 0 }] }
    north { set on_edge [expr { [$box yMax] >= $die_height }] }
  }
  switch $half {
    south { set in_half [expr { $y < $die_height / 2 }] }
    north { set in_half [expr { $y > $die_height / 2 }] }
    west { set in_half [expr { $x < $die_width / 2 }] }
    any { set in_half 1 }
  }
  if { !$on_edge || !$in_half || [in_notch $box] } {
    lappend misplaced "$name at [microns $x] [microns $y]"
  }
  incr counted
}
report_item [expr { [llength $misplaced] == 0 }] "pin sides" \
  "[llength $misplaced] of $counted pins off their edge [lrange $misplaced 0 3]"

# ROUTING LAYERS
# The router is set to M2 to M7, signal wires may touch M1 only for pin access, and M8 and M9 carry only
# the grid.
set lowest [routing_level M2]
set highest [routing_level M7]
set settings_ok 1
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if { [info exists ::env($setting)] } {
    set level [routing_level $::env($setting)]
    if { $level < $lowest || $level > $highest } {
      set settings_ok 0
    }
  }
}
report_item $settings_ok "routing settings" \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins on $::env(IO_PLACER_H) and $::env(IO_PLACER_V)"

set stray {}
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" }]
  if { !$supply } {
    foreach swire [$net getSWires] {
      lappend stray "special wire on [$net getName]"
    }
    foreach point [wire_points $net] {
      set level [lindex $point 0]
      if { $level < [routing_level M1] || $level > $highest } {
        lappend stray "[$net getName] on level $level"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { $level < $lowest || $level > $highest } {
        lappend stray "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report_item [expr { [llength $stray] == 0 }] "signal layers" "[llength $stray] signal wires above M7 or pins outside M2 to M7 [lrange $stray 0 3]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin_layers {}
  if { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  report_item [expr { $pin_layers == "M9" }] "supply pins $net_name" "on [expr { $pin_layers == {} ? {no layer} : $pin_layers }]"
}

# SCAN CHAINS
# A chain runs from scan_in[k] through SI and QN of each scan flop, possibly through repair buffers, to
# scan_out[k]. Chains 0 to 15 shift on core_clk and chain 16 on ring_clk.
proc passes_through { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc cell_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "POWER" } {
      return $iterm
    }
  }
  return "NULL"
}

proc cell_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Loads of a net reached through buffers and inverters
proc far_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [passes_through $inst] } {
        set output [cell_output $inst]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# Clock port that drives a clock pin, through buffers, inverters and clock gates
set clock_roots [dict create]
proc clock_root { iterm } {
  global clock_roots
  set net [$iterm getNet]
  set visited {}
  while { $net != "NULL" && [lsearch $visited $net] < 0 } {
    lappend visited $net
    if { [dict exists $clock_roots [$net getName]] } {
      set root [dict get $clock_roots [$net getName]]
      break
    }
    set root ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set root [$bterm getName]
      }
    }
    if { $root != "" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if { $gate_clock != "NULL" && [string match ICG* [[$inst getMaster] getName]] } {
      set net [$gate_clock getNet]
    } elseif { [passes_through $inst] } {
      set net [[cell_input $inst] getNet]
    } else {
      break
    }
  }
  foreach visited_net $visited {
    dict set clock_roots [$visited_net getName] $root
  }
  return $root
}

for { set chain 0 } { $chain < 17 } { incr chain } {
  set expected_clock [expr { $chain == 16 ? "ring_clk" : "core_clk" }]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" } {
    report_item 0 "scan chain $chain" "no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set reached_out 0
  while { 1 } {
    set loads [far_loads $net]
    set next ""
    foreach load $loads {
      if { [string match *dbBTerm* $load] && [$load getName] == [$scan_out getName] } {
        set reached_out 1
      } elseif { [string match *dbITerm* $load] && [[$load getMTerm] getName] == "SI" } {
        set next [$load getInst]
      }
    }
    if { $next == "" || $length > 20000 } {
      break
    }
    incr length
    lappend clocks [clock_root [$next findITerm CLK]]
    set net [[$next findITerm QN] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if { $length == 0 } {
    report_item 0 "scan chain $chain" "not stitched yet"
  } else {
    report_item [expr { $reached_out && $clocks == $expected_clock }] "scan chain $chain" \
      "$length flops on [join $clocks {, }], [expr { $reached_out ? {ends} : {does not end} }] at scan_out\[$chain\]"
  }
}

# SPARE CELLS
# Every cluster holds its gates and flops within spare_radius_um of the registers that it serves, and each spare flop
# hangs on the same clock gate, or the same ungated clock, as the register whose leaf it was made for.
source flow/scripts/spare_clusters.tcl

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc gate_above { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" } {
      return [$net getName]
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input [cell_input $driver]
    if { $input == "NULL" } {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return "NULL"
}

set spare_cells [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    dict set spare_cells [$inst getName] $inst
  }
}
dict for {cluster spec} $::spare_clusters {
  set anchor {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach prefix [dict get $spec anchor] {
      if { ![is_macro $inst] && [string equal -length [string length $prefix] $prefix $name] } {
        lappend anchor $inst
        break
      }
    }
  }
  set x 0.0
  set y 0.0
  foreach inst $anchor {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [expr { max(1, [llength $anchor]) }]
  set centre_x [expr { $x / $count }]
  set centre_y [expr { $y / $count }]

  set expected {}
  dict for {kind number} [dict get $spec gates] {
    for { set index 0 } { $index < $number } { incr index } {
      lappend expected spare_${cluster}_${kind}_$index
    }
  }
  foreach {leaf register} [dict get $spec flops] {
    lappend expected spare_${cluster}_${leaf}_flop
  }
  set missing {}
  set far {}
  set farthest 0.0
  foreach name $expected {
    if { ![dict exists $spare_cells $name] } {
      lappend missing $name
      continue
    }
    set box [[dict get $spare_cells $name] getBBox]
    set distance [expr { hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, \
      ([$box yMin] + [$box yMax]) / 2.0 - $centre_y) / $dbu }]
    set farthest [expr { max($farthest, $distance) }]
    if { $distance > $::spare_radius_um } {
      lappend far $name
    }
  }
  report_item [expr { [llength $anchor] > 0 && [llength $missing] == 0 && [llength $far] == 0 }] "spares $cluster" \
    "[expr { [llength $expected] - [llength $missing] }] of [llength $expected] cells, farthest\
    [format %.1f $farthest] um from [llength $anchor] registers\
    [expr { [llength $missing] ? "missing: [join $missing {, }]" : "" }]\
    [expr { [llength $far] ? "beyond $::spare_radius_um um: [join $far {, }]" : "" }]"

  foreach {leaf register} [dict get $spec flops] {
    set name spare_${cluster}_${leaf}_flop
    if { ![dict exists $spare_cells $name] } {
      continue
    }
    set reference ""
    foreach inst [$block getInsts] {
      if { [string equal -length [string length $register] $register [plain_name $inst]] } {
        set reference $inst
        break
      }
    }
    set flop [dict get $spare_cells $name]
    set spare_gate [gate_above [$flop findITerm CLK]]
    set reference_gate [expr { $reference == "" ? "none" : [gate_above [$reference findITerm CLK]] }]
    set stitched [expr { [[$flop findITerm SI] getNet] != [[$flop findITerm QN] getNet] }]
    report_item [expr { $spare_gate == $reference_gate && $stitched }] "spare flop $name" \
      "clocked from $spare_gate, [expr { $stitched ? "in a chain" : "not in a chain" }], its register from $reference_gate"
  }
}

puts "Floorplan check of $block_file: $failures failures"
if { $failures > 0 } {
  exit 1
}
