# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and above (M5 is 19 ohm/um).
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The tree builder would put all eighteen banks on one macro tree of their own, clocked well away from the slices'
# registers. Their clock pins leave the net here and are hung on the register tree once it is built.
set ::bank_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::bank_instances [$inst getName]
  $iterm disconnect
}
puts "Bank clock pins taken off the tree: [llength $::bank_instances]"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_clk_net [[$block findBTerm core_clk] getNet]

# Sinks of a clock net: register and clock gate clock pins
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getIoType] == "INPUT" && ![$master isBlock] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# TAP LOCATIONS
set trunk_taps [dict create] ;# tap name to location in dbu

# One tap in the channel of each street row, halfway between a MY bank and the R0 bank that faces it.
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
foreach row_bottom [lsort -integer [dict keys $rows]] {
  set row_banks [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } \
    [dict get $rows $row_bottom]]
  set row_index [lsearch [lsort -integer [dict keys $rows]] $row_bottom]
  set street_index 0
  foreach west [lrange $row_banks 0 end-1] east [lrange $row_banks 1 end] {
    if { [$west getOrient] != "MY" || [$east getOrient] != "R0" } {
      continue
    }
    set x [expr { ([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2 }]
    set y [expr { ([[$west getBBox] yMin] + [[$west getBBox] yMax]) / 2 }]
    dict set trunk_taps row${row_index}_street$street_index [list $x $y]
    incr street_index
  }
}

# The result strip tap stands in the channel between the two result banks, at the median height of the sinks there.
set channel_west 1e12
set channel_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_2048x39" } {
    set channel_west [expr { min($channel_west, [[$inst getBBox] xMax]) }]
    set channel_east [expr { max($channel_east, [[$inst getBBox] xMin]) }]
  }
}
set heights {}
foreach iterm [clock_sinks $core_clk_net] {
  lassign [[$iterm getInst] getLocation] x y
  if { $x >= $channel_west && $x <= $channel_east } {
    lappend heights $y
  }
}
dict set trunk_taps result [list [expr { ($channel_west + $channel_east) / 2 }] [median $heights]]

# Band taps stand at the median location of their units' sinks. A band tap within band_tap_reach of another tap
# is left out, since the two would split the same group of sinks.
set band_tap_reach [expr { 30 * $micron }]
foreach {tap_name patterns} {
  south {u_ingress.* u_update.*}
  north {u_ring.* u_result.*}
} {
  set xs {}
  set ys {}
  foreach iterm [clock_sinks $core_clk_net] {
    set inst [$iterm getInst]
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [median $xs]
  set y [median $ys]
  set nearest 1e12
  dict for {other location} $trunk_taps {
    lassign $location other_x other_y
    set nearest [expr { min($nearest, abs($x - $other_x) + abs($y - $other_y)) }]
  }
  if { $nearest < $band_tap_reach } {
    puts [format "Trunk: no %s tap, since its sinks' median lies %.1f um from another tap" $tap_name \
      [expr { double($nearest) / $micron }]]
    continue
  }
  dict set trunk_taps $tap_name [list $x $y]
}

# TAP BUFFERS
# Each register and clock gate on core_clk moves to the net of its nearest tap. Buffers and nets take different
# names, since Verilog cannot hold an instance and a wire of one name.
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_nets [dict create]
dict for {tap_name location} $trunk_taps {
  set buffer [odb::dbInst_create $block $trunk_master core_clk_tap_buffer_$tap_name]
  set net [odb::dbNet_create $block core_clk_tap_$tap_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  dict set tap_nets $tap_name $net
}

set tap_sinks [dict create]
foreach iterm [clock_sinks $core_clk_net] {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e12
  dict for {tap_name location} $trunk_taps {
    lassign $location tap_x tap_y
    set distance [expr { abs($x - $tap_x) + abs($y - $tap_y) }]
    if { $distance < $best_distance } {
      set best $tap_name
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $best]
  dict incr tap_sinks $best
}

# TRUNK
# Every tap is fed from a root buffer beside the core_clk pin through the same number of buffers, spaced evenly
# along a path east or west through the south band and then north to the tap. Equal stage counts keep the
# taps' trunk delays close at both corners, and the post-tree hook evens out what remains.
set trunk_spacing [expr { 60 * $micron }]
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set root_y [expr { [[$block getCoreArea] yMin] + $micron }]

set root [odb::dbInst_create $block $trunk_master core_clk_trunk_root_buffer]
set root_net [odb::dbNet_create $block core_clk_trunk_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $core_clk_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

set longest 0
dict for {tap_name location} $trunk_taps {
  lassign $location tap_x tap_y
  set longest [expr { max($longest, abs($tap_x - $root_x) + abs($tap_y - $root_y)) }]
}
set trunk_stages [expr { int(ceil(double($longest) / $trunk_spacing)) }]

dict for {tap_name location} $trunk_taps {
  lassign $location tap_x tap_y
  set run_x [expr { $tap_x - $root_x }]
  set run_y [expr { $tap_y - $root_y }]
  set length [expr { abs($run_x) + abs($run_y) }]
  set upstream $root_net
  for { set stage 1 } { $stage < $trunk_stages } { incr stage } {
    set along [expr { double($length) * $stage / $trunk_stages }]
    if { $along <= abs($run_x) } {
      set x [expr { $root_x + round($along * ($run_x < 0 ? -1 : 1)) }]
      set y $root_y
    } else {
      set x $tap_x
      set y [expr { $root_y + round(($along - abs($run_x)) * ($run_y < 0 ? -1 : 1)) }]
    }
    set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_buffer_${tap_name}_$stage]
    set net [odb::dbNet_create $block core_clk_trunk_${tap_name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream $net
  }
  [[$block findInst core_clk_tap_buffer_$tap_name] findITerm A] connect $upstream
  puts [format "Trunk: tap %-14s at %6.1f %6.1f um, %5.1f um from the root, %4d sinks" $tap_name \
    [expr { double($tap_x) / $micron }] [expr { double($tap_y) / $micron }] [expr { double($length) / $micron }] \
    [dict get $tap_sinks $tap_name]]
}
puts "Trunk: [dict size $trunk_taps] taps, $trunk_stages buffers from the root to each tap"
detailed_placement

# TREE NETS
# The tree builder buffers only the nets listed here. A clock gate's output net gets no tree unless it is
# listed too, and ring_clk keeps a stock tree of its own.
set tree_nets [dict values $tap_nets]
lappend tree_nets [[$block findBTerm ring_clk] getNet]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated != "NULL" } {
    lappend tree_nets $gated
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [lmap net $tree_nets { $net getName }]]]
puts "Tree nets for the tree builder: [llength $tree_nets]"
