# CLOCK ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Mean of the early and late rising arrival at a pin, in ps
proc clock_arrival { pin_name scene } {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop} [$path tag] -> path_scene] \
        && $path_scene == $scene } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  set mean [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
  return [sta::time_sta_ui $mean]
}

proc mean_arrival { pin_names scene } {
  set sum 0.0
  foreach pin_name $pin_names {
    set sum [expr { $sum + [clock_arrival $pin_name $scene] }]
  }
  return [expr { $sum / [llength $pin_names] }]
}

# UNGATED CORE_CLK TREE
# Every net driven by a tree buffer ahead of the clock gates, with its driver pin.
proc tree_nets { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getIoType] != "INPUT" \
      || ![regexp {^BUFx} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" } {
      continue
    }
    # A gate's own delay chain is left out, since a bank load there would move the gate's branch.
    if { ![string match gate_clock_buffer_* [$inst getName]] } {
      lappend found [list $output "[$inst getName]/Y" [$inst getLocation]]
    }
    lappend found {*}[tree_nets $output]
  }
  return $found
}

# Register clock pins below a net, through the tree's buffers and through clock gates, with at most
# per_gate registers from each gate (0 for all)
proc register_clock_pins { net { per_gate 0 } } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [[$iterm getMTerm] getIoType] != "INPUT" } {
      continue
    }
    if { [regexp {^BUFx} [$master getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend found {*}[register_clock_pins $output $per_gate]
      }
    } elseif { [regexp {^ICG} [$master getName]] } {
      set output [[$inst findITerm GCLK] getNet]
      if { $output != "NULL" } {
        set gated [register_clock_pins $output]
        if { $per_gate > 0 } {
          set gated [lrange $gated 0 [expr { $per_gate - 1 }]]
        }
        lappend found {*}$gated
      }
    } elseif { [$master isSequential] && [$iterm getMTerm] == [$master findMTerm CLK] } {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}

# A clock buffer placed ahead of an input pin
proc insert_clock_buffer { iterm master prefix index location } {
  set block [ord::get_db_block]
  set upstream [$iterm getNet]
  set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
  set net [odb::dbNet_create $block ${prefix}_$index]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Lowest and highest register clock arrival of core_clk, in ps
proc report_register_latency { title } {
  set pins [register_clock_pins [[[ord::get_db_block] findBTerm core_clk] getNet]]
  foreach scene {slow fast} {
    set arrivals [lmap pin $pins { clock_arrival $pin $scene }]
    puts [format "%s at %s: %d registers from %.1f to %.1f ps" $title $scene [llength $pins] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# A branch of the tree to balance: the input pin that takes the buffers, and the registers below it
proc clock_branch { inst input register_pins } {
  set pin "[$inst getName]/$input"
  set branch [dict create pin $pin input $input registers $register_pins buffers 0]
  foreach scene {slow fast} {
    dict set branch mean_$scene [mean_arrival $register_pins $scene]
    dict set branch start_$scene [clock_arrival $pin $scene]
  }
  return $branch
}

# An early branch gets a chain of buffers ahead of its input pin, until its registers arrive within allowance of
# the latest branch at both corners (ps at SS, then FF). A buffer is added while at least half of it is still
# wanted at both corners, and its delay is learned from the buffers added so far, first_step before the first.
proc balance_branches { branches allowance prefix first_step } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach scene {slow fast} scene_allowance $allowance {
    set latest [tcl::mathfunc::max {*}[lmap name [dict keys $branches] { dict get $branches $name mean_$scene }]]
    set target($scene) [expr { $latest - $scene_allowance }]
  }
  puts [format "Balance of %d branches (%s): target %.1f ps at SS and %.1f ps at FF" [dict size $branches] $prefix \
    $target(slow) $target(fast)]

  set index 0
  for { set round 1 } { $round <= 10 } { incr round } {
    set inserted 0
    foreach name [dict keys $branches] {
      set branch [dict get $branches $name]
      set wanted 1e9
      foreach scene {slow fast} guess $first_step {
        set added [expr { [clock_arrival [dict get $branch pin] $scene] - [dict get $branch start_$scene] }]
        set step [expr { [dict get $branch buffers] > 0 ? $added / [dict get $branch buffers] : $guess }]
        set remaining [expr { $target($scene) - [dict get $branch mean_$scene] - $added }]
        set wanted [expr { min($wanted, $remaining / $step) }]
      }
      if { $wanted < 0.5 } {
        continue
      }
      set inst [$block findInst $name]
      insert_clock_buffer [$inst findITerm [dict get $branch input]] $master $prefix $index [$inst getLocation]
      dict set branches $name buffers [expr { [dict get $branch buffers] + 1 }]
      incr index
      incr inserted
    }
    if { $inserted == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  foreach scene {slow fast} {
    set means [lmap name [dict keys $branches] { mean_arrival [dict get $branches $name registers] $scene }]
    puts [format "Balance of %s at %s: %d buffers, branch means from %.1f to %.1f ps" $prefix $scene $index \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
  return $branches
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
report_register_latency "Register latency after the tree"

# LEAF BUFFERS
# The tree builder leaves some leaf buffers of the gated trees up to 40 um from the registers they drive, which
# gave clock edges of 75 ps at TT at those registers. Each leaf buffer that drives only registers and stands more
# than leaf_reach from their median is moved to it. The tree builder's dummy loads (clkload) stay where they are.
set leaf_reach [expr { 8 * $micron }]
set moved_leaves 0
foreach inst [$block getInsts] {
  if { ![regexp {^BUFx} [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set sink [$iterm getInst]
    if { [string match clkload* [$sink getName]] } {
      continue
    }
    if { ![[$sink getMaster] isSequential] } {
      set leaf 0
      break
    }
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if { !$leaf || [llength $xs] == 0 } {
    continue
  }
  set median_x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
  set median_y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
  lassign [$inst getLocation] x y
  if { abs($x - $median_x) + abs($y - $median_y) > $leaf_reach } {
    $inst setLocation $median_x $median_y
    incr moved_leaves
  }
}
puts "Leaf buffers moved to their registers: $moved_leaves"
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
report_register_latency "Register latency after the leaf moves"

# TRUNK BALANCE
# The taps' trees differ in size and depth, so their registers arrive apart. Each tap is balanced on up to 16
# registers from each of its clock gates and on its ungated registers, with buffers ahead of its tap buffer.
set trunk_balance_allowance {10 5}
set taps {}
foreach inst [$block getInsts] {
  if { [string match core_clk_tap_buffer_* [$inst getName]] } {
    dict set taps [$inst getName] [clock_branch $inst A [register_clock_pins [[$inst findITerm Y] getNet] 16]]
  }
}
set taps [balance_branches $taps $trunk_balance_allowance trunk_balance {24.0 14.0}]
foreach name [dict keys $taps] {
  puts [format "  %-28s %2d buffers, mean %.1f ps at SS and %.1f ps at FF" $name [dict get $taps $name buffers] \
    [mean_arrival [dict get $taps $name registers] slow] [mean_arrival [dict get $taps $name registers] fast]]
}

# CLOCK GATE BALANCE
# The tree builder leaves the gated branches of core_clk up to 140 ps apart at SS, while the registers of one
# branch lie within a few ps. An early branch gets buffers ahead of its clock gate.
set gate_balance_allowance {20 10}
set gates {}
foreach inst [$block getInsts] {
  if { ![regexp {^ICG} [[$inst getMaster] getName]] } {
    continue
  }
  if { [clock_arrival "[$inst getName]/CLK" slow] == "" } {
    continue
  }
  set register_pins [lrange [register_clock_pins [[$inst findITerm GCLK] getNet]] 0 15]
  if { [llength $register_pins] > 0 } {
    dict set gates [$inst getName] [clock_branch $inst CLK $register_pins]
  }
}

# The tree builder gives each tap's ungated registers a subtree of their own (the tap net's name with _regs), which
# arrives about one clock gate's delay ahead of the gated branches. Its root buffer is balanced like a gate.
foreach tap_name [dict keys $taps] {
  set tap_net [[[$block findInst $tap_name] findITerm Y] getNet]
  set register_net [$block findNet "[$tap_net getName]_regs"]
  if { $register_net != "NULL" } {
    set root [[$register_net getFirstOutput] getInst]
    dict set gates [$root getName] [clock_branch $root A [register_clock_pins $register_net]]
  }
}
set gates [balance_branches $gates $gate_balance_allowance gate_clock {30.0 16.0}]
report_register_latency "Register latency after the branch balance"

set candidates [tree_nets [[$block findBTerm core_clk] getNet]]
puts "Ungated core_clk tree nets: [llength $candidates]"

# BANK CLOCKS
# Each bank gets its own buffer beside its clock pin, fed from the tree net whose arrival puts the pin
# bank_clock_offset ps (at the fast corner) ahead of the mean of the registers that drive the bank's inputs.
# The early pin meets the fakeram's input hold at FF, and the D paths at SS pay for it.
set bank_clock_offset 20
set bank_clock_window {14 32}
set bank_clock_reach [expr { 80 * $micron }]
set bank_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set banks {}
set index 0
foreach inst_name $::bank_instances {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]

  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] != "clk" } {
      lappend inputs $pin
    }
  }
  set register_pins {}
  foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    set driver [sta::sta_to_db_inst $cell]
    if { [[$driver getMaster] isSequential] && [$driver findITerm CLK] != "NULL" } {
      lappend register_pins "[get_full_name $cell]/CLK"
    }
  }
  set core_pins {}
  foreach pin_name $register_pins {
    if { [clock_arrival $pin_name slow] != "" } {
      lappend core_pins $pin_name
    }
  }
  set register_pins $core_pins
  if { [llength $register_pins] == 0 } {
    error "no core_clk register drives $inst_name"
  }

  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set macro_box [$inst getBBox]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set buffer_x [expr { [$macro_box xMin] - 3 * $micron }]
  } else {
    set buffer_x [expr { [$macro_box xMax] + 2 * $micron }]
  }

  set buffer [odb::dbInst_create $block $bank_buffer_master bank_clock_buffer_$index]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED

  dict set banks $inst_name [dict create buffer $buffer registers $register_pins \
    pin "$inst_name/clk" x $pin_x y $pin_y delay_slow 18.0 delay_fast 10.0 tree_net ""]
  incr index
}

foreach inst_name [dict keys $banks] {
  set register_pins [dict get $banks $inst_name registers]
  dict set banks $inst_name mean_slow [mean_arrival $register_pins slow]
  dict set banks $inst_name mean_fast [mean_arrival $register_pins fast]
}

# Each round chooses a tree net from the expected arrival, connects, measures, and learns the buffer's own delay.
# The arrivals at the candidates' drivers are read again every round, since bank loads move them. A net that is
# too early gets buffer stages ahead of the bank pin (bank_stage_delay each at FF), and each stage counts 2 ps
# against its net, so that a net which needs fewer stages wins. Only the trunk's nets are early enough for some
# banks, since the branch balance delays the ungated subtrees.
set bank_stage_delay 10.0
for { set round 1 } { $round <= 6 } { incr round } {
  set driver_arrivals {}
  foreach candidate $candidates {
    lassign $candidate net driver_pin location
    dict set driver_arrivals $driver_pin [list [clock_arrival $driver_pin slow] [clock_arrival $driver_pin fast]]
  }
  set changed 0
  foreach inst_name [dict keys $banks] {
    set bank [dict get $banks $inst_name]
    if { [dict get $bank tree_net] != "" } {
      set offset_fast [dict get $bank offset_fast]
      if { $offset_fast >= [lindex $bank_clock_window 0] && $offset_fast <= [lindex $bank_clock_window 1] } {
        continue
      }
    }
    set best ""
    set best_error 1e9
    foreach candidate $candidates {
      lassign $candidate net driver_pin location
      lassign $location x y
      if { abs($x - [dict get $bank x]) + abs($y - [dict get $bank y]) > $bank_clock_reach } {
        continue
      }
      lassign [dict get $driver_arrivals $driver_pin] arrival_slow arrival_fast
      set expected [expr { [dict get $bank mean_fast] - $arrival_fast - [dict get $bank delay_fast] }]
      set stages [expr { max(0, round(($expected - $bank_clock_offset) / $bank_stage_delay)) }]
      set error [expr { abs($expected - $stages * $bank_stage_delay - $bank_clock_offset) + $stages * 2.0 }]
      if { $error < $best_error } {
        set best_error $error
        set best $net
        set best_driver $driver_pin
        set best_stages $stages
      }
    }
    if { $best == "" || ([dict get $bank tree_net] == [$best getName] && $best_stages == 0) } {
      continue
    }

    if { [dict get $bank tree_net] != [$best getName] } {
      set input [[dict get $bank buffer] findITerm A]
      if { [$input getNet] != "NULL" } {
        $input disconnect
      }
      $input connect $best
      dict set banks $inst_name tree_net [$best getName]
      dict set banks $inst_name driver $best_driver
    }
    for { set stage 0 } { $stage < $best_stages } { incr stage } {
      insert_clock_buffer [[$block findInst $inst_name] findITerm clk] $bank_buffer_master bank_clock $index \
        [[dict get $bank buffer] getLocation]
      incr index
    }
    set changed 1
  }
  if { !$changed } {
    break
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach inst_name [dict keys $banks] {
    set bank [dict get $banks $inst_name]
    set driver_pin [dict get $bank driver]
    set pin_slow [clock_arrival [dict get $bank pin] slow]
    set pin_fast [clock_arrival [dict get $bank pin] fast]
    dict set banks $inst_name offset_slow [expr { [dict get $bank mean_slow] - $pin_slow }]
    dict set banks $inst_name offset_fast [expr { [dict get $bank mean_fast] - $pin_fast }]
    dict set banks $inst_name delay_slow [expr { $pin_slow - [clock_arrival $driver_pin slow] }]
    dict set banks $inst_name delay_fast [expr { $pin_fast - [clock_arrival $driver_pin fast] }]
  }
}

proc report_bank_clocks { banks } {
  puts [format "%-36s %5s %-28s %9s %9s %9s %9s" bank regs tree_net reg_ss offset_ss reg_ff offset_ff]
  foreach inst_name [dict keys $banks] {
    set bank [dict get $banks $inst_name]
    set pin [dict get $bank pin]
    set offset_slow [expr { [mean_arrival [dict get $bank registers] slow] - [clock_arrival $pin slow] }]
    set offset_fast [expr { [mean_arrival [dict get $bank registers] fast] - [clock_arrival $pin fast] }]
    puts [format "%-36s %5d %-28s %9.1f %9.1f %9.1f %9.1f" $inst_name [llength [dict get $bank registers]] \
      [dict get $bank tree_net] [mean_arrival [dict get $bank registers] slow] $offset_slow \
      [mean_arrival [dict get $bank registers] fast] $offset_fast]
  }
}

detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
puts "Bank clock offsets (ps, registers' mean arrival less the bank clock pin's):"
report_bank_clocks $banks

# TIMING REPAIR
# Port budgets count from the registers' mean arrival once the tree is built, so the constraints are read again.
proc report_corners { title } {
  puts "$title"
  foreach scene {slow fast} {
    set scene_object [sta::find_scene $scene]
    foreach side {max min} {
      puts [format "  %s %s: worst slack %.1f ps, total negative slack %.1f ps" $scene \
        [expr { $side == "max" ? "setup" : "hold" }] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "Timing after the tree, before repair:"

if { $::env(CTS_SNAPSHOTS) } {
  write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_pre_repair.sdc
}

# Hold repair may use the kit's delay cells (LVT and RVT), which the platform's *xp* pattern bars. With BUFx2
# alone a hold miss of 50 ps at FF takes four or five buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
puts "Cells added by repair: [expr { [llength [$block getInsts]] - $cells_before }], hold buffers: $hold_buffers"
report_corners "Timing after repair:"
report_register_latency "Register latency after repair"
puts "Bank clock offsets after repair (ps):"
report_bank_clocks $banks
# report_clock_skew fails with -clocks in this release, so every clock is reported.
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
  report_clock_latency -scenes $scene
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3
