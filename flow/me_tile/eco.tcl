# ============================================================================
# eco.tcl : me_tile Vt recovery on the closed database
# ============================================================================

source flow/lib/vt_recovery.tcl

# Setup margin (ps) that every path keeps through the swaps
set recovery_margin 10

recover_vt $recovery_margin
