# ============================================================================
# pdn.tcl : power grid stage
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

open_stage SS floorplan

source flow/$block/pdn.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db build/$block/pdn.odb
