# ============================================================================
# damage_floorplan.tcl : top database copy with one floorplan fault
# ============================================================================

source flow/lib/platform.tcl
source flow/coburg_me/setup.tcl

read_db $::env(ODB)

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set fault    $::env(FAULT)

switch $fault {
  utilisation {
    set recorded [odb::dbDoubleProperty_find $db_block floorplan_cell_area]
    if {$recorded eq "NULL"} {
      error "no starting cell area recorded in $::env(ODB)"
    }
    set area [$recorded getValue]
    $recorded setValue [expr {1.3 * $area}]
    puts [format "damage_floorplan: starting cell area %.0f um2 raised to %.0f" $area [expr {1.3 * $area}]]
  }
  channel {
    set moved 0
    foreach inst [$db_block getInsts] {
      if {[[$inst getMaster] getName] eq $tile_master && [$inst getOrient] eq "MX"} {
        # Tiles are FIRM, which forbids a move
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y - round(8.0 * $dbu)}]
        $inst setPlacementStatus $status
        incr moved
      }
    }
    puts "damage_floorplan: $moved south-row tiles moved 8 um down"
  }
  keepout {
    # A placed cell moves to the middle of the keep-out. Fixed cells, such
    # as the repeater banks' flops, refuse a move.
    set x [expr {round(($die_width - $keepout_size / 2.0) * $dbu)}]
    set y [expr {round(($die_height - $keepout_size / 2.0) * $dbu)}]
    set moved ""
    foreach inst [$db_block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $x $y
        set moved [$inst getName]
        break
      }
    }
    if {$moved eq ""} {
      error "no placed cell to move in $::env(ODB)"
    }
    puts "damage_floorplan: $moved moved into the keep-out"
  }
  keepout-wire {
    # A path of clk is added to its routed wire, across the middle of the
    # keep-out on M2
    set net [$db_block findNet clk]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "net clk has no routed wire in $::env(ODB)"
    }
    set layer [[ord::get_db_tech] findLayer M2]
    set y  [expr {round(($die_height - $keepout_size / 2.0) * $dbu)}]
    set x1 [expr {round(($die_width - $keepout_size + 5.0) * $dbu)}]
    set x2 [expr {round(($die_width - 5.0) * $dbu)}]

    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y
    $encoder addPoint $x2 $y
    $encoder end
    odb::delete_dbWireEncoder $encoder
    puts [format "damage_floorplan: clk drawn on M2 from %.3f to %.3f um at %.3f um" \
      [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y) / $dbu}]]
  }
  default {
    error "fault $fault unknown"
  }
}

write_db $::env(OUT)
