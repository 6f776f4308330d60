source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_IN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Each corner of this session is timed with the sign-off parasitics of its own corner.
set spef_of_corner { slow SS typ TT fast FF }
proc read_parasitics {} {
  global spef_of_corner
  foreach corner $::env(CORNERS) {
    set file "$::env(REPAIR_SPEF_DIR)/[dict get $spef_of_corner $corner].spef"
    if { ![file exists $file] } {
      error "Repair: no parasitics for corner $corner: $file"
    }
    read_spef -corner $corner $file
  }
}

# The SDC's port budgets count from the mean arrival, which needs parasitics; its set_load comes after the first
# SPEF, so the SPEF is read again after the constraints.
read_parasitics
set ::clock_tree_built 1
set ::env(EXTRACTED_PARASITICS) 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

proc report_corners { title } {
  puts "$title"
  foreach corner $::env(CORNERS) {
    set scene_object [sta::find_scene $corner]
    foreach side {max min} {
      puts [format "Repair %s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
        [expr { $side == "max" ? "setup" : "hold" }] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
    }
  }
  puts [format "Repair endpoints below 0 at some corner: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

sta::worst_slack_cmd max
report_corners "Timing of the routed design with sign-off's parasitics, before the repair:"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -format end

# CLOCK EDGES
# Sign-off bounds the slew at every register and bank clock pin at the typical corner. A clock buffer that drives
# such a pin with a slower edge than REPAIR_CLOCK_SLEW (ps, at typical, a margin under the limit) takes the next
# larger buffer of its threshold voltage; its new arrival is timed by the hold and setup repair that follows.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# The banks' Liberty models them as registers, so their clock pins are among these.
proc clock_sink_pins {} {
  return [all_registers -clock_pins]
}
proc typical_slew { pin } {
  set scene [list [sta::find_scene typ]]
  set vertex [lindex [$pin vertices] 0]
  return [expr { max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4]) }]
}
proc slow_clock_pins {} {
  set pins {}
  foreach pin [clock_sink_pins] {
    set slew [typical_slew $pin]
    if { $slew > $::env(REPAIR_CLOCK_SLEW) } { lappend pins [list $pin $slew] }
  }
  return $pins
}

# With cells allowed, an endpoint under the hold margin or a pin over its slew limit still calls for them.
set under_margin [llength [find_timing_paths -path_delay min -slack_max $::env(REPAIR_HOLD_MARGIN) \
  -group_path_count 2000 -endpoint_path_count 1]]
set slew_misses [sta::max_slew_violation_count]
puts "Repair: $under_margin endpoints under the hold margin, $slew_misses pins over their slew limit"
if { [llength [slow_clock_pins]] == 0 && [sta::endpoint_violation_count min] == 0 \
  && [sta::endpoint_violation_count max] == 0 \
  && (!$::env(REPAIR_ADD_CELLS) || ($under_margin == 0 && $slew_misses == 0)) } {
  puts "Repair: no clock edge over the margin and no endpoint misses setup or hold at any corner; the routed design is written unchanged"
  write_db $::env(REPAIR_OUT_ODB)
  exit
}

# THRESHOLD-VOLTAGE SWAPS
# A cell of another threshold voltage has the same footprint and pins in this kit, so a swap changes no wire and
# needs no routing. Clock buffers behind a slow clock pin go to SLVT first; on hold-missing paths the data cells and
# the launching register go one step slower (SLVT to LVT, LVT to RVT) while the cell keeps REPAIR_SWAP_SETUP ps of setup
# slack at every corner.
# Only what swaps leave over is repaired with new and larger cells, which need routing.
set vt_order {SL L R}
proc vt_swapped_master { master step } {
  global vt_order
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt] } { return "" }
  set index [expr { [lsearch -exact $vt_order $vt] + $step }]
  if { $index < 0 || $index >= [llength $vt_order] } { return "" }
  set other [[ord::get_db] findMaster "$stem[lindex $vt_order $index]"]
  if { $other == "NULL" } { return "" }
  return $other
}

set vt_swaps 0
for { set round 1 } { $round <= 3 } { incr round } {
  sta::worst_slack_cmd max
  set swapped 0
  foreach row [slow_clock_pins] {
    lassign $row pin slew
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if { $driver == "" } { continue }
    set inst [sta::sta_to_db_inst [$driver instance]]
    set faster [vt_swapped_master [[$inst getMaster] getName] -1]
    if { $faster == "" } { continue }
    puts [format "Repair clock edge: %s %s -> %s (%.1f ps at %s)" [$inst getName] [[$inst getMaster] getName] \
      [$faster getName] $slew [get_full_name $pin]]
    $inst swapMaster $faster
    incr swapped
  }
  incr vt_swaps $swapped
  if { $swapped == 0 } { break }
}

for { set round 1 } { $round <= 4 } { incr round } {
  sta::worst_slack_cmd max
  # The paths are read out before any swap, since a timing update frees them.
  set work {}
  foreach end [find_timing_paths -path_delay min -slack_max $::env(REPAIR_HOLD_MARGIN) -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack] {
    set pins {}
    foreach pin [lreverse [[$end path] pins]] {
      if { [sta::is_clock $pin] || ![$pin is_driver] || [$pin is_top_level_port] } { continue }
      lappend pins $pin
    }
    lappend work [list [expr { $::env(REPAIR_HOLD_MARGIN) - [sta::time_sta_ui [$end slack]] }] $pins]
  }
  set swapped 0
  foreach item $work {
    lassign $item need pins
    foreach pin $pins {
      if { $need <= 0 } { break }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { [[$inst getMaster] isBlock] } { continue }
      set slower [vt_swapped_master [[$inst getMaster] getName] 1]
      if { $slower == "" } { continue }
      if { [get_property $pin slack_max] < $::env(REPAIR_SWAP_SETUP) } { continue }
      set hold_before [get_property $pin slack_min]
      $inst swapMaster $slower
      incr swapped
      sta::worst_slack_cmd max
      set need [expr { $need - max([get_property $pin slack_min] - $hold_before, 0) }]
    }
  }
  incr vt_swaps $swapped
  puts "Repair hold swaps, round $round: [llength $work] endpoints under the margin, $swapped cells swapped"
  if { $swapped == 0 } { break }
}
puts "Repair: $vt_swaps threshold-voltage swaps"
report_corners "Timing after the threshold-voltage swaps:"

# With cells allowed, an endpoint under the hold margin or a pin over its slew limit still calls for them.
set under_margin [llength [find_timing_paths -path_delay min -slack_max $::env(REPAIR_HOLD_MARGIN) \
  -group_path_count 2000 -endpoint_path_count 1]]
set slew_misses [sta::max_slew_violation_count]
puts "Repair: $under_margin endpoints under the hold margin, $slew_misses pins over their slew limit"
if { [llength [slow_clock_pins]] == 0 && [sta::endpoint_violation_count min] == 0 \
  && [sta::endpoint_violation_count max] == 0 \
  && (!$::env(REPAIR_ADD_CELLS) || ($under_margin == 0 && $slew_misses == 0)) } {
  puts "Repair: swaps alone met every corner; no cell is added and no net is routed again"
  write_db $::env(REPAIR_OUT_ODB)
  exit
}

# New and larger cells need legalization and detailed routing on the routed design, which takes about an hour on
# this block, so they come only with REPAIR_ADD_CELLS = 1.
if { !$::env(REPAIR_ADD_CELLS) } {
  puts "Repair: cells are not added (REPAIR_ADD_CELLS = 0); what the swaps leave stands"
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay min
  write_db $::env(REPAIR_OUT_ODB)
  exit
}

source [file join [file dirname [info script]] incremental_route.tcl]
incremental_route_begin

set upsized 0
for { set round 1 } { $round <= 3 } { incr round } {
  sta::worst_slack_cmd max
  set drivers [dict create]
  set slow_pins 0
  foreach row [slow_clock_pins] {
    lassign $row pin slew
    incr slow_pins
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if { $driver == "" } { continue }
    set inst [sta::sta_to_db_inst [$driver instance]]
    dict set drivers [$inst getName] [format "%.1f ps at %s" $slew [get_full_name $pin]]
  }
  puts "Repair clock edges, round $round: $slow_pins sink pins over $::env(REPAIR_CLOCK_SLEW) ps at typical, [dict size $drivers] drivers"
  if { [dict size $drivers] == 0 } { break }
  dict for {name why} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size vt] } {
      puts "Repair clock edges: $name ($master) is no buffer and stays: $why"
      continue
    }
    set index [lsearch -exact $buffer_sizes $size]
    if { $index < 0 || $index == [llength $buffer_sizes] - 1 } {
      puts "Repair clock edges: $name is already the largest buffer: $why"
      continue
    }
    set bigger [[ord::get_db] findMaster "[lindex $buffer_sizes [expr { $index + 1 }]]_ASAP7_75t_$vt"]
    if { $bigger == "NULL" } {
      puts "Repair clock edges: no larger buffer than $master in the kit for $name"
      continue
    }
    puts "Repair clock edges: $name $master -> [$bigger getName]: $why"
    $inst swapMaster $bigger
    incr upsized
  }
}
puts "Repair clock edges: $upsized buffers upsized"

# Slew and capacitance with sign-off's parasitics, which can read a few per cent over the flow's estimate
repair_design -verbose

# Hold repair may use the kit's delay cells, as after the tree.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
if { [sta::endpoint_violation_count max] > 0 } {
  repair_timing -setup -verbose
}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

incremental_route_finish 5_4_repair
write_db $::env(REPAIR_OUT_ODB)

# The flow's own extraction, one set for every corner, for this report only; sign-off extracts the result again.
# The database is written first, because extract_parasitics encodes the wires anew and loses shapes (run 13: on the
# platform's gcd design it left 2,264 of 12,590 wire entries and 5,843 routing violations where there were 5).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_corners "Timing after the repair (the flow's extraction at every corner, not sign-off's):"
