# ============================================================================
# pangani_wpc_func.sdc    Functional mode constraints of pangani_wpc
# ============================================================================

set ::wpc_mode func
source constraints/pangani_wpc.sdc
