source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer that the block uses is blocked over the L, so the top routes nothing across the block. The abstract
# writer blocks the whole bounding box, so each such rectangle is split into two that leave the notch to the top.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).tmp

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] } {
    set notch $box
  }
}
if { $notch == "" } {
  error "handoff: no placement blockage over the notch in $::env(HANDOFF_ODB)"
}
set width [format %g [expr { double([$die xMax]) / $dbu }]]
set height [format %g [expr { double([$die yMax]) / $dbu }]]
set notch_x [format %g [expr { double([$notch xMin]) / $dbu }]]
set notch_y [format %g [expr { double([$notch yMin]) / $dbu }]]
set file [open $::env(HANDOFF_LEF).tmp]
set text [read $file]
close $file
set whole "RECT  0 0 $width $height ;"
set split_count [regsub -all [string map {. \\.} $whole] $text \
  "RECT  0 0 $width $notch_y ;\n     RECT  0 $notch_y $notch_x $height ;" text]
if { $split_count == 0 } {
  error "handoff: the abstract has no obstruction over the whole box ($whole) to split"
}
puts "Abstract: $split_count obstructions split around the notch above x $notch_x and y $notch_y"
set file [open $::env(HANDOFF_LEF).tmp w]
puts -nonewline $file $text
close $file
file rename -force $::env(HANDOFF_LEF).tmp $::env(HANDOFF_LEF)

# NETLISTS
# The logical netlist is written as the flow writes its final one. The physical netlist keeps the fill, tap and
# decap cells and the supply connections of every cell, for LVS and power analysis at the top.
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST).tmp
file rename -force $::env(HANDOFF_NETLIST).tmp $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST).tmp
file rename -force $::env(HANDOFF_PHYSICAL_NETLIST).tmp $::env(HANDOFF_PHYSICAL_NETLIST)
