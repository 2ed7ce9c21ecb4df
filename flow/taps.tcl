# ============================================================================
# taps.tcl    Row cutting around macros and well taps
# ============================================================================

source flow/common.tcl
open_stage

set block    [ord::get_db_block]
set tap_cell TAPCELL_ASAP7_75t_$primary_vt

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Every row tapped
# ----------------------------------------------------------------------------

# The tap cell also serves as end cap, so every row, the short ones in the
# macro channels too, holds a tap at each end. A row without one would
# leave its cells beyond the kit's tap distance.
set master [[ord::get_db] findMaster $tap_cell]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}

set bare 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set taps 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        incr taps
      }
    }
  }
  if {$taps == 0} {
    utl::warn FLW 401 "row [$row getName] has no tap"
    incr bare
  }
}
if {$bare > 0} {
  utl::error FLW 402 "$bare rows without a tap"
}

save_stage
