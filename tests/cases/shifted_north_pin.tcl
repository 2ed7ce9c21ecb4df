# ============================================================================
# shifted_north_pin.tcl    One north pin shifted off its south twin
# ============================================================================

read_db $::env(INPUT)

# n_haddr[5] moves one M5 track west, so it misses s_haddr[5] of the
# instance above.
set bterm [[ord::get_db_block] findBTerm {n_haddr[5]}]
set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] - 48}] [$box yMin] [expr {[$box xMax] - 48}] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$shape
$pin setPlacementStatus PLACED

write_db $::env(OUTPUT)
