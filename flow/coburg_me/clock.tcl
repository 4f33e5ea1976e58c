# ============================================================================
# clock.tcl : coburg_me clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock gates split by location
# ----------------------------------------------------------------------------

set db_block        [ord::get_db_block]
set gate_master     ICGx4_ASAP7_75t_R
set gate_group_size 32
set gate_group_span [expr {60 * [$db_block getDbUnitsPerMicron]}]

# A gate is split until each copy drives at most 32 registers within a box
# of 60 um half perimeter. Split by count alone, some copies drove registers
# 100 um apart, and their subtrees reached 171 ps of clock slew at TT.
proc split_by_location {sinks limit span} {
  set xs     [lmap sink $sinks {lindex $sink 1}]
  set ys     [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]
}

set master   [[ord::get_db] findMaster $gate_master]
set gates    {}
foreach inst [$db_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  $gate swapMaster $master
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }

  set index 0
  foreach group [split_by_location $sinks $gate_group_size $gate_group_span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set name [$gate getName]_split_$index
      set copy [odb::dbInst_create $db_block $master $name]
      set net  [odb::dbNet_create $db_block ${name}_gclk]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
puts "clock: [llength $gates] gates split into [expr {[llength $gates] + $copies}] of at most $gate_group_size registers"

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree builder's net
# ----------------------------------------------------------------------------

# The tree builder balances the SRAMs with the registers, since their view
# has no clock tree path. Left on its net, their clock pins came 7 to 61 ps
# after the earliest register at their inputs at FF, where 40 ps before it
# is needed. The pins leave the net here and get a branch of their own.
set sram_clock_pins {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_clock_pins $pin
  }
}

# ----------------------------------------------------------------------------
# Register trunk
# ----------------------------------------------------------------------------

# The tree builder puts the gates on its macro tree with the tiles, and
# latency balancing then delays each gate branch through a chain of its own
# (up to twelve BUFx24, 173 in all) to the tiles' clock pin plus their
# 335 ps. Gated and ungated registers shared only the first 100 to 170 ps
# of their 800 ps clock paths at SS, which the 5% derates turn into up to
# 65 ps of pessimism on paths between branches. Every register and gate is
# moved behind one trunk buffer, so that the tiles and the trunk are the
# only loads of the port's net. The registers then share their
# paths down to the trunk's own tree (about 450 ps at SS), and the
# balancing delay goes to the tiles' side (80 delay buffers).
set clock_net  [[$db_block findBTerm clk] getNet]
set trunk_pins {}
set trunk_x    0.0
set trunk_y    0.0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $tile_master} {
    lassign [$iterm getAvgXY] found x y
    lappend trunk_pins [list $iterm $x $y]
    set trunk_x [expr {$trunk_x + $x}]
    set trunk_y [expr {$trunk_y + $y}]
  }
}
set trunk_x [expr {$trunk_x / [llength $trunk_pins]}]
set trunk_y [expr {$trunk_y / [llength $trunk_pins]}]

# The trunk takes the place of the clock sink nearest their centre, which
# lies on a row
set nearest ""
foreach trunk_pin $trunk_pins {
  lassign $trunk_pin pin x y
  set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest          $pin
    set nearest_distance $distance
  }
}
set trunk     [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] clock_trunk]
set trunk_net [odb::dbNet_create $db_block clock_trunk_net]
$trunk_net setSigType CLOCK
$trunk setLocation {*}[[$nearest getInst] getLocation]
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $clock_net
[$trunk findITerm Y] connect $trunk_net
foreach trunk_pin $trunk_pins {
  set pin [lindex $trunk_pin 0]
  $pin disconnect
  $pin connect $trunk_net
}
puts "clock: [llength $trunk_pins] clock pins behind clock_trunk"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at about 19
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_R \
  -buf_list {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# The branches below are tuned against arrivals measured after the tree's
# buffers are legalised, since legalising moved them by up to 125 um and
# shifted the tile pins by about 20 ps
detailed_placement -max_displacement $detail_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch arrivals
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
  return "[get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

# Rising arrival of clk in ps, midway between early and late as sign-off
# reads it. The late arrival alone put the tiles' lead about 5% (17 ps at
# SS) above its value there.
proc arrival {iterm corner} {
  set vertex [lindex [[sta::find_pin [sta_pin $iterm]] vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no arrival of clk at [sta_pin $iterm] at $corner"
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

proc location_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Registers that drive the inputs of an instance through buffers and
# inverters only
proc input_registers {inst} {
  set registers [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      dict set registers [[$driver getInst] findITerm CLK] 1
    }
  }
  dict keys $registers
}

# Buffer outputs of the ungated tree of clk
proc tree_taps {} {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend taps $output
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $taps
}

# Each branch is a driver beside its clock pin with a target arrival at one
# or more corners. It hangs on the tap whose arrival plus the estimated
# wire and driver delay misses the targets least, a late miss counting
# late_weight times. The driver's delay and the wire's delay per um are
# measured after each pass and used in the next, and each branch keeps the
# tap of its best pass.
proc hang_branches {branches taps reach} {
  set driver_delays [dict create]
  set wire_rates    [dict create]
  set kept          [dict create]
  foreach pass {1 2 3 4 best} {
    sta::worst_slack_cmd max
    set choices {}
    foreach branch $branches {
      lassign $branch pin driver targets late_weight
      if {$pass eq "best"} {
        lappend choices [list [$driver findITerm A] [lindex [dict get $kept $pin] 1]]
        continue
      }
      lassign [location_um [$driver findITerm A]] x y
      set best ""
      foreach tap $taps {
        lassign [location_um $tap] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $reach} {
          continue
        }
        set cost 0.0
        dict for {corner target} $targets {
          set delay [expr {[dict exists $driver_delays $pin $corner] ? [dict get $driver_delays $pin $corner] : 15.0}]
          set rate  [expr {[dict exists $wire_rates $pin $corner] ? [dict get $wire_rates $pin $corner] : 0.1}]
          set miss  [expr {[arrival $tap $corner] + $rate * $distance + $delay - $target}]
          set cost  [expr {max($cost, $miss > 0 ? $late_weight * $miss : -$miss)}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best      $tap
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        error "no tap within $reach um of [sta_pin $pin]"
      }
      lappend choices [list [$driver findITerm A] $best]
    }

    foreach choice $choices {
      lassign $choice input tap
      if {[$input getNet] ne [$tap getNet]} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect [$tap getNet]
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    foreach branch $branches {
      lassign $branch pin driver targets late_weight
      set input [$driver findITerm A]
      set tap   [[$input getNet] getFirstOutput]
      lassign [location_um $input] x y
      lassign [location_um $tap] tap_x tap_y
      set distance [expr {max(1.0, abs($tap_x - $x) + abs($tap_y - $y))}]
      set cost 0.0
      dict for {corner target} $targets {
        set time [arrival $pin $corner]
        dict set driver_delays $pin $corner [expr {$time - [arrival $input $corner]}]
        dict set wire_rates $pin $corner [expr {max(0.0, ([arrival $input $corner] - [arrival $tap $corner]) / $distance)}]
        set miss [expr {$time - $target}]
        set cost [expr {max($cost, $miss > 0 ? $late_weight * $miss : -$miss)}]
      }
      if {![dict exists $kept $pin] || $cost < [lindex [dict get $kept $pin] 0]} {
        dict set kept $pin [list $cost $tap]
      }
    }
  }
}

proc driver_beside {pin master_name name} {
  set db_block [ord::get_db_block]
  set driver   [odb::dbInst_create $db_block [[ord::get_db] findMaster $master_name] $name]
  set net      [odb::dbNet_create $db_block ${name}_net]
  $net setSigType CLOCK
  lassign [$pin getAvgXY] found x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm Y] connect $net
  $pin connect $net
  return $driver
}

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

# Each SRAM clock pin leads the earliest register that drives its inputs by
# 40 ps at FF, which the registers' 35 to 44 ps clock-to-output needs to
# cover the SRAM's 50 ps hold
set sram_clock_lead   40
set sram_clock_driver BUFx4f_ASAP7_75t_R
set sram_tap_reach    200.0

sta::worst_slack_cmd max
set taps     [tree_taps]
set branches {}
set index    0
foreach pin $sram_clock_pins {
  set registers [input_registers [$pin getInst]]
  if {![llength $registers]} {
    error "no registers found at the inputs of [[$pin getInst] getName]"
  }
  set first  [tcl::mathfunc::min {*}[lmap register $registers {arrival $register FF}]]
  set driver [driver_beside $pin $sram_clock_driver sram_clock_driver_$index]
  lappend branches [list $pin $driver [dict create FF [expr {$first - $sram_clock_lead}]] 2.0]
  incr index
}
hang_branches $branches $taps $sram_tap_reach

foreach branch $branches {
  lassign $branch pin driver targets
  puts [format "clock: %-44s FF arrival %6.1f ps, target %6.1f ps" [[$pin getInst] getName] [arrival $pin FF] [dict get $targets FF]]
}

# ----------------------------------------------------------------------------
# Tile branches
# ----------------------------------------------------------------------------

# The tree builder brings each tile's clock pin ahead of the registers by
# the clock tree path of the tile's Liberty view, but it balances the tiles
# against the latest register, where the lead counts from the mean of the
# registers at the tile's pins. A tile that misses by more than 15 ps is
# hung again on a branch of its own. Within 100 um of the west tiles the
# earliest tap was still 108 ps late at SS, and the nearest tap early
# enough lies 126 um away on the spine.
set tile_lead_tolerance 15.0
set tile_clock_driver   BUFx12f_ASAP7_75t_R
set tile_tap_reach      160.0

proc clock_tree_path {corner} {
  set path [lsearch -inline [dict get $::extra_libs $corner] "*${::tile_master}_$corner.lib"]
  set handle [open $path]
  set text   [read $handle]
  close $handle
  set pattern {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text -> rise fall]} {
    error "$path has no clock tree path"
  }
  expr {($rise + $fall) / 2.0}
}

# Registers that drive a tile's inputs or capture its outputs, through
# buffers and inverters only
proc tile_registers {tile} {
  set registers [dict create]
  foreach pin [input_registers $tile] {
    dict set registers $pin 1
  }
  foreach iterm [$tile getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst   [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
          dict set registers [$inst findITerm CLK] 1
        }
      }
    }
  }
  dict keys $registers
}

set insertion [dict create SS [clock_tree_path SS] FF [clock_tree_path FF]]
sta::worst_slack_cmd max
set branches {}
set index    0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set pin       [$inst findITerm clk]
  set registers [tile_registers $inst]
  set targets   [dict create]
  set worst     0.0
  foreach corner {SS FF} {
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {arrival $register $corner}]] / double([llength $registers])}]
    dict set targets $corner [expr {$mean - [dict get $insertion $corner]}]
    set worst [expr {max($worst, abs([arrival $pin $corner] - [dict get $targets $corner]))}]
  }
  puts [format "clock: %-24s misses its lead by %5.1f ps" [$inst getName] $worst]
  if {$worst > $tile_lead_tolerance} {
    set tree_net [$pin getNet]
    $pin disconnect
    set driver [driver_beside $pin $tile_clock_driver tile_clock_driver_$index]
    lappend branches [list $pin $driver $targets 1.0 $tree_net $worst]
  }
  incr index
}
if {[llength $branches]} {
  hang_branches $branches [tree_taps] $tile_tap_reach
}

# A branch that misses by more than the tree did goes back to the tree
set restored 0
foreach branch $branches {
  lassign $branch pin driver targets late_weight tree_net tree_miss
  set worst 0.0
  foreach corner {SS FF} {
    set worst [expr {max($worst, abs([arrival $pin $corner] - [dict get $targets $corner]))}]
  }
  if {$worst > $tree_miss} {
    set driver_net [$pin getNet]
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $driver_net
    $pin connect $tree_net
    incr restored
  }
}
if {$restored} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
foreach branch $branches {
  lassign $branch pin
  puts [format "clock: %-24s misses SS %5.1f ps, FF %5.1f ps" [[$pin getInst] getName] \
    [expr {[arrival $pin SS] - [dict get [lindex $branch 2] SS]}] [expr {[arrival $pin FF] - [dict get [lindex $branch 2] FF]}]]
}

# ----------------------------------------------------------------------------
# Tree cells held
# ----------------------------------------------------------------------------

# Setup repair after the tree swapped clock buffers to SLVT, which made
# some registers 110 ps earlier at SS and doubled the port register skew.
# The buffers of both trees are marked dont_touch for the repairs that
# follow. The gates are left free, because electrical repair buffers their
# enable nets and stops (RSZ-3006) at a dont_touch load.
set tree_cells {}
foreach port {clk pclk} {
  set nets [list [[$db_block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        if {![string match ICG* [[$inst getMaster] getName]]} {
          lappend tree_cells [get_full_name [sta::find_instance [$inst getName]]]
        }
        set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
# Supply first, because global connection passes over a dont_touch cell
# (r13a: the 2,112 tree buffers reached the final database with their
# supply pins unconnected, and sign-off's drop item could not count them)
global_connect
set_dont_touch [get_cells $tree_cells]
puts "clock: [llength $tree_cells] tree buffers held"

# Electrical repair once more after the tree's timing repair (r13b: 718 ps
# of slew on a tile's scan input and 325 ps on a split gate's enable net
# after hold repair)
set cts_repair_design_after 1
