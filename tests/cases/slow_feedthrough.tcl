# ============================================================================
# slow_feedthrough.tcl    One request feedthrough ending in a delay cell
# ============================================================================

read_db $::env(INPUT)

set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

# The cell that drives n_hsel becomes a delay cell, so the feedthrough of
# s_hsel no longer matches the clock's.
set buffer ""
foreach iterm [[[$block findBTerm n_hsel] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  error "nothing drives n_hsel"
}
$buffer setDoNotTouch 0
$buffer swapMaster $delay
puts "[$buffer getName] is now a [$delay getName]"

write_db $::env(OUTPUT)
