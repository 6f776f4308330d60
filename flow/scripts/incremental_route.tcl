proc incremental_route_footprint { master } {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} stem
  return $stem
}

proc incremental_route_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc incremental_route_signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

# Called ahead of the edits. Until incremental_route_finish, cells may be added, resized, moved or removed and pins
# connected to other nets.
proc incremental_route_begin {} {
  global incremental_route_before incremental_route_wires
  set block [ord::get_db_block]

  remove_fillers
  source $::env(PLATFORM_DIR)/fastroute.tcl

  # Cells as they stand before the edits
  set incremental_route_before [dict create]
  foreach inst [$block getInsts] {
    set names {}
    foreach net [incremental_route_signal_nets $inst] {
      lappend names [$net getName]
    }
    dict set incremental_route_before [$inst getName] \
      [list [incremental_route_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient] $names]
  }

  global_route -start_incremental

  # The global router drops the wires of every net that an edit touches, even where timing repair inserts a trial
  # buffer and takes it out again. Every wire is therefore detached from its net until the edits are done, and only
  # the nets whose pins changed lose theirs.
  set incremental_route_wires [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } { continue }
    set wire [$net getWire]
    dict set incremental_route_wires [$net getName] [list $wire [incremental_route_pins $net]]
    if { $wire != "NULL" } {
      $wire detach
    }
  }
}

# Detailed routing in single steps: one incremental pass, which routes only the nets without wires, and then
# search and repair around the markers. The router's own schedule would run its incremental pass three times over
# the whole die, and none of these can rip up a net that kept its wires, so they cannot mend a marker against one.
proc incremental_route_detailed { report_name } {
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted [$net getName]
    }
  }
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/${report_name}_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/${report_name}_maze.log -verbose 1
    set step_start [clock seconds]
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
    set violations [list [detailed_route_num_drvs]]
    set step_seconds [list [expr { [clock seconds] - $step_start }]]
    # Search and repair rows of the router's schedule, ripping up around markers only
    foreach offset {0 -1 -2 -3 -4 -5 -6 0 -1 -2 -3 -4 -5 -6} fixed_cost {16 16 16 16 16 16 16 24 24 24 24 24 32 32} \
      drc_cost {8 8 8 8 8 8 8 16 16 16 16 16 16 16} {
      if { [lindex $violations end] == 0 } { break }
      set step_start [clock seconds]
      drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
      lappend violations [detailed_route_num_drvs]
      lappend step_seconds [expr { [clock seconds] - $step_start }]
    }
    drt::step_end
  } message]
  set log [utl::teeStringEnd]
  set seconds [expr { [clock seconds] - $start }]
  if { $failed } {
    return [list error $message $log [llength $unrouted] $seconds]
  }
  return [list done $violations [llength $unrouted] $seconds $step_seconds]
}

proc incremental_route_finish { report_name } {
  global incremental_route_before incremental_route_wires
  set block [ord::get_db_block]

  # CHANGED CELLS
  set changed {}
  set moved {}
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $incremental_route_before $name] } {
      lappend changed $inst
      continue
    }
    lassign [dict get $incremental_route_before $name] footprint location orient
    if { $footprint != [incremental_route_footprint [[$inst getMaster] getName]] } {
      lappend changed $inst
    } elseif { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
      lappend moved $inst
    }
  }
  set removed 0
  dict for {name before} $incremental_route_before {
    if { [$block findInst $name] == "NULL" } {
      incr removed
      foreach net_name [lindex $before 3] {
        set net [$block findNet $net_name]
        if { $net != "NULL" } { dict set nets $net_name $net }
      }
    }
  }
  puts "Incremental route: [llength $changed] cells new or resized, [llength $moved] moved by the edits, $removed removed"

  # LEGALIZATION
  # Every other placed cell is locked, so only the new and resized cells move.
  set locations [dict create]
  foreach inst $changed {
    dict set locations [$inst getName] [$inst getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $locations [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set largest 0.0
  set shifted 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $changed {
    lassign [dict get $locations [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr { (abs($new_x - $x) + abs($new_y - $y)) / double($dbu) }]
    if { $distance > 0 } {
      incr shifted
      puts [format "Incremental route: legalization moved %s (%s) by %.2f um to (%.3f, %.3f)" [$inst getName] \
        [[$inst getMaster] getName] $distance [expr { $new_x / double($dbu) }] [expr { $new_y / double($dbu) }]]
    }
    set largest [expr { max($largest, $distance) }]
  }
  puts [format "Incremental route: legalization moved %d of %d cells, largest displacement %.2f um" $shifted \
    [llength $changed] $largest]

  # NETS WITH CHANGED OR MOVED PINS
  foreach inst [concat $changed $moved] {
    foreach net [incremental_route_signal_nets $inst] {
      dict set nets [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] in {POWER GROUND} || [dict exists $nets $name] } { continue }
    if { ![dict exists $incremental_route_wires $name]
      || [lindex [dict get $incremental_route_wires $name] 1] != [incremental_route_pins $net] } {
      dict set nets $name $net
    }
  }

  global_route -end_incremental

  # Wires back on the nets that keep their pins
  set kept 0
  set dropped 0
  dict for {name item} $incremental_route_wires {
    set wire [lindex $item 0]
    set net [$block findNet $name]
    if { $wire == "NULL" } {
      continue
    } elseif { $net == "NULL" || [dict exists $nets $name] } {
      odb::dbWire_destroy $wire
      incr dropped
    } else {
      $wire attach $net
      incr kept
    }
  }
  puts "Incremental route: [dict size $nets] nets with changed or moved pins, $dropped of them lose their wires, $kept keep theirs"

  set without_guides {}
  dict for {name net} $nets {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
      lappend without_guides $name
    }
  }
  if { [llength $without_guides] > 0 } {
    error "Incremental route: nets without route guides: $without_guides"
  }

  # NON-DEFAULT RULES
  # The router's incremental pass applies a net's non-default rule to the wires that it keeps, and then reports a
  # spacing marker at the pins of every clock net with the tree's double-spacing rule, about 800 on this block and
  # all over the die, which only ripping up the tree would clear. The rule is taken off the nets that keep their
  # wires while the router runs and put back afterwards, so new wires keep only the default spacing to those nets.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && ![dict exists $nets [$net getName]] } {
      lappend rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "Incremental route: non-default rules off on [llength $rules] nets that keep their wires"

  # DETAILED ROUTING
  # A pin left without an access point (DRT-1231) names a net whose wires stay from before. That net loses its
  # wires as well and the routing starts again.
  set lengths [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } { dict set lengths [$net getName] [$wire length] }
  }
  set attempts 3
  for { set pass 1 } { $pass <= $attempts } { incr pass } {
    set result [incremental_route_detailed $report_name]
    if { [lindex $result 0] == "done" } {
      lassign $result status violations routed seconds step_seconds
      puts "Incremental route: detailed route pass $pass, $routed nets without wires, $seconds s"
      foreach count $violations step_time $step_seconds step [lrange {incremental 1 2 3 4 5 6 7 8 9 10 11 12 13 14} 0 [expr { [llength $violations] - 1 }]] {
        puts "Incremental route: pass $pass step $step, $count violations, $step_time s"
      }
      break
    }
    lassign $result status message log routed seconds
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    puts "Incremental route: detailed route pass $pass stopped after $seconds s ($routed nets without wires): $message"
    if { [llength $pins] == 0 || $pass == $attempts } {
      error "Incremental route: detailed routing failed on pass $pass: $message"
    }
    foreach {line pin} $pins {
      set pin [string map {\\ {}} $pin]
      set iterm [$block findITerm $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        error "Incremental route: DRT-1231 names $pin, which is no connected pin"
      }
      set net [$iterm getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "Incremental route: $pin has no access point, net [$net getName] loses its wires"
    }
  }

  foreach item $rules {
    lassign $item net rule
    $net setNonDefaultRule $rule
  }

  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    set name [$net getName]
    if { $wire != "NULL" && (![dict exists $lengths $name] || [dict get $lengths $name] != [$wire length]) } {
      incr rerouted
    }
  }
  set remaining [lindex $violations end]
  puts "Incremental route: $rerouted nets routed anew or changed by detailed routing, $remaining violations left"
  if { $remaining > 0 } {
    error "Incremental route: $remaining routing violations remain, see $::env(REPORTS_DIR)/${report_name}_drc.rpt"
  }

  check_antennas -report_file $::env(REPORTS_DIR)/${report_name}_antennas.log

  # FILL
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
