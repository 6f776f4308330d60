# TAP NETS
# The nets that synthesis keeps for later metal-only changes get dont_touch, since buffer removal in placement would
# otherwise merge them into their drivers' nets and lose their names. This runs before the floorplan's removal of dead
# logic, which would otherwise take out a kept net that synthesis left without loads, with its driver: synthesis may
# feed a kept net's loads from an equal signal of its own (in the first flow of the 32-bit event counts, bit 15 of
# each count and event_node_failed), and such a net with its driver is still a tap for a change in metal.
set tap_patterns {*u_level.double_error u_ring.accumulated* u_ring.start u_ring.take u_ring.status_set*
  u_ring.read_here u_ring.write_here event_node_failed}
set tap_count 0
foreach net [[ord::get_db_block] getNets] {
  foreach pattern $tap_patterns {
    if { [string match $pattern [$net getName]] } {
      $net setDoNotTouch 1
      incr tap_count
      break
    }
  }
}
if { $tap_count != 16 + 160 + 2 + 4 + 2 + 1 } {
  utl::error FLW 970 "Tap nets: found $tap_count of the 185 kept nets."
}
puts "Tap nets: $tap_count nets kept with dont_touch"
