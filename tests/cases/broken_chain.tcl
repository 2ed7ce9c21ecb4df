# ============================================================================
# broken_chain.tcl    Scan inputs of two flops exchanged
# ============================================================================

read_db $::env(INPUT)

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < 2} {
  error "fewer than two scan flops"
}

# The first scan flop by name and the one half way down the list take each
# other's scan input, which cuts and rejoins their chains.
set flops  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set first  [[lindex $flops 0] findITerm SI]
set second [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan inputs exchanged: [[$first getInst] getName] and [[$second getInst] getName]"

write_db $::env(OUTPUT)
