# ============================================================================
# scan_inputs.tcl : tile scan inputs unused while scan_en is low
# ============================================================================

set check_title {scan_inputs}
source checks/verdict.tcl

foreach name {TILE_ODB TOP_ODB LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up input "$name not given"
  }
}
foreach path [concat $::env(TILE_ODB) $::env(TOP_ODB) $::env(LIBERTY)] {
  if {![file readable $path]} {
    give_up input "$path not found"
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Buffers, inverters and hold cells pass a signal on; an inverter flips it
proc passes {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc inverts {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc signal_pin {inst output} {
  foreach term [$inst getITerms] {
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} {
      return $term
    }
  }
  error "[$inst getName] has no signal [expr {$output ? {output} : {input}}]"
}

# The pins that a net reaches through passing cells, each with its count
# of inversions
proc reached {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net flips
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes $inst]} {
        lappend nets [list [[signal_pin $inst 1] getNet] [expr {$flips + [inverts $inst]}]]
      } else {
        lappend found [list $iterm $flips]
      }
    }
  }
  return $found
}

# The port or pin that drives a net through passing cells, with its count
# of inversions
proc source_of {net} {
  set flips 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $flips]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $flips]
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $flips]
    }
    incr flips [inverts $inst]
    set net [[signal_pin $inst 0] getNet]
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Tile: each scan input reaches only scan flops' SI, whose SE is scan_en
# ----------------------------------------------------------------------------

set tile [open_block $::env(TILE_ODB)]
set flop_masters [dict create]
set inputs 0
foreach bterm [$tile getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    continue
  }
  incr inputs
  set bad {}
  foreach load [reached [$bterm getNet]] {
    lassign $load iterm flips
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] || [[$iterm getMTerm] getName] ne "SI"} {
      lappend bad [pin_name $iterm]
      continue
    }
    dict set flop_masters $master 1
    lassign [source_of [[$inst findITerm SE] getNet]] source enable_flips
    if {$source ne "scan_en" || $enable_flips % 2} {
      lappend bad "[$inst getName]/SE from [expr {$source eq {} ? {nothing} : $source}] with $enable_flips inversions"
    }
  }
  verdict "tile_[$bterm getName]" [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "reaches [join [lrange $bad 0 4] {, }]" : "reaches only SI of scan flops whose SE is scan_en"}]
}
if {!$inputs} {
  give_up tile_inputs "[$tile getName] has no scan_in port"
}

# ----------------------------------------------------------------------------
# Scan flops: with SE at 0 the next state does not depend on SI
# ----------------------------------------------------------------------------

# The state function of each master, as its TT Liberty file gives it
set functions [dict create]
foreach path $::env(LIBERTY) {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach {match cell} [regexp -all -inline {cell \((SDFH\w+)\)} $text] {
    set start [string first "cell ($cell)" $text]
    if {![regexp -start $start {next_state : "([^"]*)"} $text -> function]} {
      give_up liberty "$cell has no next_state in $path"
    }
    dict set functions $cell $function
  }
}

dict for {master used} $flop_masters {
  if {![dict exists $functions $master]} {
    verdict "flop_$master" 0 "no state function of $master in the Liberty files given"
    continue
  }
  set function [dict get $functions $master]
  set formula [string map {* " && " + " || "} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $formula {$\1} formula
  set free 1
  foreach D {0 1} {
    set values {}
    foreach SI {0 1} {
      set SE 0
      lappend values [expr $formula]
    }
    if {[lindex $values 0] != [lindex $values 1]} {
      set free 0
    }
  }
  verdict "flop_$master" $free "next state \"$function\" [expr {$free ? {ignores} : {follows}}] SI while SE is 0"
}

# ----------------------------------------------------------------------------
# Top: every tile's scan_en comes from the scan_en port
# ----------------------------------------------------------------------------

set top [open_block $::env(TOP_ODB)]
set tiles 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne [$tile getName]} {
    continue
  }
  incr tiles
  lassign [source_of [[$inst findITerm scan_en] getNet]] source flips
  verdict "top_[$inst getName]" [expr {$source eq "scan_en" && $flips % 2 == 0}] \
    "scan_en pin driven from [expr {$source eq {} ? {nothing} : $source}] with $flips inversions"
}
if {!$tiles} {
  give_up top_tiles "[$top getName] holds no [$tile getName]"
}

if {$::failures} {
  puts "scan_inputs: $::failures failed"
  exit 1
}
puts "scan_inputs: all passed"
