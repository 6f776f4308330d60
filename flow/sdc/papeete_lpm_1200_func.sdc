# UNITS: ps and fF, as in the ASAP7 Liberty

set core_period 833
set ring_period 4000
set driver BUFx2_ASAP7_75t_R
set port_load 4.0

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# MODE
# Sign-off holds scan_en low in this mode and times it in mode shift, where it changes at the test clock. The flow
# has only this mode, so it keeps the hold paths from scan_en, and with them the hold repair of the shift paths, and
# drops their setup paths at the functional clock, which would otherwise hide the real misses from the repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# LOOKUP REQUEST
set lookup_inputs [get_ports {lk_valid lk_key[*] lk_map[*] lk_tag[*]}]
set_input_delay {*}$core_outside -max 376 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 376 [get_ports lk_ready]
set_output_delay {*}$core_outside -min 0 [get_ports lk_ready]

# RESULT
set result_outputs [get_ports {rs_valid rs_value[*] rs_hit rs_len[*] rs_tag[*] rs_error}]
set_output_delay {*}$core_outside -max 336 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# UPDATE COMMAND AND COMPLETION
set update_inputs [get_ports {up_valid up_cmd[*]}]
set update_outputs [get_ports {up_ready cp_valid cp_epoch[*]}]
set_input_delay {*}$core_outside -max 416 $update_inputs
set_input_delay {*}$core_outside -min 0 $update_inputs
set_output_delay {*}$core_outside -max 416 $update_outputs
set_output_delay {*}$core_outside -min 0 $update_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_op[*] ring_in_hop[*] ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_op[*] ring_out_hop[*] ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 1800 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1800 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 15 shift on core_clk and chain 16 on ring_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 416 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 416 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 416 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]

# The first register of a chain can be clocked 30 ps or more after the mean arrival, and the flow's estimate of that
# path read about 15 ps better than extraction did, so the flow repairs hold on the scan inputs with 15 ps more
# margin than its own hold margin. At 943 ps, 25 ps put three delay cells on scan_in[0], which then missed setup at
# 833 ps. The post-route repair reads extracted parasitics and sets EXTRACTED_PARASITICS, so it
# judges these inputs as sign-off does.
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::env(EXTRACTED_PARASITICS)]} {
    set_input_delay {*}$core_outside -min -15 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
    set_input_delay {*}$ring_outside -min -15 [get_ports {scan_in[16]}]
}
set_output_delay {*}$ring_outside -max 416 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# RESETS
# Each reset pin is asynchronous and reaches only the first stage of its own synchronizer, so it is bounded rather
# than timed against a clock. The zero input delay only gives the timer a start point.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Asynchronous reset pins, bounded
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# No hold check on asynchronous resets
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The poison revision's metal-only change loads the core reset tree and costs its endpoints up to 40 ps, and it can
# resize no cell, so the flow closes the core reset synchronizer's paths into registers, banks and clock-gate enables
# 45 ps inside the period. Paths to output ports keep their budgets, which a max delay would drop. The bound waits
# for the clock tree, because the scan swap after the floorplan replaces the synchronizer's instance and the written
# SDC would then start the bound nowhere.
if {![info exists ::env(SIGNOFF_MODE)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_delay [expr {$core_period - 45}] -from [get_cells {u_core_reset_sync.reset$_DFF_P_}] \
        -to [concat [all_registers -data_pins] [get_pins */ENA]]
}

# CORE TO RING CROSSING
# The request and acknowledge pass two-flop synchronizers and the payload is held stable while the request is high,
# so each path between the clocks only needs a bound well inside one ring cycle of synchronizer settling.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core crossing, bounded
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
