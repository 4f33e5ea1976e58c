# ============================================================================
# flat_timing.tcl : whole-die setup and hold through all tiles
# ============================================================================

source flow/lib/platform.tcl

set check_title {flat_timing}
source checks/verdict.tcl

foreach name {CORNER MODE TOP_NETLIST TILE_NETLIST} {
  if {![info exists ::env($name)]} {
    give_up input "$name not given"
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set allow_missing [expr {[info exists ::env(ALLOW_MISSING_PARASITICS)] && $::env(ALLOW_MISSING_PARASITICS) eq "1"}]

if {$corner ni {SS FF} || $mode ni {func shift}} {
  give_up input "corner $corner or mode $mode unknown"
}
set sdc_files [list flow/constraints/coburg_me.$mode.sdc]
if {$mode eq "func"} {
  lappend sdc_files flow/constraints/func_case.sdc
}
foreach file [concat [list $::env(TOP_NETLIST) $::env(TILE_NETLIST)] $sdc_files] {
  if {![file readable $file]} {
    give_up input "$file not found"
  }
}

set tag "$corner $mode"
puts "flat_timing $tag: $::env(TOP_NETLIST) with $::env(TILE_NETLIST) in every tile"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The tile's own Liberty view is not read, so the tiles are timed through
# their netlists rather than as abstracts
suppress_msg 1212
foreach lib [concat [cell_libs $corner] [list $lib_dir/fakeram_256x64.lib]] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design coburg_me

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "me_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
set hollow {}
foreach tile $tiles {
  set pattern [string map {[ \\[ ] \\]} $tile]/*
  set leaves  [llength [get_cells -quiet $pattern]]
  if {$leaves < 1000} {
    lappend hollow "$tile ($leaves cells)"
  }
}
verdict tiles_linked [expr {[llength $tiles] == 8 && ![llength $hollow]}] \
  "[llength $tiles] tile instances linked to the tile netlist; empty: $hollow"

# Taps, fill and decaps have no Liberty; any other cell without one is
# a cell whose delays would be missing
set missing {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  if {[get_property $cell liberty_cell] eq ""} {
    set reference [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
      dict incr missing $reference
    }
  }
}
verdict liberty_cells [expr {![dict size $missing]}] \
  "[dict size $missing] cell types without Liberty [lrange [dict keys $missing] 0 4]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The tile's SPEF is read once under every tile instance. A named SPEF that
# is missing stops the check, unless a placed run allows it.
set spef_read {}
foreach {name level} {TOP_SPEF top TILE_SPEF tiles} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    if {!$allow_missing} {
      give_up input "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] not found"
    }
    continue
  }
  if {$level eq "top"} {
    read_spef $::env($name)
  } else {
    foreach tile $tiles {
      read_spef -path $tile $::env($name)
    }
  }
  lappend spef_read $level
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up parasitics "report_parasitic_annotation gave no driver counts"
}

# A driver that reaches no load needs no wire, so the routed database has
# none and the SPEF no net for it (the tree's dummy loads, unread inputs).
# Such drivers are counted apart. A tile's port counts as a load, because
# the level outside the tile wires the net to it.
proc reaches_load {pin} {
  set iterator [$pin connected_pin_iterator]
  set found 0
  while {!$found && [$iterator has_next]} {
    set other [$iterator next]
    set found [expr {$other ne $pin && ([$other is_load] || [$other is_hierarchical])}]
  }
  $iterator finish
  return $found
}

# Unannotated drivers by level: the top, or the tile whose name they start with
set by_level [dict create top 0]
set examples [dict create top {}]
set unloaded [dict create top 0 tiles 0]
foreach tile $tiles {
  dict set by_level $tile 0
  dict set examples $tile {}
}
# The report indents each partially annotated driver's unannotated loads
# one space further than the drivers, and those lines are skipped
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match "  *" $line]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver in {NULL {}}} {
    give_up parasitics "driver $name of the annotation report not found in the netlist"
  }
  set pin [string map {\\ {}} $name]
  set level top
  foreach tile $tiles {
    if {[string first "$tile/" $pin] == 0} {
      set level $tile
    }
  }
  if {![reaches_load $driver]} {
    dict incr unloaded [expr {$level eq "top" ? "top" : "tiles"}]
    continue
  }
  dict incr by_level $level
  if {[llength [dict get $examples $level]] < 3} {
    dict lappend examples $level $pin
  }
}
set listed [expr {[tcl::mathop::+ {*}[dict values $by_level]] + [dict get $unloaded top] + [dict get $unloaded tiles]}]
if {$listed != $unannotated + $partial} {
  give_up parasitics "report lists $listed drivers for $unannotated unannotated and $partial partial"
}

set tile_misses {}
dict for {level count} $by_level {
  if {$level ne "top" && $count} {
    lappend tile_misses "$level $count ([dict get $examples $level])"
  }
}
set top_misses [dict get $by_level top]

if {[llength $spef_read] == 0 && $allow_missing} {
  # Development runs on placed netlists have no SPEF and ideal clocks
  verdict parasitics_missing 0 \
    "no SPEF read, $unannotated drivers unannotated; slack below uses no wire load and ideal clocks"
} else {
  verdict parasitics_top [expr {$top_misses == 0}] \
    "$top_misses top-level drivers without parasitics [dict get $examples top] ([expr {"top" in $spef_read ? "SPEF read" : "no SPEF"}]); [dict get $unloaded top] reach no load and are not counted"
  verdict parasitics_tiles [expr {![llength $tile_misses]}] \
    "[expr {[dict size $by_level] - 1}] tiles, drivers without parasitics: [expr {[llength $tile_misses] ? $tile_misses : 0}] ([expr {"tiles" in $spef_read ? "SPEF read" : "no SPEF"}]); [dict get $unloaded tiles] reach no load and are not counted"
}

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------

# With a built tree the port delays count from the registers' mean clock
# arrival, as in sign-off, so the SDC is read with clock_tree_built set
if {[llength $spef_read]} {
  set ::clock_tree_built 1
}
foreach file $sdc_files {
  read_sdc $file
}
if {[llength $spef_read]} {
  set_propagated_clock [all_clocks]
}

# The functional mode takes setup off the tiles' scan inputs with an
# exception to their pins. Here those are hierarchical pins, which cannot end
# a path, so OpenSTA drops it. The same exception is applied through them.
if {$mode eq "func"} {
  set scan_inputs {}
  foreach tile $tiles {
    set pattern [string map {[ \\[ ] \\]} $tile]/scan_in*
    set scan_inputs [concat $scan_inputs [get_pins -quiet $pattern]]
  }
  verdict tile_scan_inputs [expr {[llength $scan_inputs] == 4 * [llength $tiles]}] \
    "[llength $scan_inputs] tile scan inputs found for the functional mode's setup exception"
  set_false_path -setup -through $scan_inputs
}

set endpoints [llength [sta::endpoints]]
verdict timed_endpoints [expr {$endpoints > 0}] "$endpoints timing endpoints"

foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  set total [sta::total_negative_slack_cmd $min_max]
  if {abs($worst) > 1.0} {
    verdict ${check}_slack 0 "$tag: no $check path was timed"
    continue
  }
  set worst_ps [expr {$worst * 1e12}]
  set total_ps [expr {$total * 1e12}]
  verdict ${check}_slack [expr {$worst >= 0.0}] \
    [format "%s: WNS %.1f ps, TNS %.1f ps" $tag $worst_ps $total_ps]
}

if {$failures} {
  puts "flat_timing $tag: $failures failed"
  exit 1
}
puts "flat_timing $tag: all passed"
