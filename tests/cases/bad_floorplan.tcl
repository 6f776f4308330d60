read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# A NODE BANK IN THE NOTCH
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    break
  }
}
$inst setPlacementStatus PLACED
$inst setLocation [expr { [$die xMax] * 3 / 4 }] [expr { [$die yMax] * 3 / 4 }]
$inst setPlacementStatus LOCKED

# LK_VALID ON THE NORTH EDGE
set pin [lindex [[$block findBTerm lk_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr { [$die xMax] / 4 }]
odb::dbBox_create $pin $layer $x [expr { [$die yMax] - 48 }] [expr { $x + 24 }] [$die yMax]

# ONE SPARE MISSING AND ONE FAR FROM ITS CLUSTER
set spare [$block findInst spare_level3_XOR2x1_1]
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if { [$iterm getNet] != "NULL" } {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $spare
set spare [$block findInst spare_level7_NOR3x1_2]
$spare setDoNotTouch 0
$spare setLocation [expr { [$die xMax] / 4 }] [expr { [$die yMax] / 4 }]

write_db $::env(BAD_ODB)
