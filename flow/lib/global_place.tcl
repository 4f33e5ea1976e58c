# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

open_stage SS pdn
read_sdc $flow_sdc

# Placement repairs the functional paths, so scan_en is held at 0 as in
# the func mode. Its own net is a shift-mode path of 10 ns, which the
# electrical repair buffers.
read_sdc flow/constraints/func_case.sdc
set_parasitics
apply_dont_use

if {![info exists global_place_args]} {
  set global_place_args {}
}
# A block may place by wire length alone, where the placer's timing-driven
# rounds fail (see its settings)
if {![info exists global_place_timing_driven]} {
  set global_place_timing_driven 1
}
set timing_flag [expr {$global_place_timing_driven ? {-timing_driven} : {}}]
global_placement {*}$timing_flag -density $place_density -pad_left 1 -pad_right 1 {*}$global_place_args

# Cells that the floorplan fixed for the global placer alone go to the
# legaliser like any other from here on
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst release_after_global_place] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "global_place: $released cells fixed by the floorplan released"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report build/$block/global_place.rpt
report_worst_slack -max       > $report
report_tns                   >> $report
report_design_area           >> $report

# Buffers added by placement and repair take their supplies here
global_connect

write_db build/$block/global_place.odb
