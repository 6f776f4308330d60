foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# SIGN-OFF CONSTRAINTS
# The SDC sees the variables that sign-off sets, and it measures the built tree's mean arrival only with
# clock_tree_built.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::env(SIGNOFF_CORNER) $::env(HANDOFF_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $::env(HANDOFF_CORNER)]
set ::clock_tree_built 1
source $::env(HANDOFF_SDC_IN)

utl::redirectStringBegin
check_setup -verbose
set unclean [string trim [utl::redirectStringEnd]]
if { $unclean != "" } {
  puts "FAIL check_setup in mode $::env(HANDOFF_MODE) at $::env(HANDOFF_CORNER):\n$unclean"
  exit 1
}

# VIEWS
if { [info exists ::env(HANDOFF_LIBERTY)] } {
  write_timing_model -library_name papeete_lpm_$::env(HANDOFF_CORNER) -cell_name papeete_lpm \
    $::env(HANDOFF_LIBERTY).tmp
  file rename -force $::env(HANDOFF_LIBERTY).tmp $::env(HANDOFF_LIBERTY)
}

if { [info exists ::env(HANDOFF_SDC_OUT)] } {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT).tmp
  set clocks [open $::env(HANDOFF_CLOCKS) w]
  foreach clock [all_clocks] {
    puts $clocks "[get_name $clock] [sta::format_time [$clock period] 3]"
  }
  close $clocks
  file rename -force $::env(HANDOFF_SDC_OUT).tmp $::env(HANDOFF_SDC_OUT)
}

# SESSION TIMING AT A FEW PORTS
foreach port $::env(HANDOFF_REPORT_PORTS) {
  if { [get_property [get_ports $port] direction] == "output" } {
    report_checks -path_delay max -to [get_ports $port] -format end
  } else {
    report_checks -path_delay max -from [get_ports $port] -format end
  }
}
