# ============================================================================
# func_case.sdc : functional mode scan hold
# ============================================================================

# Functional mode: scan shift is off, so every scan flop takes D
set_case_analysis 0 [get_ports scan_en]
