set odb_file $::env(INTEGRATION_ODB)
set signoff_dir $::env(INTEGRATION_SIGNOFF)
set corner $::env(INTEGRATION_CORNER)
set mode func
set timing_dir $signoff_dir/timing/$mode/$corner

proc fail { message } {
  puts "Integration: FAIL $message"
  exit 1
}

proc um { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# A count of thousands in the notes' style
proc thousands { number } {
  regsub -all {(\d)(?=(\d{3})+(\.|$))} $number {\1,} grouped
  return $grouped
}

foreach file [list $odb_file $timing_dir/sta.tcl $timing_dir/effective.sdc $signoff_dir/parasitics/$corner.spef] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}

# SIGN-OFF'S LIBRARIES, LAYOUT, PARASITICS AND CONSTRAINTS
# Sign-off times its own copies of some kit libraries, so the list is taken from its session script of this corner.
set session [open $timing_dir/sta.tcl]
set session_text [read $session]
close $session
if { ![regexp {\nset ::so::libs \[list ([^\n]*)\]\n} $session_text -> libraries] || [llength $libraries] == 0 } {
  fail "no library list in $timing_dir/sta.tcl"
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file
read_spef $signoff_dir/parasitics/$corner.spef
read_sdc $timing_dir/effective.sdc
set block [ord::get_db_block]
sta::worst_slack_cmd max

# CLOCK LATENCY
# Each clock pin's latency lies midway between its earliest and its latest rising arrival, as sign-off takes it.
# Clock gates are no sinks of the tree.
proc rising_arrivals { pin } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] } {
        dict lappend found $clock $side [$path arrival]
      }
    }
    $paths finish
  }
  return $found
}

set unclocked {}
array set sinks {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if { [string match ICG* [$master getName]] } {
    continue
  }
  set kind [expr { [$master isBlock] ? "banks" : "registers" }]
  set arrivals [rising_arrivals $pin]
  if { [dict size $arrivals] != 1 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock times} $arrivals {
    set early {}
    set late {}
    foreach {side time} $times {
      lappend [expr { $side == "min" ? "early" : "late" }] $time
    }
    set early [tcl::mathfunc::min {*}$early]
    set late [tcl::mathfunc::max {*}$late]
    lappend sinks($clock,$kind) [list [get_full_name $pin] $early $late [expr { ($early + $late) / 2 }]]
    set clock_of([[sta::sta_to_db_inst [$pin instance]] getName]) $clock
  }
}
if { [llength $unclocked] > 0 } {
  fail "[llength $unclocked] clock pins have no single propagated clock at $corner: [lrange $unclocked 0 4]"
}

foreach clock {core_clk ring_clk} {
  foreach kind {registers banks} {
    if { ![info exists sinks($clock,$kind)] } {
      if { $kind == "banks" && $clock == "ring_clk" } {
        continue
      }
      fail "no $kind on $clock at $corner"
    }
    set latencies [lmap sink $sinks($clock,$kind) { lindex $sink 3 }]
    set early [tcl::mathfunc::min {*}[lmap sink $sinks($clock,$kind) { lindex $sink 1 }]]
    set late [tcl::mathfunc::max {*}[lmap sink $sinks($clock,$kind) { lindex $sink 2 }]]
    set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
    puts [format "Integration: %s, %s %s, %s: early min %s, min %s, mean %s, max %s, late max %s ps" $clock \
      [thousands [llength $latencies]] [expr { $kind == "banks" ? "bank clock pins" : "registers" }] \
      $corner [ps $early] [ps [tcl::mathfunc::min {*}$latencies]] [ps $mean] \
      [ps [tcl::mathfunc::max {*}$latencies]] [ps $late]]
  }
}

if { ![info exists ::env(INTEGRATION_DATABASE)] || !$::env(INTEGRATION_DATABASE) } {
  exit 0
}

# OUTLINE
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr { double([$die dx]) * [$die dy] / $dbu / $dbu }]
puts [format "Integration: bounding box (die): (%s, %s) to (%s, %s) um, %.2f:1, %s um²" [um [$die xMin]] \
  [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] [expr { double([$die dx]) / [$die dy] }] \
  [thousands [format %.1f $die_area]]]

# The notch is the placement blockage in the northeast corner of the die, with an obstruction on every layer.
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] } {
    set notch $box
  }
}
if { $notch == "" } {
  fail "no placement blockage in the northeast corner of $odb_file"
}
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin] && [$box xMax] == [$notch xMax] \
      && [$box yMax] == [$notch yMax] } {
    lappend notch_layers [[$box getTechLayer] getName]
  }
}
set notch_area [expr { double([$notch getDX]) * [$notch getDY] / $dbu / $dbu }]
puts [format "Integration: notch, northeast corner: (%s, %s) to (%s, %s) um, %s um², obstructions on %s" \
  [um [$notch xMin]] [um [$notch yMin]] [um [$notch xMax]] [um [$notch yMax]] \
  [thousands [format %.1f $notch_area]] [expr { [llength $notch_layers] ? [join $notch_layers ,] : "no layer" }]]
puts [format "Integration: L area: %s um²" [thousands [format %.1f [expr { $die_area - $notch_area }]]]]

# PINS
# Each interface of the notes' pin table, in table order. The reserved command bits lie apart from the rest.
set reserved_bits {}
foreach bit {64 65 66 67 68 69 70 71 72 73 92} {
  lappend reserved_bits "up_cmd\[$bit\]"
}
proc interface_of { name } {
  global reserved_bits
  if { $name in $reserved_bits } {
    return "Update command, reserved bits"
  }
  foreach {pattern interface} {
    lk_*       "Lookup request"
    rs_*       "Result"
    up_*       "Update command"
    cp_*       "Completion"
    scan_out*  "Scan, scan_out"
    scan_*     "Scan, scan_en and scan_in"
    core_clk   "core_clk"
    core_rst_n "core_rst_n"
    ring_clk   "ring_clk"
    ring_rst_n "ring_rst_n"
    ring_*     "Register ring"
  } {
    if { [string match $pattern $name] } {
      return $interface
    }
  }
  return ""
}

set stray {}
array set per_interface {}
array set per_edge {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set interface [interface_of $name]
  set pins [$bterm getBPins]
  if { $interface == "" || [llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1 } {
    lappend stray $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set position [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  if { [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] } {
    set position [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  if { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } else {
    lappend stray $name
    continue
  }
  lappend per_interface($interface) [list $edge $layer $position]
  incr per_edge($edge,$layer)
  incr signal_pins
}
if { [llength $stray] > 0 } {
  fail "[llength $stray] signal pins are on no die edge, not one shape, or in no interface: [lrange $stray 0 4]"
}

# One line per row of the pin table, with the extent of each group in the row
proc extent { pins } {
  set positions [lsort -real [lmap pin $pins { lindex $pin 2 }]]
  set axis [expr { [lindex $pins 0 0] in {west east} ? "y" : "x" }]
  if { [llength $positions] == 1 } {
    return "$axis [um [lindex $positions 0]] um"
  }
  return "$axis [um [lindex $positions 0]] to [um [lindex $positions end]] um"
}

foreach {row groups} {
  "Lookup request" {"Lookup request"}
  "Result" {"Result"}
  "Update command" {"Update command" "Update command, reserved bits"}
  "Completion" {"Completion"}
  "Scan" {"Scan, scan_en and scan_in" "Scan, scan_out"}
  "core_clk, core_rst_n" {"core_clk" "core_rst_n"}
  "Register ring" {"Register ring" "ring_clk" "ring_rst_n"}
} {
  set all {}
  set extents {}
  foreach group $groups {
    if { ![info exists per_interface($group)] } {
      fail "no pin of $group"
    }
    lappend all {*}$per_interface($group)
    set label [string trim [string map [list $row ""] $group] ", "]
    lappend extents [string trim "$label [extent $per_interface($group)]"]
  }
  set edges [lsort -unique [lmap pin $all { lindex $pin 0 }]]
  set layers [lsort -unique [lmap pin $all { lindex $pin 1 }]]
  puts "Integration: pins, $row: [llength $all], [join $edges ,] edge, [join $layers ,], [join $extents {, }]"
}
set edge_counts {}
foreach key [lsort [array names per_edge]] {
  lassign [split $key ,] edge layer
  lappend edge_counts "$edge $layer $per_edge($key)"
}
puts "Integration: total signal pins: $signal_pins ([join $edge_counts {, }])"

# SUPPLY PINS
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    fail "no supply pin $net_name"
  }
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] \
        [$box yMax]]
    }
  }
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  set centres [lsort -integer [lmap shape $shapes { lindex $shape 1 }]]
  set pitches [lsort -unique -integer [lmap left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    expr { $right - $left } }]]
  # Straps grouped by their vertical span
  set spans {}
  foreach shape [lsort -integer -index 1 $shapes] {
    dict lappend spans "[um [lindex $shape 2]] to [um [lindex $shape 3]]" [lindex $shape 1]
  }
  set runs {}
  dict for {span xs} $spans {
    lappend runs "[llength $xs] from y $span um at x [um [lindex $xs 0]] to [um [lindex $xs end]] um"
  }
  puts [format "Integration: supply pins %s: %d shapes on %s at a pitch of %s um, %s" $net_name [llength $shapes] \
    [join $layers ,] [join [lmap pitch $pitches { um $pitch }] " or "] [join $runs ", "]]
}

# FLOPS PER CLOCK
set flops 0
foreach clock {core_clk ring_clk} {
  set count [llength $sinks($clock,registers)]
  incr flops $count
  puts "Integration: flops on $clock: [thousands $count]"
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers and inverters to the SI pin of each flop and from the
# flop's output to the next SI pin or to a scan_out port. The SDFH has only QN, so every flop inverts.
proc next_stage { net inverted } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend found [list flop $inst $inverted]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet] $inverted]
    } elseif { [regexp {^INV} $master_name] } {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet] [expr { !$inverted }]]
    }
  }
  return $found
}

set chains {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set members {}
  while { 1 } {
    if { $net == "NULL" } {
      fail "scan chain $chain breaks after [llength $members] flops: an output on no net"
    }
    set stages [next_stage $net $inverted]
    if { [llength $stages] != 1 } {
      fail "scan chain $chain: [llength $stages] next stages after [llength $members] flops on net [$net getName]"
    }
    lassign [lindex $stages 0] kind target inverted
    if { $kind == "port" } {
      break
    }
    if { [llength $members] > $flops } {
      fail "scan chain $chain does not end within $flops flops"
    }
    lappend members $target
    set output [$target findITerm QN]
    if { $output == "NULL" } {
      set output [$target findITerm Q]
    } else {
      set inverted [expr { !$inverted }]
    }
    set net [$output getNet]
  }
  set clocks {}
  foreach inst $members {
    set name [$inst getName]
    dict incr clocks [expr { [info exists clock_of($name)] ? $clock_of($name) : "no clock" }]
  }
  set polarity [expr { $inverted ? "inverted" : "not inverted" }]
  set clock_names [join [dict keys $clocks] ,]
  puts "Integration: scan chain $chain: $clock_names, [llength $members] flops, $target $polarity"
  dict lappend chains [list $clock_names [llength $members] $polarity] $chain
}
if { $chain == 0 } {
  fail "no scan_in ports in $odb_file"
}

# The chains grouped as the rows of the notes' scan table
set chained 0
set longest 0
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $chains]]] {
  lassign $key clock_names length polarity
  set members [dict get $chains $key]
  incr chained [expr { $length * [llength $members] }]
  set longest [expr { max($longest, $length) }]
  puts "Integration: scan chains [join $members {, }]: $clock_names, $length flops each, $polarity"
}
puts "Integration: scan chains, all $chain: [thousands $chained] flops in all, longest $longest,\
  [thousands [expr { $flops - $chained }]] flops in no chain"
