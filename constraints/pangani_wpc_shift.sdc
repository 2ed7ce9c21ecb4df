# ============================================================================
# pangani_wpc_shift.sdc    Scan shift mode constraints of pangani_wpc
# ============================================================================

set ::wpc_mode shift
source constraints/pangani_wpc.sdc
