# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/$::env(BLOCK)/setup.tcl

open_corners route
read_built_sdc
set_parasitics
apply_dont_use
source flow/$block/route.tcl

if {![info exists detail_displacement]} {
  set detail_displacement {500 100}
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The route stage extracted its database after writing it, since extraction
# drops the router's patches from the database in memory
foreach corner {SS FF} {
  read_spef -corner $corner build/$block/route.spef
}

read_sdc flow/constraints/func_case.sdc
set setup_slack [worst_slack -corner SS -max]
unset_case_analysis [get_ports scan_en]
set hold_slack [expr {min([worst_slack -corner SS -min], [worst_slack -corner FF -min])}]
puts [format "routed: setup WNS %.1f ps, hold WNS %.1f ps" $setup_slack $hold_slack]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Cells that the repair adds, resizes or moves get their nets rerouted.
# Every other wire stays as routed.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $state
}

proc touched_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

if {$setup_slack < 0 || $hold_slack < 0} {
  remove_fillers
  set before [cell_state]

  global_route -start_incremental
  repair_setup_hold 0 5 $repair_passes
  detailed_placement -max_displacement $detail_displacement
  check_legal

  set touched [touched_nets $before]
  puts "eco: [llength $touched] nets to reroute"
  foreach net $touched {
    foreach wire [list [$net getWire]] {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -congestion_report_file build/$block/congestion_eco.rpt

  set fill_cells {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect

  detailed_route \
    -output_drc build/$block/eco_drc.rpt \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Database, then extracted reports
# ----------------------------------------------------------------------------

global_connect
write_db build/$block/eco.odb

extract_both_corners build/$block/eco.spef
report_corners build/$block/eco.rpt
