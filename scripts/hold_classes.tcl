read_db $::env(DB)
set block [ord::get_db_block]

# Loads of a net, seen through any hold buffers that it drives
proc final_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match hold* [$inst getName]] } {
      lappend loads {*}[final_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set classes {}
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set class other
  foreach iterm [final_loads [[$inst findITerm Y] getNet]] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* [$master getName]] && $pin == "SI" } {
      set class scan_in
      break
    }
    if { [$master isBlock] } {
      set class bank_input
    } elseif { [string match INV* [$master getName]] || [string match SDF* [$master getName]] } {
      if { $class == "other" } {
        set class register_copy
      }
    }
  }
  dict incr classes $class
}
dict for {class count} $classes {
  puts "HOLD_CLASS $class $count"
}
