# SCRIPTS_DIR and PLATFORM_DIR come from the flow's make run target, which this script needs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEASURE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
# The guides that the flow writes carry no parasitics, so a database after global routing is routed again here.
if { [info exists ::env(MEASURE_GLOBAL_ROUTE)] } {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

# Mean of the early and late rising arrival of core_clk at a pin, in ps
proc clock_arrival { pin_name scene } {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop} [$path tag] -> path_scene] && $path_scene == $scene } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [sta::time_sta_ui [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]]
}

# Clock network below a net: buffers, clock gates, register clock pins and every pin on the way
proc walk_clock { net } {
  global walk
  if { $net == "NULL" } {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lappend walk(pins) "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [[$iterm getMTerm] getIoType] != "INPUT" } {
      continue
    }
    if { [regexp {^BUFx} [$master getName]] } {
      lappend walk(buffers) [$inst getName]
      walk_clock [[$inst findITerm Y] getNet]
    } elseif { [regexp {^ICG} [$master getName]] } {
      lappend walk(gates) [$inst getName]
      walk_clock [[$inst findITerm GCLK] getNet]
    } elseif { [$master isBlock] } {
      lappend walk(banks) "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif { [$master isSequential] } {
      lappend walk(registers) "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

puts "MEASURE $::env(MEASURE_ODB)"
foreach clock {core_clk ring_clk} {
  array unset walk
  foreach kind {pins buffers gates banks registers} {
    set walk($kind) {}
  }
  walk_clock [[$block findBTerm $clock] getNet]
  puts [format "MEASURE %s: %d buffers, %d clock gates, %d registers, %d bank clock pins" $clock \
    [llength $walk(buffers)] [llength $walk(gates)] [llength $walk(registers)] [llength $walk(banks)]]
  set worst_slew 0.0
  set worst_pin ""
  foreach pin_name $walk(pins) {
    set slew [get_property [get_pins $pin_name] slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin $pin_name
    }
  }
  puts [format "MEASURE %s: worst clock slew %.1f ps at %s" $clock $worst_slew $worst_pin]
  if { $clock == "core_clk" } {
    set core_registers $walk(registers)
  }
}

foreach scene {slow fast} {
  set arrivals [lmap pin $core_registers { clock_arrival $pin $scene }]
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  puts [format "MEASURE core_clk register latency at %s: %.1f to %.1f ps (spread %.1f), 1st to 99th percentile %.1f to %.1f ps" \
    $scene [lindex $sorted 0] [lindex $sorted end] [expr { [lindex $sorted end] - [lindex $sorted 0] }] \
    [lindex $sorted [expr { $count / 100 }]] [lindex $sorted [expr { $count - 1 - $count / 100 }]]]
}

set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "MEASURE hold buffers: $hold_buffers, instances: [llength [$block getInsts]]"
foreach scene {slow fast} {
  set scene_object [sta::find_scene $scene]
  foreach side {max min} {
    puts [format "MEASURE %s %s: worst slack %.1f ps, total negative slack %.1f ps" $scene \
      [expr { $side == "max" ? "setup" : "hold" }] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
  }
}
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
}
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast
