# SCAN CHAIN STITCHING

set block [ord::get_db_block]
set core_chain_count 16
set ring_chain 16

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_lib_cell { inst } {
  global scan_lib_cells
  set name [[$inst getMaster] getName]
  if { ![info exists scan_lib_cells($name)] } {
    set scan_lib_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
  }
  return $scan_lib_cells($name)
}

# Order flops along strips across their bounding box, alternating direction,
# starting at the strip and end nearest the anchor point. A pitch of 1 means
# sqrt(3A/n), which balances the hop along a strip against the hop across.
proc scan_serpentine { flops positions anchor strips_along_x pitch_factor } {
  set count [llength $flops]
  if { $count < 2 } {
    return $flops
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [dict get $positions $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x_low [lindex $xs 0]
  set x_high [lindex $xs end]
  set y_low [lindex $ys 0]
  set y_high [lindex $ys end]
  set width [expr { max(1, $x_high - $x_low) }]
  set height [expr { max(1, $y_high - $y_low) }]
  lassign $anchor anchor_x anchor_y

  set short_side [expr { $strips_along_x ? $height : $width }]
  set pitch [expr { $pitch_factor * sqrt(3.0 * $width * $height / $count) }]
  set strip_count [expr { max(1, int(round($short_side / $pitch))) }]
  set pitch [expr { double($short_side) / $strip_count + 1e-6 }]
  if { $strips_along_x } {
    set reverse_strips [expr { abs($anchor_y - $y_high) < abs($anchor_y - $y_low) }]
    set reverse_first [expr { abs($anchor_x - $x_high) < abs($anchor_x - $x_low) }]
  } else {
    set reverse_strips [expr { abs($anchor_x - $x_high) < abs($anchor_x - $x_low) }]
    set reverse_first [expr { abs($anchor_y - $y_high) < abs($anchor_y - $y_low) }]
  }

  set keyed {}
  foreach flop $flops {
    lassign [dict get $positions $flop] x y
    if { $strips_along_x } {
      set across [expr { $y - $y_low }]
      set along $x
    } else {
      set across [expr { $x - $x_low }]
      set along $y
    }
    set strip [expr { int($across / $pitch) }]
    if { $reverse_strips } {
      set strip [expr { $strip_count - 1 - $strip }]
    }
    if { ($strip % 2 == 1) != $reverse_first } {
      set along [expr { -$along }]
    }
    lappend keyed [list $strip $along $flop]
  }
  # lsort is stable, so the second sort keeps the order within each strip.
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc scan_wire_length { flops positions } {
  set length 0
  lassign [dict get $positions [lindex $flops 0]] x0 y0
  foreach flop [lrange $flops 1 end] {
    lassign [dict get $positions $flop] x y
    incr length [expr { abs($x - $x0) + abs($y - $y0) }]
    set x0 $x
    set y0 $y
  }
  return $length
}

# Scan flops and their placement
set flops {}
set positions [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    utl::error FLW 964 "Scan stitch: [$inst getName] is not placed.\
      Run this script after a global placement."
  }
  set box [$inst getBBox]
  lappend flops $inst
  dict set positions $inst [list \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [llength $flops] == 0 } {
  utl::error FLW 965 "Scan stitch: no scan flop found. Run scan_swap.tcl after floorplan."
}

# Clock domains and branches
# Each domain is traced forward from its clock port through buffers,
# inverters and clock gates to the CLK pins of the scan flops. A flop's branch
# is the clock gate that it hangs on, or its domain for an ungated flop.
set domain_of [dict create]
set branch_of [dict create]
set untraced_loads 0
foreach {domain port} {core core_clk ring ring_clk} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 966 "Scan stitch: clock port $port is missing or unconnected."
  }
  set pending [list [list [$bterm getNet] 0 $domain]]
  set visited [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net inverted branch
    set pending [lrange $pending 0 end-1]
    if { [dict exists $visited $net] } {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [dict exists $positions $inst] } {
        if { $pin != "CLK" } {
          incr untraced_loads
          continue
        }
        if { $inverted } {
          utl::error FLW 967 "Scan stitch: [$inst getName] is clocked on the falling edge of $port."
        }
        if { [dict exists $domain_of $inst] && [dict get $domain_of $inst] != $domain } {
          utl::error FLW 968 "Scan stitch: [$inst getName] is reached from both clock ports."
        }
        dict set domain_of $inst $domain
        dict set branch_of $inst $branch
        continue
      }
      if { [$master isBlock] } {
        continue
      }
      set lib_cell [scan_lib_cell $inst]
      set is_buffer [expr { $lib_cell != "" && [get_property $lib_cell is_buffer] }]
      set is_inverter [expr { $lib_cell != "" && [get_property $lib_cell is_inverter] }]
      set is_gate [expr { [[$iterm getMTerm] getSigType] == "CLOCK" }]
      if { !$is_buffer && !$is_inverter && !$is_gate } {
        incr untraced_loads
        continue
      }
      set next_branch [expr { $is_gate ? [$inst getName] : $branch }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [list [$output getNet] [expr { $inverted ^ $is_inverter }] $next_branch]
        }
      }
    }
  }
}
if { $untraced_loads > 0 } {
  puts "Scan stitch: $untraced_loads clock loads are data pins and were not traced"
}

set core_flops {}
set ring_flops {}
foreach flop $flops {
  if { ![dict exists $domain_of $flop] } {
    utl::error FLW 969 "Scan stitch: the clock of [$flop getName] traces to neither core_clk nor ring_clk."
  }
  if { [dict get $domain_of $flop] == "core" } {
    lappend core_flops $flop
  } else {
    lappend ring_flops $flop
  }
}
if { [llength $core_flops] < $core_chain_count || [llength $ring_flops] == 0 } {
  utl::error FLW 970 "Scan stitch: [llength $core_flops] core and [llength $ring_flops] ring flops\
    are too few for the chains."
}

# Synchronizer first stages
# A flop whose D comes, through buffers and inverters only, from a flop of the
# other domain or from an input port may be a synchronizer's first stage. Such a
# flop must not end a chain, because scan_out would then be a second load on it.
set first_stages [dict create]
foreach flop $flops {
  set net [[$flop findITerm D] getNet]
  set source ""
  while { $net != "NULL" && $source == "" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set source port
      }
    }
    if { $source != "" } {
      break
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [dict exists $domain_of $inst] } {
      if { [dict get $domain_of $inst] != [dict get $domain_of $flop] } {
        set source crossing
      }
      break
    }
    set lib_cell [scan_lib_cell $inst]
    if { $lib_cell == "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
      break
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  if { $source != "" || [string match *stage1* [$flop getName]] } {
    dict set first_stages $flop 1
  }
}
puts "Scan stitch: [dict size $first_stages] possible synchronizer first stages kept off chain ends"

# Core chains by location
# The node banks, in level order, form a path through the streets. Every core
# flop is projected onto the nearest segment of that path, and the sorted
# flops are cut into chains of equal length, so chain L lies near bank L.
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {g_level\\?\[([0-9]+)\\?\]} [$inst getName] -> level] } {
    set box [$inst getBBox]
    dict set banks $level [list \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
}
set path {}
foreach level [lsort -integer [dict keys $banks]] {
  lappend path [dict get $banks $level]
}
if { [llength $path] < 2 } {
  utl::error FLW 974 "Scan stitch: fewer than two node banks (g_level\[L\]) were found."
}
puts "Scan stitch: core chains follow [llength $path] node banks in level order"

set segments {}
set start 0.0
for { set i 0 } { $i < [llength $path] - 1 } { incr i } {
  lassign [lindex $path $i] x0 y0
  lassign [lindex $path [expr { $i + 1 }]] x1 y1
  set length [expr { max(1.0, hypot($x1 - $x0, $y1 - $y0)) }]
  lappend segments [list $x0 $y0 $x1 $y1 $length $start]
  set start [expr { $start + $length }]
}
set last_segment [expr { [llength $segments] - 1 }]

set keyed {}
foreach flop $core_flops {
  lassign [dict get $positions $flop] x y
  set best_distance inf
  set best_position 0.0
  set index 0
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 length start
    # The path extends beyond its first and last bank.
    set t [expr { (($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)) / ($length * $length) }]
    if { $index > 0 } {
      set t [expr { max(0.0, $t) }]
    }
    if { $index < $last_segment } {
      set t [expr { min(1.0, $t) }]
    }
    set distance [expr { hypot($x - $x0 - $t * ($x1 - $x0), $y - $y0 - $t * ($y1 - $y0)) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best_position [expr { $start + $t * $length }]
    }
    incr index
  }
  lappend keyed [list $best_position $flop]
}
set core_order {}
foreach entry [lsort -real -index 0 $keyed] {
  lappend core_order [lindex $entry 1]
}

set chains [dict create]
set core_count [llength $core_order]
for { set chain 0 } { $chain < $core_chain_count } { incr chain } {
  set first [expr { $chain * $core_count / $core_chain_count }]
  set last [expr { ($chain + 1) * $core_count / $core_chain_count - 1 }]
  dict set chains $chain [lrange $core_order $first $last]
}
dict set chains $ring_chain $ring_flops

# Order and connect each chain
set total 0
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 971 "Scan stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing."
  }

  lassign [$scan_in getFirstPinLocation] placed anchor_x anchor_y
  if { !$placed } {
    lassign [dict get $positions [lindex $members 0]] anchor_x anchor_y
  }

  # Strips in both directions at three pitches; the shortest order wins. A
  # chain that spans two channels then crosses the banks between them once.
  set best_wire -1
  foreach strips_along_x {1 0} {
    foreach pitch_factor {0.5 1.0 2.0} {
      set order [scan_serpentine $members $positions [list $anchor_x $anchor_y] \
        $strips_along_x $pitch_factor]
      set wire [scan_wire_length $order $positions]
      if { $best_wire < 0 || $wire < $best_wire } {
        set best_wire $wire
        set best_order $order
      }
    }
  }
  set members $best_order

  # One run of flops for each clock branch
  # A hop between two clock gates' branches carries the early and late derates on both branches below their common
  # buffer, about 14 ps of hold at FF against 3 ps between leaves of one branch (runs 11 and 14). Each branch's flops
  # are therefore stitched in one run, the runs in the order of their mean place in the serpentine above.
  set runs [dict create]
  set index_sum [dict create]
  set index 0
  foreach flop $members {
    set branch [dict get $branch_of $flop]
    dict lappend runs $branch $flop
    dict incr index_sum $branch $index
    incr index
  }
  set keyed {}
  dict for {branch run} $runs {
    lappend keyed [list [expr { double([dict get $index_sum $branch]) / [llength $run] }] $branch]
  }
  set members {}
  set anchor [list $anchor_x $anchor_y]
  foreach entry [lsort -real -index 0 $keyed] {
    set run [dict get $runs [lindex $entry 1]]
    set best_wire -1
    foreach strips_along_x {1 0} {
      foreach pitch_factor {0.5 1.0 2.0} {
        set order [scan_serpentine $run $positions $anchor $strips_along_x $pitch_factor]
        lassign [dict get $positions [lindex $order 0]] first_x first_y
        set wire [expr { abs($first_x - [lindex $anchor 0]) + abs($first_y - [lindex $anchor 1]) \
          + [scan_wire_length $order $positions] }]
        if { $best_wire < 0 || $wire < $best_wire } {
          set best_wire $wire
          set best_order $order
        }
      }
    }
    lappend members {*}$best_order
    set anchor [dict get $positions [lindex $best_order end]]
  }

  # Move the last flop that is no first stage to the end.
  set tail [expr { [llength $members] - 1 }]
  while { $tail >= 0 && [dict exists $first_stages [lindex $members $tail]] } {
    incr tail -1
  }
  if { $tail < 0 } {
    utl::error FLW 972 "Scan stitch: chain $chain holds only synchronizer first stages."
  }
  set end_flop [lindex $members $tail]
  set members [concat [lreplace $members $tail $tail] [list $end_flop]]

  set previous_net [$scan_in getNet]
  if { $previous_net == "NULL" } {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }

  # Buffer on scan_in
  # The flow buffers the ports before the chains exist, so each scan input gets its buffer here. It is not
  # marked dont_touch, since hold repair then finds no load to buffer on the port net and stops (RSZ-3009).
  regsub {^SDFHx[0-9]+} [[[lindex $members 0] getMaster] getName] BUFx2 buffer_cell
  set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect $previous_net
  set previous_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $previous_net
  $input_buffer setLocation $anchor_x $anchor_y
  $input_buffer setPlacementStatus PLACED
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }

  # Replace the tie on scan_out
  # The port gets a buffer of its own unless the flow has already added one,
  # so that it does not load the functional net of the last flop.
  set port_net [$scan_out getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $port_net
  }
  set driver [scan_driver $port_net]
  if { $driver != "NULL" && [get_property [scan_lib_cell [$driver getInst]] is_buffer] } {
    set buffer [$driver getInst]
    set tie "NULL"
  } else {
    set tie $driver
    if { $tie != "NULL" } {
      $tie disconnect
    }
    regsub {^SDFHx[0-9]+} [[$end_flop getMaster] getName] BUFx2 buffer_cell
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$end_flop getLocation]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set tie_net [$iterm getNet]
      if { $tie_net != "NULL" } {
        set tie [scan_driver $tie_net]
        $iterm disconnect
        if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
          odb::dbNet_destroy $tie_net
        }
      }
      $iterm connect $previous_net
    }
  }
  if { $tie == "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]] } {
    utl::error FLW 973 "Scan stitch: scan_out\[$chain\] was not tied low in the netlist."
  }
  if { [$tie getNet] == "NULL" } {
    odb::dbInst_destroy [$tie getInst]
  }

  set domain [dict get $domain_of [lindex $members 0]]
  set length [llength $members]
  incr total $length
  set wire [expr { [scan_wire_length $members $positions] / double([$block getDbUnitsPerMicron]) }]
  puts [format "Scan stitch: chain %2d  %-4s  %5d flops  %3d branches  %6.0f um  %s to %s" $chain $domain $length \
    [dict size $runs] $wire [[lindex $members 0] getName] [$end_flop getName]]
}
puts "Scan stitch: $total flops in [dict size $chains] chains"
