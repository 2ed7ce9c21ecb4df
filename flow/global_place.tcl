# ============================================================================
# global_place.tcl    Port buffers and timing-driven global placement
# ============================================================================

source flow/common.tcl
open_stage

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_vt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The scan inputs are open until the chains are stitched.
check_constrained {*/SI}

global_connect
check_supplies

report_worst_slack -max
report_tns -max

save_stage
