# ============================================================================
# sparse_cells.tcl    Every second standard cell removed from the core
# ============================================================================

read_db $::env(INPUT)

set removed 0
set index   0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "standard cells removed: $removed"

write_db $::env(OUTPUT)
