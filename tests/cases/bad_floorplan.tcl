# ============================================================================
# bad_floorplan.tcl    Placed database broken three ways for the check
# ============================================================================

read_db $::env(INPUT)

set block [ord::get_db_block]

# A lane table in the wrong orientation
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set table $inst
    break
  }
}
$table setPlacementStatus PLACED
$table setOrient R180
$table setPlacementStatus FIRM

# A timing code pin moved from the east edge to the west edge
set bterm [$block findBTerm {tc_valid[0]}]
set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y0    [$box yMin]
set y1    [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 $y0 [ord::microns_to_dbu 0.5] $y1
$pin setPlacementStatus PLACED

# A standard cell dropped next to a ring macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set ring [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$ring xMax] + 54}] [expr {[$ring yMin] + 2700}]
    break
  }
}

write_db $::env(OUTPUT)
