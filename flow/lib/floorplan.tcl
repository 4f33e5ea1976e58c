# ============================================================================
# floorplan.tcl : floorplan stage from the scan netlist
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

open_stage SS scan
read_sdc $flow_sdc

source flow/$block/floorplan.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set db_block  [ord::get_db_block]
set core      [$db_block getCoreArea]
set dbu       [$db_block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set report [open build/$block/floorplan.rpt w]
puts $report [format "core area     %10.1f um2" $core_area]
puts $report [format "cell area     %10.1f um2" $cell_area]
puts $report [format "instances     %10d" [llength [$db_block getInsts]]]
close $report

# The starting cell area travels with the database, so that the floorplan
# check judges the starting utilisation on any later stage
odb::dbDoubleProperty_create $db_block floorplan_cell_area $cell_area

write_db build/$block/floorplan.odb
