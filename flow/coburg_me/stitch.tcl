# ============================================================================
# stitch.tcl : coburg_me scan chains through the tiles
# ============================================================================

# Chain numbers of each clock domain
set scan_chains {clk {0 1 2 3} pclk {4}}

# Synchroniser instances whose first stage may not end a chain
set synchronisers {
  u_reset_sync
  u_preset_sync
  u_preset_seen_sync
  u_apb_bridge/u_request_sync
  u_apb_bridge/u_acknowledge_sync
}

# ----------------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------------

# Chains 0 to 3 leave the top's own flops and pass through every tile's
# chain of the same number. The RTL strings the tiles from scan_in straight
# to tile 0 and on in instance order, so those links are cut before the
# top's chains are stitched and made again by location afterwards.

proc block_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      lappend tiles $inst
    }
  }
  return $tiles
}

# Chains whose number the tile has a scan port for
proc tile_chain_numbers {} {
  set master  [[ord::get_db] findMaster $::tile_master]
  set numbers {}
  dict for {domain chain_list} $::scan_chains {
    foreach number $chain_list {
      if {[$master findMTerm "scan_in\[$number\]"] ne "NULL"} {
        lappend numbers $number
      }
    }
  }
  return $numbers
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Buffers that drive nothing, then nets that join nothing, are removed from
# the given nets backwards
proc sweep_nets {nets} {
  set destroyed 0
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads} {
      continue
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      lappend nets [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      incr destroyed
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $destroyed
}

# Called before the top's chains are stitched, so that scan_in is free
proc open_block_chains {} {
  set cut {}
  foreach tile [block_tiles] {
    foreach number [tile_chain_numbers] {
      foreach pin [list "scan_in\[$number\]" "scan_out\[$number\]"] {
        set iterm [$tile findITerm $pin]
        lappend cut [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  set buffers [sweep_nets [lsort -unique $cut]]
  puts "stitch: tile scan links of the RTL cut, $buffers buffers on them removed"
}

# Exact shortest order, in Manhattan distance, from the chain's last flop
# through every tile (in at scan_in, out at scan_out) to the scan_out port.
# Eight tiles leave few enough orders for a search with a bound.
proc extend_order {from remaining length order} {
  if {$length >= $::best_length} {
    return
  }
  if {![llength $remaining]} {
    set total [expr {$length + [distance $from $::order_finish]}]
    if {$total < $::best_length} {
      set ::best_length $total
      set ::best_order  $order
    }
    return
  }
  foreach pass $remaining {
    lassign $pass tile entry exit
    set rest [lsearch -all -inline -not -exact $remaining $pass]
    extend_order $exit $rest [expr {$length + [distance $from $entry]}] [concat $order [list $tile]]
  }
}

proc tile_order {number start finish} {
  set passes {}
  foreach tile [block_tiles] {
    lappend passes [list $tile \
      [pin_location [$tile findITerm "scan_in\[$number\]"]] \
      [pin_location [$tile findITerm "scan_out\[$number\]"]]]
  }
  set ::order_finish $finish
  set ::best_length  inf
  set ::best_order   {}
  extend_order $start $passes 0 {}
  return [list $::best_order $::best_length]
}

# ----------------------------------------------------------------------------
# Crossings of the north tile row
# ----------------------------------------------------------------------------

# A scan net between the band and the spine runs 130 um over the north
# tiles, where no repeater can stand, and the placement estimate reads up to
# 310 ps of slew at its far end. Such a net is bridged by a pair of buffers
# at the same x, one at each edge of the tile row, so that the wire over the
# tiles runs straight from one buffer to a single input.

set bridge_buffer BUFx8_ASAP7_75t_R

# Band, spine or neither for a y in database units. Tile pins lie up to
# 0.2 um outside the spine's rows.
proc row_side {y} {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set band_y  [expr {($::die_height - $::band_height) * $dbu}]
  set spine_y [expr {$band_y - ($::tile_height + $::spine_height) * $dbu}]
  if {$y >= $band_y} {
    return band
  }
  if {$y >= $spine_y - $dbu && $y <= $spine_y + ($::spine_height + 1) * $dbu} {
    return spine
  }
  return other
}

# Buffer location in microns at the tile row's edge on that side
proc edge_location {side x} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set band_y [expr {$::die_height - $::band_height}]
  if {$side eq "band"} {
    return [list [expr {double($x) / $dbu}] $band_y]
  }
  list [expr {double($x) / $dbu}] [expr {$band_y - $::tile_height - $::spine_height / 2}]
}

proc sta_pin {iterm} {
  get_pins "[get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

# Bridges the loads among those given that lie across the tile row from
# their net's driver. Returns 1 if there were any.
proc bridge_loads {loads} {
  set net    [[lindex $loads 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [pin_location $driver] x y
  set near [row_side $y]
  if {$near eq "other"} {
    return 0
  }
  set far_side [expr {$near eq "band" ? "spine" : "band"}]
  set far {}
  foreach iterm $loads {
    if {[row_side [lindex [pin_location $iterm] 1]] eq $far_side} {
      lappend far [sta_pin $iterm]
    }
  }
  if {![llength $far]} {
    return 0
  }
  insert_buffer -buffer_cell $::bridge_buffer -load_pins $far -location [edge_location $near $x] \
    -buffer_name scan_bridge -net_name scan_bridge_net
  insert_buffer -buffer_cell $::bridge_buffer -load_pins $far -location [edge_location $far_side $x] \
    -buffer_name scan_bridge -net_name scan_bridge_net
  return 1
}

# The scan loads of each net: every SI, every tile's scan_in, each scan_out
# port buffer, and every load of the scan enable tree. A flop's QN keeps
# its functional loads where they are.
proc scan_loads {chains} {
  set db_block [ord::get_db_block]
  set groups {}
  dict for {number chain} $chains {
    foreach inst $chain {
      lappend groups [list [$inst findITerm SI]]
    }
    set port_buffer [[[[$db_block findBTerm "scan_out\[$number\]"] getNet] getFirstOutput] getInst]
    lappend groups [list [$port_buffer findITerm A]]
  }
  foreach tile [block_tiles] {
    foreach number [tile_chain_numbers] {
      lappend groups [list [$tile findITerm "scan_in\[$number\]"]]
    }
  }

  set enable [list [[$db_block findBTerm scan_en] getNet]]
  while {[llength $enable]} {
    set net    [lindex $enable 0]
    set enable [lrange $enable 1 end]
    set loads  {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend enable [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $loads]} {
      lappend groups $loads
    }
  }
  return $groups
}

# Called after the top's chains are stitched. Returns the passes of each
# chain for the chain list.
proc close_block_chains {chains} {
  set db_block [ord::get_db_block]
  set dbu      [$db_block getDbUnitsPerMicron]
  set passes   [dict create]

  # The new scan_in buffers stand at the core's south edge, which lies under
  # the south tiles here. They are moved beside their pins on the west edge,
  # so that legalisation finds rows for them.
  set core [$db_block getCoreArea]
  dict for {number chain} $chains {
    set scan_in [$db_block findBTerm "scan_in\[$number\]"]
    set loads   [[$scan_in getNet] getITerms]
    if {[llength $loads] != 1} {
      error "scan_in\[$number\] has [llength $loads] loads, one port buffer expected"
    }
    set box [$scan_in getBBox]
    [[lindex $loads 0] getInst] setLocation [expr {max([$box xMin], [$core xMin])}] [$box yMin]
  }

  foreach number [tile_chain_numbers] {
    # The last flop's QN reaches the port through its output buffers
    set scan_out [$db_block findBTerm "scan_out\[$number\]"]
    set net      [$scan_out getNet]
    set load     ""
    set driver   [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set load   [[$driver getInst] findITerm A]
      set net    [$load getNet]
      set driver [$net getFirstOutput]
    }
    if {$load eq ""} {
      error "scan_out\[$number\] has no port buffer"
    }
    set last_flop [lindex [dict get $chains $number] end]
    if {$driver eq "NULL" || [$driver getInst] ne $last_flop} {
      error "scan_out\[$number\] is not driven by the last flop of chain $number"
    }

    set port_box [$scan_out getBBox]
    set finish   [list [$port_box xCenter] [$port_box yCenter]]
    lassign [tile_order $number [pin_location [$last_flop findITerm QN]] $finish] order length

    $load disconnect
    set link  0
    set lines {}
    foreach tile $order {
      [$tile findITerm "scan_in\[$number\]"] connect $net
      set net [odb::dbNet_create $db_block "scan_tile_net_${number}_[incr link]"]
      [$tile findITerm "scan_out\[$number\]"] connect $net
      lappend lines "$link [get_full_name [sta::find_instance [$tile getName]]]"
    }
    $load connect $net

    dict set passes $number $lines
    puts [format "stitch: chain %d passes %s, %.0f um from its last flop to scan_out" \
      $number [join [lmap line $lines {lindex $line 1}] ", "] [expr {double($length) / $dbu}]]
  }

  set bridged 0
  foreach loads [scan_loads $chains] {
    incr bridged [bridge_loads $loads]
  }
  puts "stitch: $bridged scan nets across the north tile row bridged"

  # The stage's own repair leaves a few scan enable pins up to 0.3 ps over
  # the limit once legalisation has moved its buffers, so repair runs here
  # first with a margin
  estimate_parasitics -placement
  repair_design -slew_margin 5
  return $passes
}
