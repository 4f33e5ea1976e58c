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

# Chains 0 to 3 keep the RTL's links: scan_in drives tile 0, and each tile's
# scan_out drives the next tile's scan_in in instance order. The top's own
# flops of the chain follow the last tile and end at scan_out.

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

# Input pins that a net reaches, through any buffers on it
proc buffered_loads {net} {
  set loads {}
  set nets  [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Tiles of a chain along its links from the scan_in port, and the net that
# leaves the last of them
proc linked_tiles {number} {
  set net   [[[ord::get_db_block] findBTerm "scan_in\[$number\]"] getNet]
  set tiles {}
  while {1} {
    set loads [buffered_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set tile [$load getInst]
    if {[[$tile getMaster] getName] ne $::tile_master || [[$load getMTerm] getName] ne "scan_in\[$number\]"} {
      break
    }
    if {[lsearch -exact $tiles $tile] >= 0} {
      error "chain $number links [$tile getName] twice"
    }
    lappend tiles $tile
    set net [[$tile findITerm "scan_out\[$number\]"] getNet]
    if {$net eq "NULL"} {
      error "[$tile getName]/scan_out\[$number\] has no net"
    }
  }
  return [list $tiles $net]
}

# Lines of rows from south to north, each running the other way from the
# one before, so that the first starts on the side of from_x and the last
# ends on the side of to_x. The first two rows share a line when the count
# of rows does not allow both.
proc row_lines {flops from_x to_x} {
  set centre [expr {[[[ord::get_db_block] getDieArea] xCenter]}]
  set rows   [dict create]
  foreach flop $flops {
    dict lappend rows [lindex $flop 1] $flop
  }
  set lines {}
  foreach y [lsort -integer [dict keys $rows]] {
    lappend lines [dict get $rows $y]
  }
  set end_west   [expr {$to_x < $centre}]
  set start_west [expr {$from_x < $centre}]
  set first_west [expr {$end_west ^ (([llength $lines] - 1) % 2)}]
  if {$first_west == $start_west && [llength $lines] > 1} {
    set lines [lreplace $lines 0 1 [concat [lindex $lines 0] [lindex $lines 1]]]
    set first_west [expr {!$first_west}]
  }

  set order {}
  set west  $first_west
  foreach line $lines {
    set line [lsort -integer -index 0 $line]
    if {$west} {
      set line [lreverse $line]
    }
    foreach flop $line {
      lappend order [lindex $flop 2]
    }
    set west [expr {!$west}]
  }
  return [list $order [llength $lines]]
}

# Called before the top's chains are stitched. The flops of the tile chains
# are shared out again: each chain takes an equal share of the spine's flops,
# which it passes from the last tile's scan_out to the spine's other end, and
# the rest of its length in band rows, which end beside its scan_out port.
# Returns the chains, the net that leaves each chain's last tile, and the
# tiles of each chain in shift order.
proc open_block_chains {chains} {
  set db_block [ord::get_db_block]
  set numbers  [tile_chain_numbers]

  set spine {}
  set band  {}
  set other {}
  foreach number $numbers {
    foreach inst [dict get $chains $number] {
      lassign [$inst getOrigin] x y
      switch [row_side $y] {
        spine   { lappend spine [list $x $y $inst] }
        band    { lappend band  [list $x $y $inst] }
        default { lappend other [$inst getName] }
      }
    }
  }
  if {[llength $other]} {
    error "[llength $other] flops of the tile chains lie outside the spine and the band: [lrange $other 0 9]"
  }
  set spine [lsort -integer -index 1 [lsort -integer -index 0 $spine]]
  set band  [lsort -integer -index 1 [lsort -integer -index 0 $band]]

  set heads      [dict create]
  set passes     [dict create]
  set spine_next 0
  set band_next  0
  set count      [llength $numbers]
  foreach number $numbers {
    lassign [linked_tiles $number] tiles head
    if {[llength $tiles] != [llength [block_tiles]]} {
      error "chain $number links [llength $tiles] of [llength [block_tiles]] tiles from scan_in\[$number\]"
    }
    if {[llength [buffered_loads $head]]} {
      error "chain $number: the last tile's scan_out already has loads"
    }

    set index        [lsearch $numbers $number]
    set spine_length [expr {[llength $spine] / $count + ($index < [llength $spine] % $count)}]
    set band_length  [expr {[llength [dict get $chains $number]] - $spine_length}]
    if {$band_length < 0} {
      error "chain $number is shorter than its share of the spine"
    }
    set spine_share [lrange $spine $spine_next [expr {$spine_next + $spine_length - 1}]]
    set band_share  [lrange $band  $band_next  [expr {$band_next + $band_length - 1}]]
    incr spine_next $spine_length
    incr band_next  $band_length

    # The spine share is a few rows high, so one line by x serves it
    set head_x [lindex [pin_location [[lindex $tiles end] findITerm "scan_out\[$number\]"]] 0]
    set line   [lsort -integer -index 0 $spine_share]
    if {[llength $line] && abs($head_x - [lindex $line 0 0]) > abs($head_x - [lindex $line end 0])} {
      set line [lreverse $line]
    }
    set order  [lmap flop $line {lindex $flop 2}]
    set from_x [expr {[llength $line] ? [lindex $line end 0] : $head_x}]

    set port_x [[[$db_block findBTerm "scan_out\[$number\]"] getBBox] xCenter]
    lassign [row_lines $band_share $from_x $port_x] band_order lines
    lappend order {*}$band_order

    dict set chains $number $order
    dict set heads  $number $head
    dict set passes $number [lmap tile $tiles {get_full_name [sta::find_instance [$tile getName]]}]
    puts "stitch: chain $number passes [join [dict get $passes $number] {, }], then $spine_length spine and $band_length band flops in $lines lines"
  }
  return [list $chains $heads $passes]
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

# Each scan_out is gated by scan_en, so that it stays 0 in functional mode
# as the RTL drives it. Ungated, it followed the last flop of its chain,
# which has no reset, and the four-state simulation of r13a's final
# netlists found scan_out unknown for up to 539 ns after reset.
proc gate_scan_outputs {chains} {
  set db_block [ord::get_db_block]
  set enable   [[$db_block findBTerm scan_en] getNet]
  foreach iterm [$enable getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set enable [[$inst findITerm Y] getNet]
      break
    }
  }
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  dict for {number chain} $chains {
    set port_buffer [[[[$db_block findBTerm "scan_out\[$number\]"] getNet] getFirstOutput] getInst]
    set input [$port_buffer findITerm A]
    set gate  [odb::dbInst_create $db_block $master "scan_out_gate_$number"]
    set gated [odb::dbNet_create $db_block "scan_out_gated_$number"]
    [$gate findITerm A] connect [$input getNet]
    [$gate findITerm B] connect $enable
    $input disconnect
    $input connect $gated
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$port_buffer getLocation]
    $gate setPlacementStatus PLACED
  }
}

# The scan loads of each net: every SI, every tile's scan_in, each scan_out
# gate, and every load of the scan enable tree. A flop's QN keeps its
# functional loads where they are.
proc scan_loads {chains} {
  set db_block [ord::get_db_block]
  set groups {}
  dict for {number chain} $chains {
    foreach inst $chain {
      lappend groups [list [$inst findITerm SI]]
    }
    lappend groups [list [[$db_block findInst "scan_out_gate_$number"] findITerm A]]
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

# Called after the top's chains are stitched
proc close_block_chains {chains} {
  set db_block [ord::get_db_block]
  gate_scan_outputs $chains
  set dbu      [$db_block getDbUnitsPerMicron]
  set numbers  [tile_chain_numbers]

  # The new scan_in buffers stand at the core's south edge, which lies under
  # the south tiles here. They are moved beside their pins on the west edge,
  # so that legalisation finds rows for them.
  set core [$db_block getCoreArea]
  dict for {number chain} $chains {
    if {$number in $numbers} {
      continue
    }
    set scan_in [$db_block findBTerm "scan_in\[$number\]"]
    set loads   [[$scan_in getNet] getITerms]
    if {[llength $loads] != 1} {
      error "scan_in\[$number\] has [llength $loads] loads, one port buffer expected"
    }
    set box [$scan_in getBBox]
    [[lindex $loads 0] getInst] setLocation [expr {max([$box xMin], [$core xMin])}] [$box yMin]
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

  # Links after bridging and repair
  foreach number $numbers {
    lassign [linked_tiles $number] tiles head
    set chain [dict get $chains $number]
    set first [[lindex $chain 0] findITerm SI]
    if {[llength $tiles] != [llength [block_tiles]] || [buffered_loads $head] ne [list $first]} {
      error "chain $number lost the RTL's tile links or its head in stitching"
    }

    set point  [pin_location [[lindex $tiles end] findITerm "scan_out\[$number\]"]]
    set length 0
    foreach inst $chain {
      set next [pin_location [$inst findITerm SI]]
      set length [expr {$length + [distance $point $next]}]
      set point  [pin_location [$inst findITerm QN]]
    }
    set port_box [[$db_block findBTerm "scan_out\[$number\]"] getBBox]
    set last_gap [distance $point [list [$port_box xCenter] [$port_box yCenter]]]
    puts [format "stitch: chain %d keeps its %d tile links, %.0f um from the last tile to its last flop, which lies %.1f um from scan_out\[%d\]" \
      $number [llength $tiles] [expr {double($length) / $dbu}] [expr {double($last_gap) / $dbu}] $number]
  }
}
