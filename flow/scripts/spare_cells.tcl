# SPARE CELLS
source flow/scripts/spare_clusters.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master { kind } {
  set master [[ord::get_db] findMaster ${kind}_$::spare_flavor]
  if { $master == "NULL" } {
    utl::error FLW 980 "Spare cells: ${kind}_$::spare_flavor is not in the loaded libraries."
  }
  return $master
}

# Instance names escape their brackets, so registers are matched on the plain name.
proc spare_registers { prefixes } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if { [string equal -length [string length $prefix] $prefix $name] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc spare_centre { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [llength $insts]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Cells are set down on a small grid around the centre and the detailed placer legalizes them.
proc spare_place { inst centre index } {
  lassign $centre x y
  set columns 5
  set column [expr { $index % $columns - $columns / 2 }]
  set row [expr { $index / $columns - 2 }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr { int($x + $column * 1.3 * $dbu) }] [expr { int($y + $row * 0.27 * $dbu) }]
  $inst setPlacementStatus PLACED
}

set created 0
# A tie cell is added whenever the last one has its share of inputs.
proc spare_low { cluster centre index_name } {
  upvar $index_name index
  global spare_tie_net spare_tie_count spare_tie_number
  if { [info exists spare_tie_net($cluster)] && $spare_tie_count($cluster) < $::spare_tie_loads } {
    incr spare_tie_count($cluster)
    return $spare_tie_net($cluster)
  }
  set block [ord::get_db_block]
  set number [expr { [info exists spare_tie_number($cluster)] ? $spare_tie_number($cluster) + 1 : 0 }]
  set tie [odb::dbInst_create $block [spare_master $::spare_tie] spare_${cluster}_tie_$number]
  set net [odb::dbNet_create $block spare_${cluster}_low_$number]
  [$tie findITerm L] connect $net
  spare_place $tie $centre $index
  incr index
  set spare_tie_net($cluster) $net
  set spare_tie_count($cluster) 1
  set spare_tie_number($cluster) $number
  return $net
}

dict for {cluster spec} $::spare_clusters {
  set anchor {}
  foreach prefix [dict get $spec anchor] {
    set matched [spare_registers [list $prefix]]
    if { [llength $matched] == 0 } {
      utl::error FLW 981 "Spare cells: no register matches $prefix of cluster $cluster."
    }
    lappend anchor {*}$matched
  }
  set centre [spare_centre $anchor]
  set index 0

  # Gates
  dict for {kind count} [dict get $spec gates] {
    for { set number 0 } { $number < $count } { incr number } {
      set inst [odb::dbInst_create $block [spare_master $kind] spare_${cluster}_${kind}_$number]
      spare_place $inst $centre $index
      incr index
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect [spare_low $cluster $centre index]
        }
      }
    }
  }

  # Flops
  # Flops stay free of dont_touch, since the tree builder must connect their clock pins. The chains take them in.
  foreach {leaf register} [dict get $spec flops] {
    set reference [lindex [spare_registers [list $register]] 0]
    if { $reference == "" } {
      utl::error FLW 982 "Spare cells: no register $register for cluster $cluster."
    }
    set clock_net [[$reference findITerm CLK] getNet]
    set scan_enable_net [[$reference findITerm SE] getNet]
    set name spare_${cluster}_${leaf}_flop
    set inst [odb::dbInst_create $block [spare_master $::spare_flop] $name]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm D] connect [spare_low $cluster $centre index]
    [$inst findITerm SE] connect $scan_enable_net
    set output_net [odb::dbNet_create $block ${name}_qn]
    [$inst findITerm QN] connect $output_net
    [$inst findITerm SI] connect $output_net
    spare_place $inst $centre $index
    incr index
  }

  puts [format "Spare cells: cluster %-8s %3d cells at (%.1f, %.1f) um beside %d registers" $cluster $index \
    [expr { [lindex $centre 0] / $dbu }] [expr { [lindex $centre 1] / $dbu }] [llength $anchor]]
  incr created $index
}
# SUPPLIES AND DONT_TOUCH
# A dont_touch cell or net takes no new connection, so the supply pins are joined first. The repairs must not size
# the spare gates or buffer their tie nets. The flops stay free for the tree builder.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_low_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
set unpowered 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        incr unpowered
      }
    }
  }
}
if { $unpowered > 0 } {
  utl::error FLW 983 "Spare cells: $unpowered supply pins of spare cells are on no net."
}
puts "Spare cells: $created cells in [dict size $::spare_clusters] clusters"
