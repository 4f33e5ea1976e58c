# ============================================================================
# global_route.tcl : global route, repair, antennas
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/$::env(BLOCK)/setup.tcl

open_corners cts
set_parasitics
apply_dont_use
source flow/$block/route.tcl

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. A block may read them once
# the global route's parasitics are loaded, as sign-off reads them after its
# extracted wires.
if {![info exists constraints_after_wires]} {
  set constraints_after_wires 0
}
if {!$constraints_after_wires} {
  read_built_sdc
}

if {![info exists detail_displacement]} {
  set detail_displacement {500 100}
}
if {![info exists global_route_args]} {
  set global_route_args {-congestion_iterations 50}
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route {*}$global_route_args -congestion_report_file build/$block/congestion.rpt -verbose
if {[llength [info procs check_routing_grid]]} {
  check_routing_grid
}
estimate_parasitics -global_routing
if {$constraints_after_wires} {
  read_built_sdc
}
report_corners build/$block/global_route_first.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair runs on placement estimates, and the block is then routed again
# from the start. With global-route parasitics, hold repair on the tile made
# no progress in 12 to 17 minutes, and an incremental reroute of the repaired
# nets had not ended after 12 minutes, where a whole global route takes 4.
# The routed database is repaired again on extracted parasitics.
foreach {name value} {global_route_repair 1 global_route_repair_design 0} {
  if {![info exists $name]} {
    set $name $value
  }
}

# Electrical repair alone on the global route's own parasitics, for a block
# whose routed wires read slower than their placement estimate, and a new
# global route
if {$global_route_repair_design} {
  repair_design
  detailed_placement -max_displacement $detail_displacement
  check_legal

  global_route {*}$global_route_args -congestion_report_file build/$block/congestion_design.rpt -verbose
  estimate_parasitics -global_routing
}

if {$global_route_repair} {
  estimate_parasitics -placement
  repair_design
  repair_setup_hold 5 8 $repair_passes
  detailed_placement -max_displacement $detail_displacement
  check_legal

  global_route {*}$global_route_args -congestion_report_file build/$block/congestion_repair.rpt -verbose
}

# ASAP7's technology LEF states no antenna rules, so there is nothing to
# repair; the check still runs and its report is kept
check_antennas -report_file build/$block/global_route_antennas.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners build/$block/global_route.rpt
global_connect

write_db build/$block/global_route.odb
