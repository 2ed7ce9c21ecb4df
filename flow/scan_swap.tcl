# ============================================================================
# scan_swap.tcl    Plain flops replaced by their scan twins
# ============================================================================

source flow/common.tcl
open_stage

set db    [ord::get_db]
set block [ord::get_db_block]

# OpenROAD's scan_replace crashes on asap7. Each DFFHQNx<n> is rebuilt as
# SDFHx<n> on the same D, CLK and QN nets, so the chains invert from flop to
# flop. The reset synchronizers' flops have no scan twin and stay, and so
# does the first stage of every synchronizer, which must keep a single
# foreign input and never end a chain.
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[regexp {sync[^.]*\.stage1(\$|$)} $name]} {
    incr kept
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  incr swapped
}

utl::info FLW 501 "flops swapped for scan twins: $swapped, synchronizer first stages kept: $kept"

save_stage
