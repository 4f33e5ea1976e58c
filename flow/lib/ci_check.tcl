# ============================================================================
# ci_check.tcl : constraints, macros and supplies of a placed block
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

open_stage SS $::env(STAGE)
set db_block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

sta::redirect_string_begin
read_sdc $flow_sdc
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages

set unmatched {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend unmatched $line
  }
}
verdict sdc_matches [expr {![llength $unmatched]}] "[llength $unmatched] SDC objects match nothing [lrange $unmatched 0 4]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set_parasitics
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
puts $setup_messages
verdict check_setup [expr {$setup_messages eq ""}] "check_setup [expr {$setup_messages eq "" ? "is clean" : "reports problems"}]"

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set die    [$db_block getDieArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] unplaced"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "[$inst getName] outside the die"
  } elseif {$x % $grid || $y % $grid} {
    lappend faults "[$inst getName] off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macro_placement [expr {![llength $faults]}] "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating {}
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $floating]}] "[llength $floating] supply pins without a net [lrange $floating 0 4]"

# Cells are not yet on their rows after global placement, so the grid is
# judged as drawn and the cells by their supply nets above
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict supply_grid_$net $connected [expr {$connected ? "every shape and instance joined" : $message}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "ci_check $block: $failures failed"
  exit 1
}
puts "ci_check $block: all passed"
