# ============================================================================
# slvt_swap.tcl    RVT cells swapped for their SLVT twins
# ============================================================================

read_db $::env(INPUT)

set db      [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "cells swapped to SLVT: $swapped"

write_db $::env(OUTPUT)
