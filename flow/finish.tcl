# ============================================================================
# finish.tcl    Fill, final database, DEF, netlist and SDC
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl

load_libraries {slow fast}
read_db $::env(INPUT)
set_parasitics

set block [ord::get_db_block]
set stem  [file rootname $::env(OUTPUT)]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The platform's fill list, in every Vt. Taps stay where they are.
set fill_cells {}
foreach vt $::env(ASAP7_USE_VT) {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fill_cells
check_placement -verbose

# Every row must be full, so that wells and implants run without a gap.
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] 0]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || ![dict exists $rows_at [$box yMin]]} continue
  set rows [dict get $rows_at [$box yMin]]
  set index 0
  foreach entry $rows {
    lassign $entry low high used
    if {[$box xMin] >= $low && [$box xMax] <= $high} {
      lset rows $index 2 [expr {$used + [$box getDX]}]
      dict set rows_at [$box yMin] $rows
      break
    }
    incr index
  }
}
set open_rows 0
dict for {y rows} $rows_at {
  foreach entry $rows {
    lassign $entry low high used
    if {$used != $high - $low} {
      incr open_rows
    }
  }
}
if {$open_rows > 0} {
  utl::error FLW 1301 "$open_rows rows are not completely filled"
}

# ----------------------------------------------------------------------------
# Final database and hand-off files
# ----------------------------------------------------------------------------

global_connect
check_supplies 1

# The router's checker looks at the filled block. A bare check also marks
# false faults at the edges of its tiles (about 500 on the block before
# fill), so only the markers that name a fill or decap cell count here.
drt::check_drc -output_file $::env(REPORTS)/6_final_drc.rpt
set markers 0
set fill_markers 0
set file [open $::env(REPORTS)/6_final_drc.rpt]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[string match "srcs:*" $line] && [string match "*FILLER_*" $line]} {
    incr fill_markers
  }
}
close $file
utl::info FLW 1302 "router check after fill: $markers markers, $fill_markers of them on fill"
if {$fill_markers > 0} {
  utl::error FLW 1303 "fill breaks the routing rules in $fill_markers places, see 6_final_drc.rpt"
}

save_stage
write_def $stem.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v

# ----------------------------------------------------------------------------
# Constraints and report
# ----------------------------------------------------------------------------

# The SDC is read on the extracted block, so that the reference pins that
# it writes out sit at the mean clock arrival of the routed trees.
extract_corners $stem.spef
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $stem.sdc
report_stage 6_final [dict create check_markers $markers fill_markers $fill_markers]
