# ============================================================================
# vt_mix.tcl : Vt shares of one level's standard cells
# ============================================================================

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

set check_title {vt_mix $::block}
source checks/verdict.tcl

# ----------------------------------------------------------------------------
# Database or netlist
# ----------------------------------------------------------------------------

if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
  if {![file readable $source]} {
    give_up input "database $source not found"
  }
  read_db $source
} elseif {[info exists ::env(NETLIST)]} {
  set source $::env(NETLIST)
  if {![file readable $source]} {
    give_up input "netlist $source not found"
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $extra_lefs] {
    if {![file readable $lef]} {
      give_up input "LEF $lef not found"
    }
    read_lef $lef
  }
  read_verilog $source
  link_design $block
} else {
  give_up input "neither ODB nor NETLIST given"
}

set db_block [ord::get_db_block]
if {$db_block eq "NULL" || [$db_block getName] ne $block} {
  give_up input "$source holds no design $block"
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

# Taps, fill and decaps (LEF classes WELLTAP and SPACER) are left out,
# macros and tiles belong to no flavour, and every other standard cell counts
set counts  {R 0 L 0 SL 0}
set unknown {}
set skipped 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock] || ![string match CORE* $type]} {
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown "[$inst getName] ([$master getName])"
  }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "vt_mix %s: %s, %d cells counted, %d taps, fill and decaps left out" \
  $block $source $total $skipped]

verdict vt_flavour [expr {$total > 0 && ![llength $unknown]}] \
  "$total standard cells with a known flavour, [llength $unknown] without [lrange $unknown 0 4]"
if {$total == 0} {
  give_up vt_mix "no standard cells in $source"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set slvt_limit 25.0
set rvt_floor  30.0

set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
set lvt_share  [expr {100.0 * [dict get $counts L] / $total}]
set rvt_share  [expr {100.0 * [dict get $counts R] / $total}]

verdict vt_slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "SLVT %.2f%% (%d of %d), at most %.1f%%" $slvt_share [dict get $counts SL] $total $slvt_limit]
verdict vt_rvt_share [expr {$rvt_share >= $rvt_floor}] \
  [format "RVT %.2f%% (%d of %d), at least %.1f%%; LVT %.2f%%" $rvt_share [dict get $counts R] $total $rvt_floor $lvt_share]

if {$failures} {
  puts "vt_mix $block: $failures failed"
  exit 1
}
puts "vt_mix $block: all passed"
