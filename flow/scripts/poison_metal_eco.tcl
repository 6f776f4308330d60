# POISON CHANGE IN SPARE CELLS
# Only connections change. Every pin that is moved and every new net is recorded, the tie nets that spare inputs
# leave among them, and the wires of those nets are removed here and routed again by eco_route.py with every other
# wire held.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by their plain names
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} $name -> register] } {
    dict set registers $register $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 990 "Poison ECO: no register $name in the base database."
  }
  return [dict get $::registers $name]
}

proc spare { name } {
  set inst [[ord::get_db_block] findInst spare_$name]
  if { $inst == "NULL" } {
    utl::error FLW 991 "Poison ECO: no spare cell spare_$name in the base database."
  }
  if { [dict exists $::used $name] } {
    utl::error FLW 992 "Poison ECO: spare_$name is used twice."
  }
  dict set ::used $name 1
  $inst setDoNotTouch 0
  return $inst
}

proc named_net { name } {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if { $net == "NULL" } {
    utl::error FLW 993 "Poison ECO: no net $name in the base database."
  }
  return $net
}

proc output_of { inst } {
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    utl::error FLW 994 "Poison ECO: [$inst getName] has no output net."
  }
  return $net
}

proc input_of { inst } {
  return [[$inst findITerm D] getNet]
}

proc touch { net } {
  dict set ::changed [$net getName] $net
}

# The tie and tap nets carry dont_touch, which bars new connections, so it is lifted here and set again at the end.
proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    touch $old
    if { [$old isDoNotTouch] } {
      dict set ::kept [$old getName] $old
      $old setDoNotTouch 0
    }
    $iterm disconnect
  }
  if { [$net isDoNotTouch] } {
    dict set ::kept [$net getName] $net
    $net setDoNotTouch 0
  }
  $iterm connect $net
  touch $net
}

# A gate of the change: its inputs in pin order, its output on a new net
proc gate { inst inputs name } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if { [llength $pins] != [llength $inputs] } {
    utl::error FLW 995 "Poison ECO: [$inst getName] has [llength $pins] inputs, not [llength $inputs]."
  }
  foreach pin $pins net $inputs {
    attach $inst $pin $net
  }
  set output [odb::dbNet_create [ord::get_db_block] eco_$name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      attach $inst [[$iterm getMTerm] getName] $output
    }
  }
  return $output
}

proc move_input { inst pin net } {
  attach $inst $pin $net
}

# Nets of a reset tree that carry the true reset, with the place of their driver
proc reset_nets { register } {
  set found {}
  set pending [list [list [output_of [register $register]] 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net true
    set pending [lrange $pending 0 end-1]
    set driver [lindex [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
    if { $true && $driver != "" } {
      lassign [[$driver getInst] getLocation] x y
      lappend found [list $net $x $y]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if { [regexp {^(BUF|HB)} $cell] || [regexp {^INV} $cell] } {
        set output [lindex [lmap other [[$iterm getInst] getITerms] \
          { expr { [$other isOutputSignal] ? [$other getNet] : [continue] } }] 0]
        if { $output != "" && $output != "NULL" } {
          lappend pending [list $output [expr { [regexp {^INV} $cell] ? !$true : $true }]]
        }
      }
    }
  }
  return $found
}

proc nearest_reset { nets inst } {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach entry $nets {
    lassign $entry net net_x net_y
    set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 996 "Poison ECO: the reset tree has no net with the true reset."
  }
  puts [format "Poison ECO: reset for %s from %s, driver %.1f um away" [$inst getName] [$best getName] \
    [expr { $best_distance / $::dbu }]]
  return $best
}

set used [dict create]
set changed [dict create]
set kept [dict create]
set core_resets [reset_nets u_core_reset_sync.reset]
set ring_resets [reset_nets u_ring_reset_sync.reset]
puts "Poison ECO: [llength $core_resets] core and [llength $ring_resets] ring reset nets carry the true reset"

# LEVELS
for { set level 0 } { $level < 16 } { incr level } {
  set prefix "g_level\[$level\].u_level"
  set cluster level$level

  set poison_flop [spare ${cluster}_word_flop]
  set bank [[ord::get_db_block] findInst "g_level\\\[$level\\\].u_level.u_bank.u_ram"]
  attach $poison_flop D [[$bank findITerm {rd_out[51]}] getNet]
  set poison_c_n [output_of $poison_flop]

  set first [spare ${cluster}_NOR3x1_0]
  set reset [nearest_reset $core_resets $first]
  set single [gate $first [list [output_of [register $prefix.parity_c]] \
    [output_of [register "$prefix.syndrome_high_c\[7\]"]] [output_of [register "$prefix.syndrome_low_c\[2\]"]]] \
    level${level}_single]
  set poison_n [gate [spare ${cluster}_XOR2x1_0] [list $poison_c_n $single] level${level}_poison_n]
  set failed_n [gate [spare ${cluster}_OR2x2_0] [list [output_of [register $prefix.read_c]] $poison_n] \
    level${level}_failed_n]
  set failed [gate [spare ${cluster}_NOR2x1_0] [list $reset $failed_n] level${level}_failed]
  set hit [gate [spare ${cluster}_NOR3x1_1] [list $reset $failed_n [named_net $prefix.double_error]] \
    level${level}_hit]

  # A poisoned read sets node_failed and clear_d, and hit without a double error, and clears live (full_d at the
  # last level) and the selects, through the tied inputs of the level's entry gates.
  set terms [list node_failed $failed clear $failed hit $hit]
  lappend terms [expr { $level < 15 ? "live" : "full" }] $failed_n
  for { set bit 0 } { $bit < 4 } { incr bit } {
    lappend terms select_$bit $failed_n
  }
  foreach {role term} $terms {
    set entry [[ord::get_db_block] findInst entry_level${level}_$role]
    if { $entry == "NULL" } {
      utl::error FLW 997 "Poison ECO: no entry gate entry_level${level}_$role in the base database."
    }
    attach $entry B $term
  }
}

# RESULT STAGE
set poisoned_r [spare result_r_flop]
set poisoned_c [spare result_c_flop]
set poisoned_q [spare result_q_flop]
set first [spare result_NOR3x1_0]
set reset [nearest_reset $core_resets $first]
move_input $poisoned_r D [gate $first [list $reset [output_of [register u_result.hit_t]] \
  [output_of [register u_result.node_failed_t]]] result_poisoned_r]
move_input $poisoned_c D [gate [spare result_NOR2x1_0] [list $reset [output_of $poisoned_r]] result_poisoned_c]
move_input $poisoned_q D [gate [spare result_NOR3x1_1] [list $reset [output_of [register u_result.lookup_c]] \
  [output_of $poisoned_c]] result_poisoned_q]
set event_n [gate [spare result_OR2x2_0] [list [output_of $poisoned_q] $reset] result_event_poison_n]

# RING UNIT, CORE SIDE
set pending [spare ring_core_flop]
set payload [spare ring_payload_flop]
set first [spare ring_AND2x2_0]
set reset [nearest_reset $core_resets $first]
set start [named_net u_ring.start]
set accumulated_n [gate $first [list [output_of $pending] $event_n] ring_poison_accumulated_n]
move_input $pending D [gate [spare ring_NOR3x1_0] [list $reset $start $accumulated_n] ring_poison_pending]
set start_n [gate [spare ring_INVx1_0] [list $start] ring_start_n]
set payload_next [gate [spare ring_AOI22x1_0] [list $start $accumulated_n $start_n [output_of $payload]] \
  ring_payload_poison]

# The payload flop sits behind the payload clock gate, up to 59 ps after the accumulator leaf at FF in the 1.2 GHz
# grade (run 53: -11.8 ps of hold from the pending flop). POISON_PAYLOAD_DELAY names the cluster's spare buffers that
# go in series in front of its D there; a gate of several inputs takes the signal on all of them.
set stage 0
if { [info exists ::env(POISON_PAYLOAD_DELAY)] } {
  foreach name $::env(POISON_PAYLOAD_DELAY) {
    set cell [spare $name]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] } { lappend inputs $payload_next }
    }
    set payload_next [gate $cell $inputs ring_payload_poison_delay_$stage]
    incr stage
  }
}
move_input $payload D $payload_next

# RING UNIT, RING SIDE
# The status address is 0x01: in_addr[0] high and bits 1 to 7 low, read from the inverted register outputs.
set status [spare ring_ring_flop]
set reset [nearest_reset $ring_resets $status]
set address {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend address [output_of [register "u_ring.in_addr\[$bit\]"]]
}
set low_n [gate [spare ring_NAND4xp75_0] [lrange $address 1 4] ring_address_low_n]
set high_n [gate [spare ring_NAND3x1_0] [lrange $address 5 7] ring_address_high_n]
set status_n [gate [spare ring_OR3x1_0] [list $low_n $high_n [lindex $address 0]] ring_status_address_n]
set write_n [gate [spare ring_INVx1_1] [list [named_net u_ring.write_here]] ring_write_here_n]
set read_n [gate [spare ring_INVx1_2] [list [named_net u_ring.read_here]] ring_read_here_n]
set take_n [gate [spare ring_INVx1_3] [list [named_net u_ring.take]] ring_take_n]
set clear [gate [spare ring_NOR3x1_1] [list $write_n $status_n [output_of [register "u_ring.in_data\[4\]"]]] \
  ring_status_clear_4]
set set_bit [gate [spare ring_NOR2x1_0] [list $take_n [output_of $payload]] ring_status_set_4]
set held [gate [spare ring_NOR2x1_1] [list [output_of $status] $clear] ring_status_held_4]
set next_n [gate [spare ring_NOR2x1_2] [list $set_bit $held] ring_status_next_n_4]
move_input $status D [gate [spare ring_NOR2x1_3] [list $reset $next_n] ring_status_4]
set read [gate [spare ring_NOR3x1_2] [list $read_n $status_n [output_of $status]] ring_read_status_4]
set out_data [register "u_ring.ring_out_data\[4\]"]
move_input $out_data D [gate [spare ring_OR2x2_0] [list [input_of $out_data] $read] ring_out_data_4]

# WIRES
set names {}
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names $name
}
dict for {name net} $kept {
  $net setDoNotTouch 1
}
set handle [open $::env(ECO_CHANGED_NETS) w]
puts $handle [join [lsort $names] "\n"]
close $handle
puts "Poison ECO: [dict size $used] spare cells used, [dict size $changed] nets connected or changed"

write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)
