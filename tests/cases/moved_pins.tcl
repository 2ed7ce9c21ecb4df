# ============================================================================
# moved_pins.tcl    Pins moved off their planned edge, layer and height
# ============================================================================

read_db $::env(INPUT)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Rebuilds a port's pin as one box on a layer.
proc move_pin {name layer x0 y0 x1 y1} {
  set bterm [$::block findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}

proc first_box {name} {
  return [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
}

# A lane 0 timing code raised to the height of lane 3 on the east edge
set lane3 [first_box {tc_valid[3]}]
set box   [first_box {tc_valid[0]}]
move_pin {tc_valid[0]} M6 [$box xMin] [expr {[$lane3 yMin] + 1000}] [$box xMax] [expr {[$lane3 yMax] + 1000}]

# scan_en dropped on M5 at the south edge
move_pin scan_en M5 20000 0 20024 500

write_db $::env(OUTPUT)
