source flow/scripts/post_cts.tcl

# PORT REGISTERS
# At 833 ps the port registers must lie within 41.65 ps of the registers' mean arrival, and the gate balance above
# aligns every gated branch to the latest one. A branch whose port registers arrive more than port_allowance after the
# mean gives back balance buffers from the gate end of its chain, a port register that arrives more than
# port_allowance before it gets a clock buffer of its own, and timing is repaired again.
set port_allowance 26.0

proc port_register_pins {} {
  set inputs [get_ports {lk_valid lk_key[*] lk_map[*] lk_tag[*] up_valid up_cmd[*]}]
  set outputs [get_ports {lk_ready rs_* up_ready cp_valid cp_epoch[*]}]
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if { [$master isSequential] && ![regexp {^ICG} [$master getName]] } {
      lappend pins "[$inst getName]/CLK"
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isSequential] && ![regexp {^ICG} [[$inst getMaster] getName]] } {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return [lsort -unique $pins]
}

# The balance buffer nearest above a register clock pin, or NULL where its branch has none
proc nearest_balance_buffer { pin_name } {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm CLK]
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [string match gate_clock_buffer_* $name] } {
      return $inst
    }
    if { [string match core_clk_tap_buffer_* $name] || [string match trunk_balance_buffer_* $name] } {
      return NULL
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^BUFx} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return NULL
    }
  }
}

proc remove_clock_buffer { inst } {
  set block [ord::get_db_block]
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$downstream getITerms] { if { $iterm == [$inst findITerm Y] } continue; set iterm }]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbNet_destroy $downstream
}

set port_pins [port_register_pins]
set all_pins [register_clock_pins [[$block findBTerm core_clk] getNet]]
puts "Port registers of core_clk: [llength $port_pins]"

set removed 0
for { set round 1 } { $round <= 4 } { incr round } {
  set mean [mean_arrival $all_pins slow]
  set late {}
  foreach pin $port_pins {
    set arrival [clock_arrival $pin slow]
    if { $arrival ne "" && $arrival > $mean + $port_allowance } {
      set buffer [nearest_balance_buffer $pin]
      if { $buffer != "NULL" } {
        dict set late [$buffer getName] $buffer
      }
    }
  }
  puts [format "Port registers, round %d: mean %.1f ps at SS, %d branches to advance" $round $mean [dict size $late]]
  if { [dict size $late] == 0 } {
    break
  }
  dict for {name buffer} $late {
    remove_clock_buffer $buffer
    incr removed
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A port register that arrives more than port_allowance before the mean gets a clock buffer of its own ahead of its
# clock pin, in up to four rounds.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delayed 0
for { set round 1 } { $round <= 4 } { incr round } {
  set mean [mean_arrival $all_pins slow]
  set early {}
  foreach pin $port_pins {
    set arrival [clock_arrival $pin slow]
    if { $arrival ne "" && $arrival < $mean - $port_allowance } {
      lappend early $pin
    }
  }
  puts [format "Port registers, round %d: mean %.1f ps at SS, %d registers to delay" $round $mean [llength $early]]
  if { [llength $early] == 0 } {
    break
  }
  foreach pin $early {
    set inst [$block findInst [string range $pin 0 end-4]]
    insert_clock_buffer [$inst findITerm CLK] $port_buffer_master port_clock $delayed [$inst getLocation]
    puts "Port registers: a clock buffer ahead of $pin"
    incr delayed
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set mean [mean_arrival $all_pins slow]
set arrivals [lmap pin $port_pins { clock_arrival $pin slow }]
puts [format "Port registers after %d buffers removed and %d added: %.1f to %.1f ps at SS against a mean of %.1f ps" \
  $removed $delayed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

# TIMING REPAIR AFTER THE PORT BRANCHES
if { $removed > 0 || $delayed > 0 } {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  set cells_before [llength [$block getInsts]]
  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  puts "Cells added by the second repair: [expr { [llength [$block getInsts]] - $cells_before }]"
  report_corners "Timing after the second repair:"
  report_register_latency "Register latency after the second repair"
}
