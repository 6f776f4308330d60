source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]

# Routing starts before the edits, since it records every cell and wire as it stands.
if { $::env(ECO_ROUTE) } {
  source [file join [file dirname [info script]] incremental_route.tcl]
  incremental_route_begin
}

# REGISTERS BY RTL NAME
# A register cell carries its RTL name with escaped brackets and the suffix of Yosys's cell type. Its only output
# is QN, so every register is read inverted.
set registers [dict create]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
  }
}

proc register { name } {
  global registers
  if { ![dict exists $registers $name] } {
    error "Poison ECO: no register $name in the database"
  }
  return [dict get $registers $name]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "Poison ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc inverted { name } {
  return [pin_net [register $name] QN]
}

proc distance { inst x y } {
  lassign [$inst getLocation] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

proc nearest_register { pattern place } {
  global registers
  lassign $place x y
  set best ""
  dict for {name inst} $registers {
    if { [regexp $pattern $name] } {
      set distance [distance $inst $x $y]
      if { $best == "" || $distance < $best_distance } {
        set best $name
        set best_distance $distance
      }
    }
  }
  if { $best == "" } {
    error "Poison ECO: no register matches $pattern"
  }
  return $best
}

proc centroid { names } {
  set x 0
  set y 0
  foreach name $names {
    lassign [[register $name] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr { $x / [llength $names] }] [expr { $y / [llength $names] }]]
}

# RESET NETS
# The nets of a domain reset, under 1 where they carry the reset and under 0 where they carry it inverted. The
# synchronizer's QN is the inverted reset, buffers keep the polarity and inverters turn it over. Nets that reach
# only scan inputs are left out.
proc reset_nets { flop } {
  set found { 0 {} 1 {} }
  set queue [list [pin_net [register $flop] QN] 0]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net active_high]
    set logic 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB)} $master] } {
        lappend queue [pin_net $inst Y] $active_high
      } elseif { [regexp {^INV} $master] } {
        lappend queue [pin_net $inst Y] [expr { 1 - $active_high }]
      } elseif { [[$iterm getMTerm] getName] != "SI" } {
        set logic 1
      }
    }
    if { $logic } {
      dict lappend found $active_high $net
    }
  }
  return $found
}

set core_reset [reset_nets u_core_reset_sync.reset]
set ring_reset [reset_nets u_ring_reset_sync.reset]
set reset_tree [concat {*}[dict values $core_reset] {*}[dict values $ring_reset]]

# The net of the wanted polarity with a pin nearest to the place
proc nearest_net { nets place } {
  lassign $place x y
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set distance [distance [$iterm getInst] $x $y]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# NEW CELLS
# Each gate drives a new net of the given name, and its pins are given as name and net pairs. Netlist readers
# refuse a cell and a net of one name, so the cell's name ends in _gate.
set added {}
set rewired {}

proc gate { name cell pins } {
  global block added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_L] ${name}_gate]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  lappend added $inst
  return $output
}

# A new register takes the clock net and scan enable of the neighbour register and is placed on it. It enters the
# scan chain just ahead of the neighbour, so that the chain gains one flop and no port. It returns the QN net.
proc new_register { name cell_suffix neighbour } {
  global block added registers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] \
    [string map {[ \\[ ] \\]} $name]$cell_suffix]
  set next [register $neighbour]
  [$inst findITerm CLK] connect [pin_net $next CLK]
  [$inst findITerm SE] connect [pin_net $next SE]
  [$inst findITerm SI] connect [pin_net $next SI]
  set output [odb::dbNet_create $block "${name}_inverted"]
  [$inst findITerm QN] connect $output
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  $inst setLocation {*}[$next getLocation]
  $inst setPlacementStatus PLACED
  dict set registers $name $inst
  lappend added $inst
  puts "Poison ECO: $name on [[pin_net $next CLK] getName], ahead of $neighbour in its scan chain"
  return $output
}

proc connect_data { name net } {
  [[register $name] findITerm D] connect $net
}

# The register's D pin moves from its old next state (OLD among the pins) to a gate that builds the new one.
proc next_state { name gate_name cell pins } {
  global rewired
  set inst [register $name]
  set old [pin_net $inst D]
  set new [gate $gate_name $cell [string map [list OLD $old] $pins]]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $new
  lappend rewired $name
}

# LEVELS
# The corrected poison bit is bit 51 inverted by the single-error select of code position 58. A poisoned read
# (read_c with the corrected bit) ends the walk as a double error does, and sets hit unless a double error came too.
for { set level 0 } { $level < 16 } { incr level } {
  set scope "g_level\[$level\].u_level"
  set prefix [string map {[ \\[ ] \\] . \\.} $scope]
  set site [centroid [list $scope.read_c $scope.clear_d $scope.select_d\[0\] $scope.select_d\[3\]]]
  set not_reset [nearest_net [dict get $core_reset 0] $site]

  # poison_c beside the word register nearest the bank pin
  set bank [$block findInst [string map {[ \\[ ] \\]} "$scope.u_bank.u_ram"]]
  set bank_pin [$bank findITerm {rd_out[51]}]
  set box [$bank_pin getBBox]
  set word_register [nearest_register \
    "^$prefix\\.(internal_c|external_c|result_base_c|g_inner\\.child_base_c|syndrome_low_c|syndrome_high_c)\\\[\\d+\\\]\$|^$prefix\\.parity_c\$" \
    [list [$box xCenter] [$box yCenter]]]
  set poison_inverted [new_register $scope.poison_c {$_DFF_P_} $word_register]
  connect_data $scope.poison_c [$bank_pin getNet]

  # Corrected bit and error flags
  set flip [gate poison_level${level}_flip NOR3x1 [list A [inverted $scope.parity_c] \
    B [inverted $scope.syndrome_high_c\[7\]] C [inverted $scope.syndrome_low_c\[2\]]]]
  set not_poison [gate poison_level${level}_not_poison XOR2x1 [list A $poison_inverted B $flip]]
  set read_inverted [inverted $scope.read_c]
  set poisoned_read [gate poison_level${level}_poisoned_read NOR2x1 [list A $read_inverted B $not_poison]]
  set not_double_error [gate poison_level${level}_not_double_error OAI21x1 \
    [list A1 [inverted $scope.syndrome_low_c\[0\]] A2 [inverted $scope.syndrome_high_c\[0\]] B [inverted $scope.parity_c]]]

  # Next states
  # node_failed, hit and live of the D stage are bits 0, 103 and 104 of slot_out. The last level has no live.
  next_state $scope.slot_out\[0\] poison_level${level}_node_failed_next AO21x1 \
    [list A1 $poisoned_read A2 $not_reset B OLD]
  next_state $scope.clear_d poison_level${level}_clear_next AO21x1 [list A1 $poisoned_read A2 $not_reset B OLD]
  next_state $scope.slot_out\[103\] poison_level${level}_hit_next AO31x2 \
    [list A1 $poisoned_read A2 $not_reset A3 $not_double_error B OLD]
  for { set bit 0 } { $bit < 4 } { incr bit } {
    next_state $scope.select_d\[$bit\] poison_level${level}_select${bit}_next AND2x2 [list A OLD B $not_poison]
  }
  if { $level == 15 } {
    next_state $scope.full_d poison_level${level}_full_next AND2x2 [list A OLD B $not_poison]
  } else {
    next_state $scope.slot_out\[104\] poison_level${level}_live_next OA21x2 \
      [list A1 $read_inverted A2 $not_poison B OLD]
  }
}

# RESULT STAGE
# The flag of a walk that ended on a poisoned node goes down the stage beside node_failed.
set reset [nearest_net [dict get $core_reset 1] [centroid {u_result.node_failed_r u_result.node_failed_q}]]

set poisoned_r_inverted [new_register u_result.poisoned_r {$_SDFF_PP0_} u_result.node_failed_r]
connect_data u_result.poisoned_r [gate poison_result_r_next NOR3x1 \
  [list A [inverted u_result.hit_t] B [inverted u_result.node_failed_t] C $reset]]
set poisoned_c_inverted [new_register u_result.poisoned_c {$_SDFF_PP0_} u_result.node_failed_c]
connect_data u_result.poisoned_c [gate poison_result_c_next NOR2x1 [list A $poisoned_r_inverted B $reset]]
set poisoned_q_inverted [new_register u_result.poisoned_q {$_SDFF_PP0_} u_result.node_failed_q]
connect_data u_result.poisoned_q [gate poison_result_q_next NOR3x1 \
  [list A [inverted u_result.lookup_c] B $poisoned_c_inverted C $reset]]

# RING, CORE SIDE
# The pending flag works as the event accumulators do and the payload bit as the payload counts. event_poison
# needs no gate of its own, because a core reset clears poison_pending and holds start low.
set site [centroid {u_ring.request u_ring.u_acknowledge_sync.data_out u_ring.payload_count[0][0]}]
set not_reset [nearest_net [dict get $core_reset 0] $site]

set pending_inverted [new_register u_ring.poison_pending {$_SDFF_PP0_} \
  [nearest_register {^u_ring\.accumulator\[} $site]]
set payload_inverted [new_register u_ring.payload_poison {$_DFFE_PP_} \
  [nearest_register {^u_ring\.payload_count\[} $site]]
set accumulated [gate poison_ring_accumulated NAND2x1 [list A $pending_inverted B $poisoned_q_inverted]]
set not_accumulated [gate poison_ring_not_accumulated AND2x2 [list A $pending_inverted B $poisoned_q_inverted]]
set not_start [gate poison_ring_not_start NAND3x1 [list A [inverted u_ring.request] \
  B [inverted u_ring.u_acknowledge_sync.data_out] C $not_reset]]
set start [gate poison_ring_start INVx1 [list A $not_start]]
connect_data u_ring.poison_pending [gate poison_ring_pending_next AND3x1 \
  [list A $not_reset B $not_start C $accumulated]]
connect_data u_ring.payload_poison [gate poison_ring_payload_next AOI22x1 \
  [list A1 $start A2 $not_accumulated B1 $not_start B2 $payload_inverted]]

# RING, RING SIDE
# A ring request here (hop 0, op[1] low) to the status address (1) reads STATUS[4] with RING_READ (op[0] low)
# and clears it with a W1C by RING_WRITE.
set site [centroid {u_ring.status[3] u_ring.in_addr[0] u_ring.ring_out_data[4]}]
set not_ring_reset [nearest_net [dict get $ring_reset 0] $site]

set hop_zero [gate poison_ring_hop_zero AND4x1 [list A [inverted u_ring.in_hop\[0\]] B [inverted u_ring.in_hop\[1\]] \
  C [inverted u_ring.in_hop\[2\]] D [inverted u_ring.in_hop\[3\]]]]
set address_middle [gate poison_ring_address_middle AND4x1 [list A [inverted u_ring.in_addr\[1\]] \
  B [inverted u_ring.in_addr\[2\]] C [inverted u_ring.in_addr\[3\]] D [inverted u_ring.in_addr\[4\]]]]
set address_high [gate poison_ring_address_high AND4x1 [list A [inverted u_ring.in_addr\[5\]] \
  B [inverted u_ring.in_addr\[6\]] C [inverted u_ring.in_addr\[7\]] D [inverted u_ring.in_op\[1\]]]]
set not_status_request [gate poison_ring_not_status_request NAND3x1 \
  [list A $hop_zero B $address_middle C $address_high]]
set status_request [gate poison_ring_status_request NOR3x1 [list A $not_status_request \
  B [inverted u_ring.in_valid] C [inverted u_ring.in_addr\[0\]]]]
set not_status_read [gate poison_ring_not_status_read NAND2x1 [list A $status_request B [inverted u_ring.in_op\[0\]]]]
set write_one [gate poison_ring_write_one NOR2x1 [list A [inverted u_ring.in_op\[0\]] B [inverted u_ring.in_data\[4\]]]]
set status_clear [gate poison_ring_status_clear AND2x2 [list A $status_request B $write_one]]

# STATUS[4] is set by a take (request_synced, acknowledge low, no ring reset) while payload_poison is high.
set status_inverted [new_register u_ring.status\[4\] {$_SDFF_PP0_} u_ring.status\[3\]]
set take_poison [gate poison_ring_take_poison NOR2x1 [list A [inverted u_ring.u_request_sync.data_out] \
  B $payload_inverted]]
set status_kept [gate poison_ring_status_kept NOR2x1 [list A $status_inverted B $status_clear]]
set status_any [gate poison_ring_status_any AO21x1 [list A1 $take_poison A2 [inverted u_ring.acknowledge] \
  B $status_kept]]
connect_data u_ring.status\[4\] [gate poison_ring_status_next AND2x2 [list A $status_any B $not_ring_reset]]

set status_read [gate poison_ring_status_read NOR2x1 [list A $not_status_read B $status_inverted]]
next_state u_ring.ring_out_data\[4\] poison_ring_out_data4_next OR2x2 [list A OLD B $status_read]

# PLACEMENT
# A gate is put at the mean place of its inputs' drivers and its output's loads, and legalization then moves it
# to the nearest free site. Gates whose neighbours are all new wait for a later round. The reset buffers can stand
# far off, so they do not count.
set unplaced {}
foreach inst $added {
  if { [$inst getPlacementStatus] == "NONE" } {
    lappend unplaced $inst
  }
}
while { [llength $unplaced] > 0 } {
  set waiting {}
  foreach inst $unplaced {
    set places {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || $net in $reset_tree } { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst != $inst && [$other_inst getPlacementStatus] != "NONE"
          && ([$iterm isOutputSignal] || [$other isOutputSignal]) } {
          lappend places [$other_inst getLocation]
        }
      }
    }
    if { [llength $places] == 0 } {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr { $x / [llength $places] }] [expr { $y / [llength $places] }]
    $inst setPlacementStatus PLACED
  }
  if { [llength $waiting] == [llength $unplaced] } {
    error "Poison ECO: [llength $waiting] gates have no placed neighbour"
  }
  set unplaced $waiting
}

# SUMMARY
set masters [dict create]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
puts "Poison ECO: [llength $added] cells added, [llength $rewired] registers get a new next state"
dict for {master count} $masters {
  puts [format "Poison ECO:   %4d %s" $count $master]
}

# ROUTING
if { $::env(ECO_ROUTE) } {
  incremental_route_finish 5_4_poison_eco
} else {
  puts "Poison ECO: not routed (ECO_ROUTE = 0); the cells stand where they were put, unlegalized"
  global_connect
}
write_db $::env(ECO_OUT_ODB)
