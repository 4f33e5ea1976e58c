# ============================================================================
# floorplan.tcl : floorplan stage from the scan netlist
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

open_stage SS scan
read_sdc $flow_sdc

source flow/$block/floorplan.tcl

# Synthesis leaves one tie cell for every constant, and its net can reach
# several tiles or units; each load gets a tie cell of its own, which
# placement puts beside it
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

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
