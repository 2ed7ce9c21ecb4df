# ============================================================================
# detail_route.tcl    Detailed route of the globally routed block
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl

load_libraries {slow fast}
read_db $::env(INPUT)
set_parasitics

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)

detailed_route \
  -output_drc $::env(REPORTS)/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set violations [detailed_route_num_drvs]
utl::info FLW 1101 "router violations: $violations"
if {![design_is_routed]} {
  utl::error FLW 1102 "nets are left unrouted"
}

save_stage

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_corners [file rootname $::env(OUTPUT)].spef
set ::clock_tree_built 1
read_constraints
report_stage 5_route [dict create router_violations $violations]
