# ============================================================================
# vt_recovery.tcl : trade setup slack for leakage by Vt swap
# ============================================================================

# The resizer swaps cells on paths with spare setup slack to a slower,
# less leaky Vt and keeps every path at or above the margin (ps)
proc recover_vt {margin} {
  puts "Vt mix before: [vt_mix]"
  repair_timing -recover_power 100 -setup_margin $margin
  puts "Vt mix after:  [vt_mix]"
}
