# ============================================================================
# eco.tcl : timing and slew repair on the routed database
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

# Margins of the repair, in ps, and of slew in percent of the limit. Setup
# and hold margins cover the few ps by which sign-off read the routed tile
# worse than the flow (r06e: setup 1.7 ps, hold 0.9 ps), and hold the few
# more that flat timing of the whole die finds inside a block.
foreach {name value} {eco_repair 1 eco_setup_margin 5 eco_hold_margin 8 eco_slew_margin 5
                      eco_route_passes 12} {
  if {![info exists $name]} {
    set $name $value
  }
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The route stage extracted its database after writing it, since extraction
# drops the router's patches from the database in memory
foreach corner {SS FF} {
  read_spef -corner $corner build/$block/route.spef
}

proc report_routed {label} {
  read_sdc flow/constraints/func_case.sdc
  set setup [worst_slack -corner SS -max]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {min([worst_slack -corner SS -min], [worst_slack -corner FF -min])}]
  set slew [sta::max_slew_violation_count]
  puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew violations" $label $setup $hold $slew]
  list $setup $hold $slew
}

lassign [report_routed routed] setup_slack hold_slack slew_count

# ----------------------------------------------------------------------------
# Cell state
# ----------------------------------------------------------------------------

# A cell's footprint is its master without the Vt suffix: the kit's three
# flavours of a cell have the same outline and pin shapes, so that a Vt
# swap needs no new placement and no new wire
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [footprint $inst] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $state
}

# A net's state is the list of pins that it joins, which a new buffer or a
# pin swap changes without moving a cell
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Cells added, resized to another footprint or moved
proc moved_insts {before} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [footprint $inst] {*}[$inst getOrigin] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  return $moved
}

# Nets whose pins changed, and every net of a moved cell
proc touched_nets {cells_before nets_before} {
  set touched [nets_of [moved_insts $cells_before]]
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name [[ord::get_db_block] findNet $name]
    }
  }
  return $touched
}

proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Only cells that the repair adds or resizes are legalised and only their
# nets are routed again: every other cell is locked in place while the
# placer runs, and every other wire stays as routed
if {$eco_repair && ($setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $slew_count > 0)} {
  remove_fillers
  set before [cell_state]
  set nets_before [net_state]
  global_route -start_incremental

  # Slew with scan_en free, since the shift mode times its nets
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $eco_slew_margin
  repair_setup_hold $eco_setup_margin $eco_hold_margin $repair_passes

  # Cells that kept their footprint and place are locked, even where the
  # repair changed their nets
  set moved [dict create]
  foreach inst [moved_insts $before] {
    dict set moved [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $detail_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal

  # Legalisation may have moved the new cells, so the list is taken again
  set touched [touched_nets $before $nets_before]
  puts "eco: [llength [moved_insts $before]] cells added or moved, [dict size $touched] nets to route again"
  destroy_wires [dict values $touched]
  global_route -end_incremental -congestion_report_file build/$block/congestion_eco.rpt

  set fill_cells {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect

  # A pin that the router finds without an access point (DRT-1231) stops it,
  # also on nets that the repair did not touch: those nets lose their wires
  # too and the router runs again
  # r11t's ECO reached 321 markers in its sixth pass and kept them for 58
  # more, and r12t's reached 328 in its seventh, so each run of the router
  # stops after eco_route_passes passes. Routing again the nets that the
  # markers name (trials on r11t and r12t) ran the router's pin access and
  # first pass over the whole tile once more: on r11t that round had 1,508
  # markers after its first pass, 45 minutes in, and was stopped.
  for {set attempt 1} {1} {incr attempt} {
    set log build/$block/eco_route_$attempt.log
    utl::teeFileBegin $log
    file delete -force build/$block/eco_drc.rpt
    set failed [catch {detailed_route -output_drc build/$block/eco_drc.rpt -verbose 1 \
                         -droute_end_iter $eco_route_passes} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt >= 4 || ![llength $pins]} {
      error $message
    }
    puts "eco: router attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access"
    set nets {}
    foreach {match pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: the router named pin $pin, which the database does not know"
      }
      lappend nets [$iterm getNet]
    }
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
  }

}

# ----------------------------------------------------------------------------
# Database, then extracted reports
# ----------------------------------------------------------------------------

# Without a route of its own the ECO keeps the route stage's wires, and so
# its markers
if {[info exists attempt]} {
  report_markers build/$block/eco_drc.rpt build/$block/eco.rpt
} else {
  report_markers build/$block/route_drc.rpt build/$block/eco.rpt "route stage, not routed again"
}

global_connect
write_db build/$block/eco.odb

extract_both_corners build/$block/eco.spef
report_corners build/$block/eco_timing.rpt
report_routed extracted
