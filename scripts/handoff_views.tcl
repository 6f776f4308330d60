source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer that the block uses is blocked over its whole bounding box, the notch included, so the top routes
# nothing across the block.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).tmp
file rename -force $::env(HANDOFF_LEF).tmp $::env(HANDOFF_LEF)

# NETLISTS
# The logical netlist is written as the flow writes its final one. The physical netlist keeps the fill, tap and
# decap cells and the supply connections of every cell, for LVS and power analysis at the top.
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST).tmp
file rename -force $::env(HANDOFF_NETLIST).tmp $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST).tmp
file rename -force $::env(HANDOFF_PHYSICAL_NETLIST).tmp $::env(HANDOFF_PHYSICAL_NETLIST)
