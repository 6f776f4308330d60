read_db $::env(ODB)
set block [ord::get_db_block]
set unit [$block getDefUnits]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set out [open $::env(SHAPES) w]

proc box_line {kind x1 y1 x2 y2 unit} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}] \
    [expr {$x2 / double($unit)}] [expr {$y2 / double($unit)}]]
}

# Index of the GCell that holds a coordinate
proc cell_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# GUIDES
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    continue
  }
  array unset seen
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    if {$level < 2} {
      continue
    }
    set box [$guide getBox]
    set i1 [cell_index $grid_x [expr {[$box xMin] + 1}]]
    set i2 [cell_index $grid_x [expr {[$box xMax] - 1}]]
    set j1 [cell_index $grid_y [expr {[$box yMin] + 1}]]
    set j2 [cell_index $grid_y [expr {[$box yMax] - 1}]]
    for {set i $i1} {$i <= $i2} {incr i} {
      for {set j $j1} {$j <= $j2} {incr j} {
        if {![info exists seen($level,$i,$j)]} {
          set seen($level,$i,$j) 1
          incr usage($level,$i,$j)
        }
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  puts "FAIL no global-route guides in $::env(ODB)"
  exit 1
}

# TRACKS PER GCELL
set levels {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 2 && $level <= 7} {
    lappend levels $level
    set pitch($level) [$layer getPitch]
    set horizontal($level) [expr {[$layer getDirection] == "HORIZONTAL"}]
  }
}

# LOAD MAP
# A GCell's load is the largest share, over the signal layers, of its tracks that guides cross. Blockages and the
# grid are not subtracted, so the map is relative and not the router's own capacity.
puts $out [box_line die {*}[[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] \
  [[$block getDieArea] yMax] $unit]
set loads {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set x1 [lindex $grid_x $i]
  set x2 [lindex $grid_x [expr {$i + 1}]]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y1 [lindex $grid_y $j]
    set y2 [lindex $grid_y [expr {$j + 1}]]
    set load 0.0
    foreach level $levels {
      if {![info exists usage($level,$i,$j)]} {
        continue
      }
      set span [expr {$horizontal($level) ? $y2 - $y1 : $x2 - $x1}]
      set tracks [expr {max(1.0, double($span) / $pitch($level))}]
      set load [expr {max($load, $usage($level,$i,$j) / $tracks)}]
    }
    lappend loads $load
    set bin [expr {min(4, int($load * 5))}]
    puts $out [box_line load$bin $x1 $y1 $x2 $y2 $unit]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [box_line outline [$box xMin] [$box yMin] [$box xMax] [$box yMax] $unit]
  }
}
close $out
set loads [lsort -real $loads]
puts [format "Guides %d, GCells %d, load median %.2f, 99th percentile %.2f, largest %.2f" $guides [llength $loads] \
  [lindex $loads [expr {[llength $loads] / 2}]] [lindex $loads [expr {[llength $loads] * 99 / 100}]] [lindex $loads end]]
