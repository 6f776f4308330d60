read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# LK_VALID 3.84 UM SOUTH ON THE WEST EDGE
# The new place is a free M4 track below the lookup pins and inside their region, where the pin placer could have
# put it.
set pin [lindex [[$block findBTerm lk_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [expr { [$box yMin] - 3840 }] [$box xMax] [expr { [$box yMax] - 3840 }]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shape

file mkdir [file dirname $::env(MOVED_ODB)]
write_db $::env(MOVED_ODB)
