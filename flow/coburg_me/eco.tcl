# ============================================================================
# eco.tcl : coburg_me Vt recovery on the closed database
# ============================================================================

source flow/lib/vt_recovery.tcl

# Setup margin (ps) that every path keeps, wider than the tile's because
# the paths into the tiles are timed against the abstract
set recovery_margin 20

recover_vt $recovery_margin
