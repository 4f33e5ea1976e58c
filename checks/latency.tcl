# ============================================================================
# latency.tcl : register stages from SRAM read data to tile input
# ============================================================================

source flow/lib/platform.tcl

set check_title {latency}
source checks/verdict.tcl

set limit      6
set stage_cap  16
set sram_name  fakeram_256x64
set tile_name  me_tile

# ----------------------------------------------------------------------------
# Top and tile netlists, linked flat
# ----------------------------------------------------------------------------

# The tile is read as its netlist, not its LEF, so that the count runs
# through the tile's own cells up to its input register
foreach name {TOP_NETLIST TILE_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    give_up input "$name not given or not readable"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $lef_dir/$sram_name.lef]] {
  read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design coburg_me

set db_block [ord::get_db_block]

# Tile instance names from the top netlist, as prefixes of the flat names
set tile_prefixes {}
set handle [open $::env(TOP_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp "^\\s*$tile_name\\s+\\\\?(\\S+)\\s+\\(" $line -> tile]} {
    lappend tile_prefixes "$tile/"
  }
}
close $handle
if {[llength $tile_prefixes] != 8} {
  give_up tiles "[llength $tile_prefixes] instances of $tile_name in $::env(TOP_NETLIST), 8 expected"
}

proc tile_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $::tile_prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return [string range $prefix 0 end-1]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# Registers pass data from D only. Scan inputs, clocks and clock gates end
# a path, so a stitched chain never counts as a data path.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return stop
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $name]} {
    return register
  }
  if {[regexp {^ICG} $name] || [$master isSequential]} {
    return stop
  }
  return logic
}

set kinds {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set kinds [$master getName] [cell_kind $master]
  }
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers reached from the nets through logic alone
proc registers_behind {nets} {
  set registers {}
  set seen {}
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      switch [dict get $::kinds [[$inst getMaster] getName]] {
        register {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set registers $inst 1
          }
        }
        logic {
          lappend nets {*}[output_nets $inst]
        }
      }
    }
  }
  return [dict keys $registers]
}

# ----------------------------------------------------------------------------
# Stages from each macro's read data
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
verdict sram_macros [expr {[llength $macros] == 8}] "[llength $macros] instances of $sram_name"

set all_counts {}
foreach macro $macros {
  set read_nets {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend read_nets [$iterm getNet]
    }
  }

  # Level by level: the registers at stage k are those that some path from
  # the read data reaches through exactly k registers. A path ends at the
  # first register inside a tile, which is the tile's input register.
  set counts   {}
  set tiles    {}
  set frontier $read_nets
  set stage    0
  while {[llength $frontier] && $stage < $stage_cap} {
    incr stage
    set next {}
    foreach register [registers_behind $frontier] {
      set tile [tile_of $register]
      if {$tile ne ""} {
        dict set counts $stage 1
        dict set tiles $tile 1
      } else {
        lappend next {*}[output_nets $register]
      }
    }
    set frontier $next
  }

  set name [string map {\\ {}} [$macro getName]]
  set found [lsort -integer [dict keys $counts]]
  if {![llength $found]} {
    verdict latency_path 0 "$name: no path from [llength $read_nets] read data nets to a tile input register"
    continue
  }
  if {[llength $frontier]} {
    verdict latency_bound 0 "$name: paths still run after $stage_cap stages, so a loop or a long pipeline lies behind the read data"
  }
  set smallest [lindex $found 0]
  set largest  [lindex $found end]
  lappend all_counts {*}$found
  verdict latency_macro [expr {$largest <= $limit && [dict size $tiles] == 8}] \
    "$name: $smallest to $largest register stages to the input registers of [dict size $tiles] tiles, at most $limit"
}

if {![llength $all_counts]} {
  give_up latency "no path from any SRAM read output to a tile input register"
}
set all_counts [lsort -integer $all_counts]
verdict latency_max [expr {[lindex $all_counts end] <= $limit}] \
  "smallest [lindex $all_counts 0], largest [lindex $all_counts end] clk cycles from the SRAM read to the tile input register, at most $limit"

if {$failures} {
  puts "latency: $failures failed"
  exit 1
}
puts "latency: all passed"
