# ============================================================================
# slow_clock_tree.tcl    Compute clock tree rebuilt from weak buffers
# ============================================================================

read_db $::env(INPUT)

set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

# Every buffer from the cclk port down to the registers becomes the weakest
# hold buffer, which keeps the nets and so the SPEF.
set nets    [list [[$block findBTerm cclk] getNet]]
set swapped 0
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 0
    $inst swapMaster $weak
    incr swapped
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} {
      lappend nets $next
    }
  }
}
if {$swapped == 0} {
  error "no buffer on the cclk tree"
}
puts "clock buffers made weak: $swapped"

write_db $::env(OUTPUT)
