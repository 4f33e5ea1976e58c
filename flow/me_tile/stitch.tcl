# ============================================================================
# stitch.tcl : me_tile scan chain settings
# ============================================================================

# Chain numbers of each clock domain
set scan_chains {clk {0 1 2 3}}

# Synchroniser instances whose first stage may not end a chain. The tile
# has none.
set synchronisers {}
