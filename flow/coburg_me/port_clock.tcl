# ============================================================================
# port_clock.tcl : port register clock branches on global route parasitics
# ============================================================================

# Sourced by the global route stage after its first route. The tree stage
# balances on placement estimates, and two branch nets that cross the SRAM
# bank to the job port's registers at the west edge carry 54 and 73 ps of
# wire delay at SS on global route parasitics, which that estimate missed:
# on r15a's global route those registers came 161 ps after the mean
# register arrival at SS, where sign-off allows 42.1 ps (5% of the period).
# Each leaf buffer or gate that drives port registers and misses the mean
# by more than port_clock_tolerance is therefore moved here, on the global
# route's own parasitics:
#  - a late one is fed from the earliest clock buffer output within
#    port_clock_reach through a chain of buffers beside that tap, whose
#    length is set to the mean arrival, since the clock input runs past the
#    late groups and only the chain's short wires are estimated;
#  - an early one gets a chain of buffers ahead of its input.
# Chains are first sized at SS, then measured at SS and FF in each pass
# and sized so that the larger of the two misses is smallest.

foreach {name value} {port_clock_tolerance 25.0 port_clock_reach 80.0 port_clock_passes 4
                      port_chain_master BUFx4f_ASAP7_75t_R port_chain_end_master BUFx12f_ASAP7_75t_R} {
  if {![info exists $name]} {
    set $name $value
  }
}

proc pc_sta_pin {iterm} {
  return "[get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

# Rising arrival of clk in ps, midway between early and late
proc pc_arrival {iterm corner} {
  set vertex [lindex [[sta::find_pin [pc_sta_pin $iterm]] vertices] 0]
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
    error "port clock: no arrival of clk at [pc_sta_pin $iterm] at $corner"
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

proc pc_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc pc_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock input pin of a buffer or gate
proc pc_input {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Register clock pins of clk, found by walking the tree from the port
proc pc_registers {} {
  set registers {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|ICG)} [$master getName]] && $iterm eq [pc_input $inst]} {
        set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

# Registers that a data port of clk reaches through logic, either way
proc pc_port_registers {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(ref_|job_|res_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets    [list [$bterm getNet]]
    set seen    [dict create]
    while {[llength $nets]} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ($forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])} {
          continue
        }
        if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
          dict set registers "[$inst getName]/CLK" 1
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"
              && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend nets $next
          }
        }
      }
    }
  }
  return $registers
}

# Outputs of the clock buffers of clk, with no gate above them
proc pc_taps {} {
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

# Moves a pin to another net. Tree cells are held (dont_touch) against
# repair, which also bars their pins from being disconnected, so the hold is
# lifted for the move and put back.
proc pc_move {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

set pc_block [ord::get_db_block]
set pc_chain_count 0

# A chain of count buffers beside (x, y) from net source; returns the net
# at its end
proc pc_chain {source count x y} {
  global pc_block pc_chain_count port_chain_master port_chain_end_master
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set name   port_clock_chain_${pc_chain_count}
    incr pc_chain_count
    set master [expr {$index == $count - 1 ? $port_chain_end_master : $port_chain_master}]
    set buffer [odb::dbInst_create $pc_block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $pc_block ${name}_net]
    $output setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  return $net
}

# Chain buffers between a leaf's input and the chain's source net
proc pc_chain_buffers {leaf} {
  set buffers {}
  set driver [[[pc_input $leaf] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match port_clock_chain_* [[$driver getInst] getName]]} {
    lappend buffers [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $buffers
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

sta::worst_slack_cmd max
set pc_all_registers [pc_registers]
set pc_port_pins     [pc_port_registers]

proc pc_means {} {
  global pc_all_registers
  set means [dict create]
  foreach corner {SS FF} {
    dict set means $corner [pc_mean [lmap pin $pc_all_registers {pc_arrival $pin $corner}]]
  }
  return $means
}

# Leaves that drive port registers: instance name, its registers
proc pc_leaves {} {
  global pc_all_registers pc_port_pins
  set leaves [dict create]
  foreach pin $pc_all_registers {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $pin
  }
  set port_leaves [dict create]
  dict for {name pins} $leaves {
    foreach pin $pins {
      if {[dict exists $pc_port_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]} {
        dict set port_leaves $name $pins
        break
      }
    }
  }
  return $port_leaves
}

proc pc_offsets {leaves means} {
  set offsets [dict create]
  dict for {name pins} $leaves {
    foreach corner {SS FF} {
      dict set offsets $name $corner \
        [expr {[pc_mean [lmap pin $pins {pc_arrival $pin $corner}]] - [dict get $means $corner]}]
    }
  }
  return $offsets
}

set pc_means_start [pc_means]
set pc_leaves      [pc_leaves]
set pc_offsets     [pc_offsets $pc_leaves $pc_means_start]
puts [format "port clock: mean register arrival %.1f ps at SS, %.1f ps at FF; %d leaves drive port registers" \
  [dict get $pc_means_start SS] [dict get $pc_means_start FF] [dict size $pc_leaves]]

# ----------------------------------------------------------------------------
# First chains
# ----------------------------------------------------------------------------

# The delay of one chain buffer at SS, until measured
set pc_step 25.0
set pc_moved [dict create]
set pc_taps  [pc_taps]
dict for {name pins} $pc_leaves {
  set off_ss [dict get $pc_offsets $name SS]
  set off_ff [dict get $pc_offsets $name FF]
  if {max(abs($off_ss), abs($off_ff)) <= $port_clock_tolerance} {
    continue
  }
  set leaf  [$pc_block findInst $name]
  set input [pc_input $leaf]
  lassign [pc_location $input] x y
  if {$off_ss < 0} {
    # Early: a chain ahead of the leaf, from its own net
    set count [expr {max(1, round(-$off_ss / $pc_step))}]
    set source [$input getNet]
    pc_move $input [pc_chain $source $count [lindex [$input getAvgXY] 1] [lindex [$input getAvgXY] 2]]
    dict set pc_moved $name [list early $count]
    puts [format "port clock: %-50s %+6.1f / %+6.1f ps, %d buffers ahead" $name $off_ss $off_ff $count]
    continue
  }
  # Late: the earliest tap within reach, and a chain from it
  set target [expr {[pc_arrival $input SS] - $off_ss}]
  set best ""
  foreach tap $pc_taps {
    if {[$tap getInst] eq $leaf} {
      continue
    }
    lassign [pc_location $tap] tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $port_clock_reach} {
      continue
    }
    set time [pc_arrival $tap SS]
    if {$best eq "" || $time < $best_time} {
      set best      $tap
      set best_time $time
    }
  }
  if {$best eq "" || $target - $best_time < $pc_step} {
    puts [format "port clock: %-50s %+6.1f / %+6.1f ps, no tap early enough within %.0f um" \
      $name $off_ss $off_ff $port_clock_reach]
    continue
  }
  set count [expr {max(1, round(($target - $best_time) / $pc_step))}]
  lassign [$best getAvgXY] found tap_x tap_y
  pc_move $input [pc_chain [$best getNet] $count $tap_x $tap_y]
  dict set pc_moved $name [list late $count]
  puts [format "port clock: %-50s %+6.1f / %+6.1f ps, %d buffers from %s at %.1f ps" \
    $name $off_ss $off_ff $count [[$best getInst] getName] $best_time]
}

# Legalises the chain buffers and estimates their nets from placement, with
# every other net back on the global route's SPEF. Counted as pin loads
# only, the chains of the first trial came 112 to 298 ps later at SS after
# the new global route than that estimate.
proc pc_parasitics {} {
  global block detail_displacement
  detailed_placement -max_displacement $detail_displacement
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner [wires_spef build/$block/global_route_clock.spef $corner]
  }
}
pc_parasitics

# ----------------------------------------------------------------------------
# Sizing passes
# ----------------------------------------------------------------------------

# Each pass measures every moved leaf against the mean of that pass and
# takes buffers off or puts them on at the end of its chain, by the chain's
# measured delay per buffer
for {set pass 1} {$pass <= $port_clock_passes} {incr pass} {
  sta::worst_slack_cmd max
  set means   [pc_means]
  set offsets [pc_offsets [dict filter $pc_leaves script {name pins} {dict exists $pc_moved $name}] $means]
  set changed 0
  dict for {name moved} $pc_moved {
    set leaf    [$pc_block findInst $name]
    set buffers [pc_chain_buffers $leaf]
    set off_ss  [dict get $offsets $name SS]
    set off_ff  [dict get $offsets $name FF]
    # Delay of one chain buffer at each corner, as measured on this chain
    set first [lindex $buffers end]
    set last  [lindex $buffers 0]
    foreach corner {SS FF} {
      set steps($corner) [expr {([pc_arrival [$last findITerm Y] $corner] - [pc_arrival [$first findITerm A] $corner]) / [llength $buffers]}]
    }
    # A buffer's delay falls further from SS to FF than the tree's, whose
    # long wires keep their delay at every corner, so a long chain cannot
    # meet the mean at both: the change taken is the one whose larger miss
    # of the two is smallest
    set change 0
    set best   [expr {max(abs($off_ss), abs($off_ff))}]
    for {set trial [expr {1 - [llength $buffers]}]} {$trial <= 20} {incr trial} {
      set miss [expr {max(abs($off_ss + $trial * $steps(SS)), abs($off_ff + $trial * $steps(FF)))}]
      if {$miss < $best - 0.5} {
        set best   $miss
        set change $trial
      }
    }
    puts [format "port clock: pass %d %-50s %+6.1f / %+6.1f ps, %d buffers of %.1f / %.1f ps, change %+d" \
      $pass $name $off_ss $off_ff [llength $buffers] $steps(SS) $steps(FF) $change]
    if {$change == 0} {
      continue
    }
    set input [pc_input $leaf]
    if {$change > 0} {
      lassign [$input getAvgXY] found x y
      set source [$input getNet]
      pc_move $input [pc_chain $source $change $x $y]
    } else {
      # Remove buffers from the leaf's end of the chain, keeping at least one
      set remove [expr {min(-$change, [llength $buffers] - 1)}]
      for {set index 0} {$index < $remove} {incr index} {
        set buffer [lindex $buffers $index]
        set in_net  [[$buffer findITerm A] getNet]
        set out_net [[$buffer findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
          if {[$iterm getInst] ne $buffer} {
            pc_move $iterm $in_net
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
      }
    }
    incr changed
  }
  if {!$changed} {
    break
  }
  pc_parasitics
}

sta::worst_slack_cmd max
set pc_means_end [pc_means]
set pc_offsets   [pc_offsets $pc_leaves $pc_means_end]
set worst_ss 0.0
set worst_ff 0.0
dict for {name pins} $pc_leaves {
  set worst_ss [expr {max($worst_ss, abs([dict get $pc_offsets $name SS]))}]
  set worst_ff [expr {max($worst_ff, abs([dict get $pc_offsets $name FF]))}]
}
puts [format "port clock: %d leaves moved, %d chain buffers; mean %.1f / %.1f ps; worst port leaf from the mean %.1f ps at SS, %.1f ps at FF (chain nets estimated from placement)" \
  [dict size $pc_moved] $pc_chain_count [dict get $pc_means_end SS] [dict get $pc_means_end FF] $worst_ss $worst_ff]

# The new buffers join the tree: supply first, then held against repair
global_connect
set pc_names {}
foreach inst [$pc_block getInsts] {
  if {[string match port_clock_chain_* [$inst getName]]} {
    lappend pc_names [get_full_name [sta::find_instance [$inst getName]]]
  }
}
if {[llength $pc_names]} {
  set_dont_touch [get_cells $pc_names]
}
