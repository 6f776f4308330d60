# SCRIPTS_DIR and PLATFORM_DIR come from the flow's make run target, which this script needs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEASURE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(MEASURE_GRT)]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

set rows {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  lappend rows [list [sta::time_sta_ui [$vertex slew rise max]] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 9] {
  puts [format "Slew %.1f ps at %s" {*}$row]
}
set over_60 0
set over_80 0
foreach row $rows {
  if {[lindex $row 0] > 60} {
    incr over_60
  }
  if {[lindex $row 0] > 80} {
    incr over_80
  }
}
puts "Register clock pins over 60 ps: $over_60, over 80 ps: $over_80, of [llength $rows]"
