read_db $::env(CHECK_ODB)

# The specification's limit, which the self-test lowers with VT_LIMIT_PCT
set limit 32.0
if {[info exists ::env(VT_LIMIT_PCT)]} {
  set limit $::env(VT_LIMIT_PCT)
}

set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    puts "FAIL cell $name of [$inst getName] has no threshold flavour"
    exit 1
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL no standard cells in $::env(CHECK_ODB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "Vt mix of %d cells: LVT %d, RVT %d, SLVT %d (%.1f%%, at most %.1f%%)" $total [dict get $counts L] \
  [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "FAIL SLVT share"
  exit 1
}
puts "PASS SLVT share"
