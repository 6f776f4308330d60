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

# EXTRA MARGIN AT LISTED ENDPOINTS
# REPAIR_HOLD_EXTRA names a table of endpoints from which the later metal-only change takes hold, with the ps that it
# took on a candidate base (scripts/poison_hold_losses.py); each of them is repaired to the margin plus that extra,
# by swaps and, with cells allowed, by delay cells. Lines that start with # are comments.
set hold_extra [dict create]
if { [info exists ::env(REPAIR_HOLD_EXTRA)] && $::env(REPAIR_HOLD_EXTRA) != "" } {
  set table [open $::env(REPAIR_HOLD_EXTRA)]
  foreach line [split [read $table] "\n"] {
    if { [string trim $line] == "" || [string index $line 0] == "#" } { continue }
    lassign [split $line "\t"] name extra
    if { ![string is double -strict $extra] || $extra < 0 } {
      error "Repair: unreadable line in $::env(REPAIR_HOLD_EXTRA): $line"
    }
    if { [llength [get_pins -quiet $name]] != 1 } {
      error "Repair: $::env(REPAIR_HOLD_EXTRA) names $name, which is no single pin of this design"
    }
    dict set hold_extra $name $extra
  }
  close $table
  puts "Repair: [dict size $hold_extra] endpoints with an extra hold margin, from $::env(REPAIR_HOLD_EXTRA)"
}
# {name need}: each listed endpoint under its margin, and the ps that it lacks
proc extra_short {} {
  global hold_extra
  sta::worst_slack_cmd max
  set short {}
  dict for {name extra} $hold_extra {
    set need [expr { $::env(REPAIR_HOLD_MARGIN) + $extra - [get_property [get_pins $name] slack_min] }]
    if { $need > 0 } { lappend short [list $name $need] }
  }
  return $short
}
proc extra_target { name } {
  global hold_extra
  return [expr { $::env(REPAIR_HOLD_MARGIN) + [dict get $hold_extra $name] }]
}
foreach item [extra_short] {
  lassign $item name need
  puts [format "Repair: %s is %.1f ps short of its margin of %.1f ps" $name $need [extra_target $name]]
}

# With cells allowed, an endpoint under the hold margin or a pin over its slew limit still calls for them. A later
# round, whose design the previous round's routing has moved, leaves endpoints alone down to REPAIR_CHECK_MARGIN,
# just above sign-off's hold goal, since each new round routes again and moves other endpoints by a few ps.
set check_margin $::env(REPAIR_HOLD_MARGIN)
if { [info exists ::env(REPAIR_CHECK_MARGIN)] && $::env(REPAIR_CHECK_MARGIN) != "" } {
  set check_margin $::env(REPAIR_CHECK_MARGIN)
}
set under_margin [llength [find_timing_paths -path_delay min -slack_max $check_margin \
  -group_path_count 2000 -endpoint_path_count 1]]
set slew_misses [sta::max_slew_violation_count]
puts "Repair: $under_margin endpoints under the hold margin, $slew_misses pins over their slew limit"
if { [llength [slow_clock_pins]] == 0 && [sta::endpoint_violation_count min] == 0 \
  && [sta::endpoint_violation_count max] == 0 && [llength [extra_short]] == 0 \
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
  foreach item [extra_short] {
    lassign $item name need
    set end [lindex [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if { $end == "" } { continue }
    set pins {}
    foreach pin [lreverse [[$end path] pins]] {
      if { [sta::is_clock $pin] || ![$pin is_driver] || [$pin is_top_level_port] } { continue }
      lappend pins $pin
    }
    lappend work [list $need $pins]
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

set under_margin [llength [find_timing_paths -path_delay min -slack_max $check_margin \
  -group_path_count 2000 -endpoint_path_count 1]]
set slew_misses [sta::max_slew_violation_count]
puts "Repair: $under_margin endpoints under the hold margin, $slew_misses pins over their slew limit"
foreach item [extra_short] {
  lassign $item name need
  puts [format "Repair: after the swaps %s is %.1f ps short of its margin of %.1f ps" $name $need [extra_target $name]]
}
if { [llength [slow_clock_pins]] == 0 && [sta::endpoint_violation_count min] == 0 \
  && [sta::endpoint_violation_count max] == 0 && [llength [extra_short]] == 0 \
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
  # With SKIP_PIN_SWAP = 1 (the 1.2 GHz grade) the setup repair swaps no pins, as in the flow's own repairs.
  if { [info exists ::env(SKIP_PIN_SWAP)] && $::env(SKIP_PIN_SWAP) == 1 } {
    repair_timing -setup -skip_pin_swap -verbose
  } else {
    repair_timing -setup -verbose
  }
}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# DELAY CELLS IN FRONT OF AN ENDPOINT
# repair_timing -hold can leave endpoints under the margin (RSZ-0064). In run 39 it left the path from scan_in[11]
# into chain 11's first register at +7.6 ps in this session, with +203.8 ps of setup, and sign-off read -3.6 ps at FF
# after the incremental routing. An endpoint still under the margin gets a delay cell made directly in the database,
# at its pin and in front of it; the cell grows from HB1 to HB4, and a further cell is put in front of the pin, until
# the endpoint reaches REPAIR_DELAY_TARGET ps, which lies above the margin because this session read that path 3.5 ps
# better than sign-off did and the routing moved it by 7 ps more. The endpoint keeps REPAIR_SWAP_SETUP ps of setup at every corner,
# or the last step is undone. The new nets have no parasitics until they are routed, so their wires count nothing.
set delay_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set delay_vt R
set delay_cells_per_pin 3
proc delay_master { index } {
  global delay_sizes delay_vt
  set master [[ord::get_db] findMaster "[lindex $delay_sizes $index]_ASAP7_75t_$delay_vt"]
  if { $master == "NULL" } { error "Repair: no delay cell [lindex $delay_sizes $index]_ASAP7_75t_$delay_vt in the kit" }
  return $master
}
proc unique_name { prefix } {
  set block [ord::get_db_block]
  set index 0
  while { [$block findInst "${prefix}_$index"] != "NULL" || [$block findNet "${prefix}_net_$index"] != "NULL" } {
    incr index
  }
  return [list "${prefix}_$index" "${prefix}_net_$index"]
}
# The cell goes between the net that drives the pin and the pin; it is placed at the pin and legalized later.
proc insert_delay_cell { iterm } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [unique_name hold_delay] inst_name net_name
  set inst [odb::dbInst_create $block [delay_master 0] $inst_name]
  set new_net [odb::dbNet_create $block $net_name]
  $new_net setSigType SIGNAL
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  return $inst
}
proc remove_delay_cell { inst iterm } {
  set block [ord::get_db_block]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  $iterm connect $in_net
}

set delay_added 0
set delay_left {}
if { $::env(REPAIR_DELAY_TARGET) > 0 } {
  sta::worst_slack_cmd max
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $::env(REPAIR_HOLD_MARGIN) -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack] {
    if { ![[$end pin] is_top_level_port] } { lappend ends [get_full_name [$end pin]] }
  }
  foreach item [extra_short] {
    if { [lindex $item 0] ni $ends } { lappend ends [lindex $item 0] }
  }
  puts "Repair delay cells: [llength $ends] endpoints under the margin or their own margin after repair_timing"
  foreach name $ends {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    sta::worst_slack_cmd max
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    set cells {}
    set why "reached the target"
    set target $::env(REPAIR_DELAY_TARGET)
    if { [dict exists $hold_extra $name] } { set target [expr { max($target, [extra_target $name]) }] }
    while { 1 } {
      sta::worst_slack_cmd max
      set hold [get_property $pin slack_min]
      if { $hold >= $target } { break }
      # The next step: a larger delay cell, or a new one once the last is the largest
      set last [lindex $cells end]
      set size [expr { $last == "" ? 3 : [lsearch -exact $delay_sizes [regsub {_ASAP7_75t_\w+$} [[$last getMaster] getName] {}]] }]
      if { $size < 3 } {
        $last swapMaster [delay_master [expr { $size + 1 }]]
        set undo [list swap $last [delay_master $size]]
      } elseif { [llength $cells] < $delay_cells_per_pin } {
        set inst [insert_delay_cell $iterm]
        lappend cells $inst
        set undo [list remove $inst]
      } else {
        set why "has $delay_cells_per_pin cells"
        break
      }
      sta::worst_slack_cmd max
      if { [get_property $pin slack_max] < $::env(REPAIR_SWAP_SETUP) } {
        lassign $undo kind inst master
        if { $kind == "swap" } {
          $inst swapMaster $master
        } else {
          remove_delay_cell $inst $iterm
          set cells [lrange $cells 0 end-1]
        }
        set why "would leave setup under $::env(REPAIR_SWAP_SETUP) ps"
        break
      }
    }
    sta::worst_slack_cmd max
    set masters {}
    foreach inst $cells { lappend masters [[$inst getMaster] getName] }
    incr delay_added [llength $cells]
    set hold_after [get_property $pin slack_min]
    puts [format "Repair delay cells: %s hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, cells {%s}; it %s" $name \
      $hold_before $hold_after $setup_before [get_property $pin slack_max] [join $masters { }] $why]
    if { $hold_after < $target } { lappend delay_left $name }
  }
}
puts "Repair delay cells: $delay_added added, [llength $delay_left] endpoints left under the target"

incremental_route_finish 5_4_repair
write_db $::env(REPAIR_OUT_ODB)

# The flow's own extraction, one set for every corner, for this report only; sign-off extracts the result again.
# The database is written first, because extract_parasitics encodes the wires anew and loses shapes (run 13: on the
# platform's gcd design it left 2,264 of 12,590 wire entries and 5,843 routing violations where there were 5).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_corners "Timing after the repair (the flow's extraction at every corner, not sign-off's):"
