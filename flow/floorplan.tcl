# ============================================================================
# floorplan.tcl    Netlist, outline, rows and tracks
# ============================================================================

source flow/common.tcl

load_libraries
read_verilog $::env(INPUT)
link_design $block_name
read_constraints

# ----------------------------------------------------------------------------
# Cell count by type
# ----------------------------------------------------------------------------

set counts [dict create]
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(\w+?)x[\dp]+\w*_ASAP7_75t_(SL|L|R)$} $master -> family vt]} {
    dict incr counts $family
    dict incr vt_counts $vt
  } else {
    dict incr counts $master
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $::env(REPORTS)/synth_cells.rpt w]
puts $report [format "%-24s %8s" "Cell type" "Count"]
foreach {family count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%-24s %8d" $family $count]
}
puts $report [format "%-24s %8d" "total" $total]
puts $report ""
foreach vt {L R SL} {
  set count [dict get $vt_counts $vt]
  puts $report [format "%-24s %8d %6.1f%%" "Vt $vt" $count [expr {100.0 * $count / $total}]]
}
close $report

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_right [expr {$core_margin + $core_width}]
set core_top   [expr {$core_margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

source $platform_dir/openRoad/make_tracks.tcl
set_parasitics

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind. Give every load its own so
# that placement can put them next to their loads.
foreach {cell pin} [list TIELOx1_ASAP7_75t_$primary_vt L TIEHIx1_ASAP7_75t_$primary_vt H] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 2 [get_name [get_property $lib_cell library]]/$cell/$pin
}

report_design_area
write_db $::env(OUTPUT)
