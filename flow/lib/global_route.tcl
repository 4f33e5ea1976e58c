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

# The SPEF that estimate_parasitics wrote for one corner
proc wires_spef {spef corner} {
  set named [file rootname $spef]_$corner.spef
  foreach file [list $named $spef] {
    if {[file exists $file]} {
      return $file
    }
  }
  error "estimate_parasitics wrote neither $named nor $spef"
}

# A block's clock changes on the global route's own parasitics, written and
# read back as SPEF so that only the nets it changes go without them. The
# block is then legalised and routed again.
if {[info exists global_route_clock_hook]} {
  estimate_parasitics -global_routing -spef_file build/$block/global_route_clock.spef
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner [wires_spef build/$block/global_route_clock.spef $corner]
  }
  source $global_route_clock_hook
  detailed_placement -max_displacement $detail_displacement
  check_legal

  global_route {*}$global_route_args -congestion_report_file build/$block/congestion_clock.rpt -verbose
  estimate_parasitics -global_routing
  report_corners build/$block/global_route_clock.rpt
}

# Setup and hold repair on the global route's own parasitics, for a block
# whose clock wires route slower than their placement estimate, so that the
# tree stage's repair aimed at the wrong arrivals. The cells move by
# legalisation only, and the block is routed again from the start.
foreach {name value} {global_route_repair_wires 0 wires_setup_margin 5 wires_hold_margin 5} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {$global_route_repair_wires} {
  # The global route's parasitics are written and read back, so that the
  # resizer estimates only the nets that it changes, from placement: with
  # global route parasitics live, each change reroutes its nets, and hold
  # repair on the top had not passed its first iteration after 10 minutes
  estimate_parasitics -global_routing -spef_file build/$block/global_route_wires.spef
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner [wires_spef build/$block/global_route_wires.spef $corner]
  }
  set cells_before [llength [[ord::get_db_block] getInsts]]
  set repair_start [clock seconds]
  repair_setup_hold $wires_setup_margin $wires_hold_margin $repair_passes
  puts "global route: repair on its own parasitics added\
    [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells in\
    [expr {[clock seconds] - $repair_start}] s"
  report_corners build/$block/global_route_wires.rpt
  detailed_placement -max_displacement $detail_displacement
  check_legal

  global_route {*}$global_route_args -congestion_report_file build/$block/congestion_wires.rpt -verbose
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
