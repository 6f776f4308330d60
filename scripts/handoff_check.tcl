source $::env(SCRIPTS_DIR)/util.tcl
set view $::env(HANDOFF_CHECK)
set dir $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc write_ports { path names } {
  set file [open $path w]
  puts $file [join [lsort $names] "\n"]
  close $file
}

# Messages of a command that name an object the design lacks.
proc unmatched { script } {
  utl::redirectStringBegin
  uplevel 1 $script
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  return [regexp -all -line {not found|no valid objects|unknown|cannot find|not defined} $log]
}

proc link_netlist { path } {
  foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $path
  link_design papeete_lpm
}

switch $view {
  lef {
    read_lef $::env(TECH_LEF)
    read_lef $dir/papeete_lpm.lef
    set master [[ord::get_db] findMaster papeete_lpm]
    if { $master == "NULL" } {
      fail "the abstract holds no macro papeete_lpm"
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    if { [$master getType] != "BLOCK" || $width <= 0 || $height <= 0 } {
      fail "papeete_lpm is [$master getType], $width x $height um"
    }
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set layers {}
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if { $layers == {} } {
        fail "pin [$mterm getName] has no shape"
      }
      if { [$mterm getSigType] in {POWER GROUND} } {
        lappend supplies "[$mterm getName] [$mterm getSigType] [lsort -unique $layers]"
      } else {
        lappend signals "[$mterm getName] [string tolower [$mterm getIoType]]"
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    if { [llength $supplies] != 2 } {
      fail "the abstract has [llength $supplies] supply pins: $supplies"
    }
    if { $blocked == {} } {
      fail "the abstract has no obstruction"
    }
    write_ports $work/lef.ports $signals
    puts [format "LEF: %s x %s um, %d signal pins, supply pins %s, obstructions on %s" \
      $width $height [llength $signals] [join $supplies ", "] [join $blocked " "]]
  }

  liberty {
    # report_lib_cell crashes on the clock-tree arcs of a timing model, so the arcs are counted here.
    foreach corner {SS TT FF} {
      read_liberty $dir/papeete_lpm_$corner.lib
      set cell [get_lib_cells -quiet papeete_lpm_$corner/papeete_lpm]
      if { $cell == "" } {
        fail "papeete_lpm_$corner.lib holds no cell papeete_lpm"
        continue
      }
      set roles {}
      foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
      }
      foreach role {"Reg Clk to Q" setup hold} {
        if { ![dict exists $roles $role] } {
          fail "papeete_lpm_$corner.lib has no $role arc"
        }
      }
      set ports {}
      set iterator [$cell liberty_port_iterator]
      while { [$iterator has_next] } {
        set port [$iterator next]
        if { [$port is_bus] } {
          set members [$port member_iterator]
          while { [$members has_next] } {
            set member [$members next]
            lappend ports "[get_name $member] [get_property $member direction]"
          }
          $members finish
        } elseif { [get_name $port] ni {VDD VSS} } {
          lappend ports "[get_name $port] [get_property $port direction]"
        }
      }
      $iterator finish
      write_ports $work/liberty_$corner.ports $ports
      puts "Liberty $corner: [llength $ports] signal pins, arcs: $roles"
    }
  }

  netlist {
    link_netlist $dir/papeete_lpm.v
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
      lappend ports "[$bterm getName] [string tolower [$bterm getIoType]]"
    }
    write_ports $work/netlist.ports $ports
    set cells {}
    foreach inst [$block getInsts] {
      lappend cells "[$inst getName] [[$inst getMaster] getName]"
    }
    set file [open $work/netlist.cells w]
    puts $file [join [lsort $cells] "\n"]
    close $file
    puts "Netlist: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength $ports] ports"

    # Every net with a driver and a load must come out of each SPEF with its parasitics. Dangling drivers (the
    # tree builder's dummy loads, unread inputs) have no net to annotate.
    foreach corner {SS TT FF} {
      set spef $dir/papeete_lpm_$corner.spef
      set missing [unmatched { read_spef $spef }]
      set spef_nets [exec grep -c {^\*D_NET} $spef]
      utl::redirectStringBegin
      report_parasitic_annotation -report_unannotated
      set annotation [utl::redirectStringEnd]
      if { ![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated drivers partial] } {
        fail "no annotation report after reading $spef"
        continue
      }
      set loaded {}
      foreach name [split [string trim $drivers] "\n"] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        if { $pin != "" } {
          set net [get_nets -quiet -of_objects $pin]
          set loads [expr { $net == "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] }]
        } else {
          set net [[$block findBTerm $name] getNet]
          set loads [expr { $net == "NULL" ? 0 : [$net getITermCount] }]
        }
        if { $loads > 0 } {
          lappend loaded $name
        }
      }
      if { $missing > 0 || [llength $loaded] > 0 || $partial > 0 } {
        fail "SPEF $corner: $missing names not in the netlist, loaded drivers unannotated: [lrange $loaded 0 9],\
          $partial partially annotated"
      }
      puts "SPEF $corner: $spef_nets nets, [llength $loaded] loaded drivers unannotated\
        ([expr { $unannotated - [llength $loaded] }] drivers without a load)"
    }
  }

  physical {
    # The logical netlist drops the masters that the flow finds physical-only, so the same rule picks the cells
    # that it must hold. Tie cells (CORE_TIEHIGH, CORE_TIELOW) are logic cells.
    link_netlist $dir/papeete_lpm_physical.v
    set physical_only {}
    foreach name [find_physical_only_masters] {
      dict set physical_only $name 1
    }
    set counts {}
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      dict incr counts [$master getType]
      if { ![dict exists $physical_only [$master getName]] } {
        dict set cells "[$inst getName] [$master getName]" 1
      }
    }

    # Instance by instance, with its master
    set logical [split [string trim [read [open $work/netlist.cells]]] "\n"]
    set missing {}
    foreach cell $logical {
      if { [dict exists $cells $cell] } {
        dict unset cells $cell
      } else {
        lappend missing $cell
      }
    }
    set extra [dict keys $cells]
    set matched [expr { [llength $logical] - [llength $missing] }]
    if { $missing != {} } {
      fail "[llength $missing] cells of the logical netlist are not in the physical one:\
        [join [lrange $missing 0 9] {, }]"
    }
    if { $extra != {} } {
      fail "[llength $extra] logic cells of the physical netlist are not in the logical one:\
        [join [lrange $extra 0 9] {, }]"
    }
    foreach type {CORE_SPACER CORE_WELLTAP} {
      if { ![dict exists $counts $type] } {
        fail "the physical netlist has no $type cell"
      }
    }
    puts "Physical netlist: $matched of [llength $logical] cells of the logical netlist with the same master,\
      instances by type $counts"
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    link_netlist $dir/papeete_lpm.v
    read_spef $dir/papeete_lpm_SS.spef
    set sdc $dir/papeete_lpm_$mode.sdc
    if { [unmatched { read_sdc $sdc }] > 0 } {
      fail "$sdc names objects that the netlist lacks"
    }
    set periods {}
    foreach clock [all_clocks] {
      lappend periods "[get_name $clock] [sta::format_time [$clock period] 3]"
    }
    set written [split [string trim [read [open $work/$mode.clocks]]] "\n"]
    if { [lsort $periods] != [lsort $written] } {
      fail "$sdc reads back as clocks {$periods}, written as {$written}"
    }
    utl::redirectStringBegin
    check_setup -verbose
    set unclean [string trim [utl::redirectStringEnd]]
    if { $unclean != "" } {
      fail "check_setup with $sdc:\n$unclean"
    }
    puts "SDC $mode: clocks [join $periods {, }]"
  }

  default {
    fail "no check for the view $view"
  }
}

if { $failures > 0 } {
  puts "Hand-off check $view: $failures failures"
  exit 1
}
puts "Hand-off check $view: PASS"
