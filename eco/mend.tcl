# ============================================================================
# mend.tcl : reference port mend on the closed top
# ============================================================================

source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/$::env(BLOCK)/setup.tcl

set started [clock seconds]
set out     build/$block/mend
set module  {window_ctrl$coburg_me.u_window_ctrl}
set prefix  u_window_ctrl

open_corners final
set_parasitics
foreach corner {SS FF} {
  read_spef -corner $corner build/$block/final.spef
}
read_built_sdc
apply_dont_use
source flow/$block/route.tcl
set design [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Cells of the module that the closed layout still holds, since the flow's
# repair removed some of synthesis's buffers and renamed none
set handle [open $out/layout_cells.txt w]
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[string match $prefix/* $name]} {
    puts $handle "[string range $name [string length $prefix/] end] [[$inst getMaster] getName]"
  }
}
close $handle

exec python3 eco/functional_patch.py build/$block/synth.v $out/synth.v $module \
  build/$block/liberty $out/layout_cells.txt $out/patch.tcl >@ stdout
source $out/patch.tcl

# ----------------------------------------------------------------------------
# Net and cell state
# ----------------------------------------------------------------------------

# The routing steps below repeat those of the flow's own ECO stage, whose
# file is an input of the closed stages and so is not changed to share them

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

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $state
}

# A net of the layout by its name in the netlist, whose brackets the
# layout may escape
proc layout_net {name} {
  global design
  set net [$design findNet $name]
  if {$net eq "NULL"} {
    set net [$design findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# A patch net: a pin's net or a named net of the layout, or a new net
set new_nets [dict create]
proc patch_net {spec} {
  global design new_nets
  lassign $spec kind name pin
  switch $kind {
    net {
      set net [layout_net $name]
    }
    pin {
      set inst [$design findInst $name]
      if {$inst eq "NULL"} {
        error "mend: the layout has no cell $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $design $name]
      }
      set net [dict get $new_nets $name]
    }
  }
  if {$net eq "NULL"} {
    error "mend: no net for $spec"
  }
  return $net
}

# Where a load pin leads: into the module or out of it. Synthesis names the
# module's cells _N_, while buffers and delay cells that the flow inserted
# carry other names, with or without the module's prefix, and count by the
# loads behind them. A flow buffer with loads on both sides stops the mend.
proc load_side {iterm} {
  global prefix
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set synthesised [expr {[string match $prefix/* $name] &&
                          [regexp {^_[0-9]+_$} [string range $name [string length $prefix/] end]]}]
  if {[regexp {^(BUF|HB)} $master] && !$synthesised} {
    set sides {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend sides [load_side $load]
          }
        }
      }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
      error "mend: the flow's cell $name drives loads inside and outside $prefix"
    }
    return [lindex $sides 0]
  }
  if {[string match $prefix/* $name]} {
    return inside
  }
  return outside
}

proc outside_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [load_side $iterm] eq "outside"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets whose pins changed, and every net of a new or moved cell
proc changed_nets {cells_before nets_before} {
  set design [ord::get_db_block]
  set nets [dict create]
  foreach inst [$design getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set nets $name [$design findNet $name]
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

remove_fillers
set cells_before [cell_state]
set nets_before  [net_state]

set db [ord::get_db]
set added {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $design $master $name]
  foreach {pin spec} $pins {
    [$inst findITerm $pin] connect [patch_net $spec]
  }
  lappend added $inst
}
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}

# Changed end points: a register's input, or the loads of a module output
# outside the module
set emptied {}
foreach point $patch_points {
  lassign $point target source
  set net [patch_net $source]
  lassign $target kind name pin
  if {$kind eq "pin"} {
    set iterm [[$design findInst $name] findITerm $pin]
    lappend emptied [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  } else {
    # The output's driver in the layout, or else its net by name
    lassign $target kind name driver driver_pin
    if {$driver ne ""} {
      set old [[[$design findInst $driver] findITerm $driver_pin] getNet]
    } else {
      set old [layout_net $name]
    }
    if {$old eq "NULL"} {
      error "mend: the layout has no net $name"
    }
    set loads [outside_loads $old]
    if {![llength $loads]} {
      error "mend: net $name has no load outside $prefix"
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    lappend emptied [$old getName]
  }
}

# Cells that now drive nothing, back from the nets that lost loads
set removed {}
while {[llength $emptied]} {
  set net [$design findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [llength [$driver getITerms]] < 2} {
    continue
  }
  set inputs {}
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne $net} {
      set outputs_used 1
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {$outputs_used} {
    continue
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend emptied {*}$inputs
}
puts "mend: [llength $added] cells added, [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells that share a
# net with it, in a few rounds, so that cells fed only by new cells follow
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set centre [neighbour_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "mend: [$inst getName] shares no net with a placed cell"
  }
}

# Every cell of the closed layout stays where it is
set locked {}
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal
write_db $out/placed.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The copied cells come from synthesis at their smallest sizes, and their
# cone hangs on drivers that were sized for fewer loads. The closed top
# also keeps the setup, hold and slew misses of its route, since no repair
# runs after the top's route. The whole top is therefore repaired once on
# its extracted wires, as the flow repairs on estimates: slew with scan_en
# free, setup with it held and hold with it free. The patch's nets, and
# every net that the repair changes, are estimated from the placement.
foreach {name value} {mend_setup_margin 10 mend_hold_margin 8 mend_slew_margin 5} {
  if {![info exists $name]} {
    set $name $value
  }
}
# The estimator refuses to repair while edits since its last estimate are
# pending, so every net is estimated once, the extracted wires are read
# again over them, and the patch's nets get their estimates back
global_connect
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner build/$block/final.spef
}
foreach name [dict keys [changed_nets $cells_before $nets_before]] {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    error "mend: timing knows no net $name"
  }
  est::estimate_parasitic_net $net
}
proc report_mend {label} {
  read_sdc flow/constraints/func_case.sdc
  set setup [worst_slack -corner SS -max]
  set tns [total_negative_slack -corner SS -max]
  unset_case_analysis [get_ports scan_en]
  set hold_ss [worst_slack -corner SS -min]
  set hold_ff [worst_slack -corner FF -min]
  set slew [sta::max_slew_violation_count]
  puts [format "mend: %s: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF, %d slew violations" \
    $label $setup $tns $hold_ss $hold_ff $slew]
}
report_mend "patched, before repair"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $mend_slew_margin

# Hold is repaired with scan_en held at 0 too: with it free, the repair's
# 489 delay cells took setup TNS at SS from -6.3 to -48.9 ns on r18a
read_sdc flow/constraints/func_case.sdc
repair_timing -setup -setup_margin $mend_setup_margin -repair_tns 100 -max_passes $repair_passes
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $mend_hold_margin -max_passes $repair_passes
report_mend "after repair"

# ----------------------------------------------------------------------------
# Delay cells on setup paths
# ----------------------------------------------------------------------------

# Hold repair puts a delay cell on a driver whose loads lead to both short
# and long paths: r18a's ready path starts with a 123 ps HB4xp67 behind a
# candidate generator register. Each load of a delay cell with negative
# setup slack through it is moved ahead of the cell, and back where hold
# at FF through it then falls below the margin.
read_sdc flow/constraints/func_case.sdc
set bypassed 0
set restored 0
foreach inst [$design getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {[get_property $pin slack_max] >= 0} {
      continue
    }
    $load disconnect
    $load connect $input
    est::estimate_parasitic_net [sta::find_net [$input getName]]
    est::estimate_parasitic_net [sta::find_net [$output getName]]
    if {[get_property $pin slack_min] < $mend_hold_margin} {
      $load disconnect
      $load connect $output
      est::estimate_parasitic_net [sta::find_net [$input getName]]
      est::estimate_parasitic_net [sta::find_net [$output getName]]
      incr restored
    } else {
      incr bypassed
    }
  }
}
puts "mend: $bypassed loads moved ahead of their delay cell, $restored moved back for hold"
report_mend "after delay cell loads"

# ----------------------------------------------------------------------------
# Hold at the end points that the repair leaves
# ----------------------------------------------------------------------------

# The repair leaves the reference port's inputs into the window FIFO, whose
# registers are clocked behind the entry gates about 120 ps after the
# port reference at FF, and takes no step that costs setup at SS. A delay
# cell is put before each such input while the setup slack at SS stays
# above the margin, and taken out again where it does not.
proc hold_end_points {margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [$path_end pin]]
  }
  return $names
}

proc find_pin_by_name {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

read_sdc flow/constraints/func_case.sdc
set hold_cells {}
for {set round 1} {$round <= 4} {incr round} {
  set inserted {}
  foreach name [hold_end_points $mend_hold_margin] {
    set pin [find_pin_by_name $name]
    if {[get_property $pin slack_max] < 3 * $mend_setup_margin} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set index [llength $hold_cells]
    set microns [lmap coordinate [$inst getLocation] {expr {double($coordinate) / [$design getDbUnitsPerMicron]}}]
    # The tool appends a number to the names given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
                                       -location $microns -buffer_name mend_hold_$index \
                                       -net_name mend_hold_net_$index]]
    lappend hold_cells [$buffer getName]
    lappend inserted [list [$buffer getName] $name]
  }
  foreach cell $inserted {
    set inst [[ord::get_db_block] findInst [lindex $cell 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
      }
    }
  }
  set taken_out 0
  foreach cell $inserted {
    lassign $cell buffer name
    set pin [find_pin_by_name $name]
    if {[get_property $pin slack_max] < $mend_setup_margin} {
      # remove_buffers with no match strips every buffer, the clock tree too
      set cells [get_cells -quiet $buffer]
      if {[llength $cells] != 1} {
        error "mend: no single delay cell $buffer to take out"
      }
      remove_buffers $cells
      est::estimate_parasitic_net [sta::find_net [[[sta::sta_to_db_pin $pin] getNet] getName]]
      incr taken_out
    }
  }
  puts "mend: hold round $round, [llength $inserted] delay cells, $taken_out taken out for setup"
  if {[llength $inserted] == $taken_out} {
    break
  }
}
set_dont_use $delay_cells
report_mend "after hold cells"

# ----------------------------------------------------------------------------
# Clock cells at row ends
# ----------------------------------------------------------------------------

# Clock cells switch twice a cycle and draw the most current. One that
# stands at the end of a row, beyond the row's last M5 strap, is fed along
# the M1 and M2 rails from that strap: on r18a a BUFx16f of the register
# tree 4.4 um past the last strap of a short row beside the SRAM bank gave
# sign-off's worst drop on both rails. Every ungated clock buffer that
# stands more than half a strap pitch from the nearest strap of either
# supply across its row is therefore moved to that strap, and the
# legaliser places it with the new cells. Cells between two straps of
# their row are left alone.
proc strap_columns {net_name} {
  set columns {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox getDY] > [$sbox getDX]} {
        lappend columns [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  return $columns
}

# Distance in dbu from x to the nearest strap that crosses the row between
# x_min and x_max, y_min and y_max, or -1 where the row has straps on both
# sides of x, or none
proc strap_distance {columns x x_min x_max y_min y_max} {
  set best -1
  set sides {}
  foreach column $columns {
    lassign $column centre bottom top
    if {$centre < $x_min || $centre > $x_max || $bottom > $y_min || $top < $y_max} {
      continue
    }
    lappend sides [expr {$centre < $x ? "west" : "east"}]
    set distance [expr {abs($centre - $x)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set ::nearest_strap $centre
    }
  }
  if {[llength [lsort -unique $sides]] != 1} {
    return -1
  }
  return $best
}

proc clock_cell_reach {inst rows columns_by_net} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach row $rows {
    lassign $row x_min y_min x_max y_max
    if {$y_min <= [$box yMin] && $y_max >= [$box yMax] && $x_min <= [$box xMin] && $x_max >= [$box xMax]} {
      set reach 0
      set strap {}
      foreach net_name {VDD VSS} {
        set distance [strap_distance [dict get $columns_by_net $net_name] $x $x_min $x_max $y_min $y_max]
        if {$distance < 0} {
          return {}
        }
        if {$distance > $reach} {
          set reach $distance
        }
        lappend strap $::nearest_strap
      }
      return [list $reach [lindex $strap 0]]
    }
  }
  return {}
}

# A cell behind a clock gate switches only while the gate is open, and
# drew a tenth or less of an ungated buffer's power in r18a's sign-off, so
# only cells that reach the clock port through buffers and inverters count
proc ungated_clock_cell {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    if {[llength [$input getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set columns_by_net [dict create VDD [strap_columns VDD] VSS [strap_columns VSS]]
set dbu [$design getDbUnitsPerMicron]
set rows [lmap row [$design getRows] {
  set row_box [$row getBBox]
  list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]
}]
set reach_limit [expr {round(($strap_pitch / 2.0 + $strap_spacing + $strap_width) * $dbu)}]
set clock_moves {}
foreach net [$design getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] getType] ne "CORE" ||
        ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || ![ungated_clock_cell $inst]} {
      continue
    }
    set reach [clock_cell_reach $inst $rows $columns_by_net]
    if {[llength $reach] && [lindex $reach 0] > $reach_limit} {
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set target [expr {[lindex $reach 1] - $width / 2}]
      lappend clock_moves [list $inst $x [lindex $reach 0]]
      $inst setLocation $target $y
    }
  }
}
puts "mend: [llength $clock_moves] clock cells beyond half a strap pitch from a strap of their row"

# New and resized cells are legalised with every other cell locked
set locked {}
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]] &&
      [dict get $cells_before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal

# Cells of the closed layout that the mend removed or moved, for the
# sign-off configuration's [frozen] table
set current [cell_state]
set removed_all {}
set moved_all {}
dict for {name state} $cells_before {
  if {![dict exists $current $name]} {
    lappend removed_all $name
  } elseif {[lrange [dict get $current $name] 1 end] ne [lrange $state 1 end]} {
    lappend moved_all $name
  }
}
foreach {file names} [list $out/removed_cells.txt $removed_all $out/moved_cells.txt $moved_all] {
  set handle [open $file w]
  puts $handle [join [lsort $names] \n]
  close $handle
}
puts "mend: [llength $removed_all] cells of the closed layout removed, [llength $moved_all] moved"
foreach move $clock_moves {
  lassign $move inst x reach
  set after [clock_cell_reach $inst $rows $columns_by_net]
  puts [format "mend: clock cell %s moved from x %.3f to %.3f um, from %.3f um off a strap to %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
    [expr {double($reach) / $dbu}] \
    [expr {[llength $after] ? [format "%.3f um" [expr {double([lindex $after 0]) / $dbu}]] : "between two straps"}]]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Nets whose pins changed and every net of a new or moved cell lose their
# wires; every other wire stays as routed
# The global router follows the edits only from its incremental start,
# and the repair's buffer removal stops it there (GRT-0703, no route segment
# at the pin of a merged net). It therefore starts after the edits, and one
# pin of each changed net is connected again so that it routes the net.
set touched [changed_nets $cells_before $nets_before]
puts "mend: [dict size $touched] nets to route again"
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # A dont_touch cell refuses the reconnection (ODB-0370) until freed
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

# The route stage's passes. A pin without an access point (DRT-1231) stops
# the router, and its net loses its wires for another try.
for {set attempt 1} {1} {incr attempt} {
  set log $out/route_$attempt.log
  utl::teeFileBegin $log
  file delete -force $out/route_drc.rpt
  set failed [catch {detailed_route -output_drc $out/route_drc.rpt -verbose 1 \
                       {*}$detailed_route_args} message]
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
  puts "mend: router attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access"
  global_route -start_incremental
  foreach {match pin} $pins {
    set iterm [$design findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$design findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "mend: the router named pin $pin, which the database does not know"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
report_markers $out/route_drc.rpt build/$block/mend_markers.rpt
check_antennas -report_file $out/antennas.rpt

# ----------------------------------------------------------------------------
# Database, netlist, DEF and parasitics
# ----------------------------------------------------------------------------

global_connect
check_legal
write_db build/$block/mend.odb
write_def build/$block/mend.def
write_verilog build/$block/mend.v
write_sdc -no_timestamp build/$block/mend.sdc

extract_both_corners build/$block/mend.spef
report_corners build/$block/mend_timing.rpt

set handle [open build/$block/mend.rpt w]
puts $handle "Reference port mend of $block on build/$block/final.odb"
puts $handle ""
puts $handle [format "%-28s %d" "changed end points" [llength $patch_points]]
puts $handle [format "%-28s %d" "cells copied" [llength $added]]
puts $handle [format "%-28s %d" "cells removed" [llength $removed]]
puts $handle [format "%-28s %d" "layout cells removed" [llength $removed_all]]
puts $handle [format "%-28s %d" "layout cells moved" [llength $moved_all]]
puts $handle [format "%-28s %d" "nets routed again" [dict size $touched]]
puts $handle [format "%-28s %d s" "runtime" [expr {[clock seconds] - $started}]]
close $handle
