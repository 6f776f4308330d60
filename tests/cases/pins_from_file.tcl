source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(PINS_TEST_ODB)

# HOOK, THEN THE PIN PLACER AS THE FLOW RUNS IT
source flow/scripts/pins_from_file.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}[env_var_or_empty PLACE_PINS_ARGS]

# COMPARISON WITH THE FILE
# file_pins and pin_shapes come from the hook.
proc differing_pins { block file_pins } {
  set differing {}
  foreach name [dict keys $file_pins] {
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" || [pin_shapes $bterm] != [dict get $file_pins $name] } {
      lappend differing $name
      continue
    }
    foreach pin [$bterm getBPins] {
      if { [$bterm getSigType] ni {POWER GROUND} && [$pin getPlacementStatus] ni {FIRM LOCKED} } {
        lappend differing $name
      }
    }
  }
  return $differing
}

set differing [differing_pins $block $file_pins]
puts "Pins from file: [dict size $file_pins] pins compared after the pin placer, [llength $differing] differ\
  [lrange $differing 0 4]"
set failed [expr { [llength $differing] != 0 }]

# A MOVED PIN MUST SHOW
set pin [lindex [[$block findBTerm lk_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [expr { [$box yMin] - 3840 }] [$box xMax] [expr { [$box yMax] - 3840 }]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shape
set differing [differing_pins $block $file_pins]
puts "Pins from file: with lk_valid moved 3.84 um south, [llength $differing] differ [lrange $differing 0 4]"
if { $differing != "lk_valid" } {
  set failed 1
}

if { $failed } {
  puts "FAIL pins from file"
  exit 1
}
puts "PASS pins from file"
