# ENTRY GATES
# The walk registers of each level take their D through an OR2 or AND2 whose second input is tied, so that a later
# change can set or clear them by rewiring that input alone. The C-to-D paths into these registers keep about 40 ps
# at SS, which a gate added after routing would take; here the flow places and times the gate with the rest.
set block [ord::get_db_block]
set db [ord::get_db]

set entry_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(g_level\[[0-9]+\]\.u_level\.[^$]+)\$_[A-Z]+_[A-Z0-9]+_$} $name -> register] } {
    dict set entry_registers $register $inst
  }
}

proc entry_tie { name master pin } {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tie]
  set net [odb::dbNet_create $block $name]
  [$tie findITerm $pin] connect $net
  return $net
}

set entry_count 0
for { set level 0 } { $level < 16 } { incr level } {
  set prefix "g_level\[$level\].u_level"
  set low [entry_tie entry_level${level}_low TIELOx1_ASAP7_75t_L L]
  set high [entry_tie entry_level${level}_high TIEHIx1_ASAP7_75t_L H]
  set gates [list node_failed "slot_out\[0\]" OR2x2 $low clear clear_d OR2x2 $low hit "slot_out\[103\]" OR2x2 $low]
  if { $level < 15 } {
    lappend gates live "slot_out\[104\]" AND2x2 $high
  } else {
    lappend gates full full_d AND2x2 $high
  }
  for { set bit 0 } { $bit < 4 } { incr bit } {
    lappend gates select_$bit "select_d\[$bit\]" AND2x2 $high
  }

  foreach {role register kind tie_net} $gates {
    if { ![dict exists $entry_registers $prefix.$register] } {
      utl::error FLW 975 "Entry gates: no register $prefix.$register."
    }
    set flop [dict get $entry_registers $prefix.$register]
    set data [$flop findITerm D]
    set old [$data getNet]
    set gate [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] entry_level${level}_$role]
    set new [odb::dbNet_create $block entry_level${level}_${role}_d]
    $data disconnect
    $data connect $new
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $tie_net
    [$gate findITerm Y] connect $new
    incr entry_count
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
puts "Entry gates: $entry_count gates ahead of the walk registers of 16 levels"
