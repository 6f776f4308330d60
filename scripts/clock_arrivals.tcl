# Late rising arrival of its clock at every register and bank clock pin, at one corner with sign-off's parasitics.
# SCRIPTS_DIR and PLATFORM_DIR come from the flow's make run target, and CORNER names the Liberty set (slow or fast).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ARRIVAL_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)
sta::worst_slack_cmd max

set handle [open $::env(ARRIVAL_OUT) w]
set count 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    set arrival [$path arrival]
    if { $latest == "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  $paths finish
  if { $latest != "" } {
    puts $handle "[get_full_name $pin] [format %.2f [sta::time_sta_ui $latest]]"
    incr count
  }
}
close $handle
puts "Clock arrivals: $count clock pins written to $::env(ARRIVAL_OUT)"
