# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/$::env(BLOCK)/setup.tcl

open_corners stitch
read_sdc $flow_sdc
set_parasitics
apply_dont_use

if {![info exists detail_displacement]} {
  set detail_displacement {500 100}
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

source flow/$block/clock.tcl

# A block hook may already have read its constraints again with the tree
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  read_built_sdc
}

estimate_parasitics -placement
report_corners build/$block/cts_tree.rpt
detailed_placement -max_displacement $detail_displacement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

foreach {name value} {cts_repair 1 cts_repair_design_after 0} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {$cts_repair} {
  estimate_parasitics -placement
  repair_design
  # A hold margin of 8 ps covers the few ps by which hold inside a block
  # reads worse in flat timing of the whole die than in the block alone
  repair_setup_hold 10 8 $repair_passes

  # Setup repair can take out the buffers that repair_design put on a net,
  # and a hold buffer can drive a long net, so a block may ask for electrical
  # repair once more
  if {$cts_repair_design_after} {
    repair_design
  }
  detailed_placement -max_displacement $detail_displacement
  optimize_mirroring
  check_legal
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners build/$block/cts.rpt
global_connect

write_db build/$block/cts.odb
