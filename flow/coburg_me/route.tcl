# ============================================================================
# route.tcl : coburg_me routing layers and capacity
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Every crossing of a tile row runs on M6 and M7 over the tiles, which holds
# only while the tile's abstract obstructs nothing above M5
set tile_top_layer [[ord::get_db_tech] findLayer M5]
foreach box [[[ord::get_db] findMaster $tile_master] getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
      && [$layer getRoutingLevel] > [$tile_top_layer getRoutingLevel]} {
    error "$tile_master obstructs [$layer getName], so the top cannot route over it"
  }
}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# ----------------------------------------------------------------------------
# Tile M5 blockage
# ----------------------------------------------------------------------------

# The global router halves M6 over every routing cell that an M5
# obstruction spans beyond one cell, to leave room for fat vias. Over a
# tile that took half of M6, where the top lands no signal via, and r10c's
# route kept 55,000 overflowing M6 segments. The tile's abstract therefore
# leaves M5 out of its obstructions, and the top blocks M5 over each tile
# in pieces of one routing cell each, 1 dbu inside its edges. On r10c's
# placed top this took the overflow from 61,691 to 5,573 segments.
set routing_cell_dbu 570
set m5_layer [[ord::get_db_tech] findLayer M5]
set db_block [ord::get_db_block]
set tile_boxes {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_boxes [$inst getBBox]
  }
}
set m5_blockages 0
foreach obstruction [$db_block getObstructions] {
  set box [$obstruction getBBox]
  set tile [lindex $tile_boxes 0]
  if {[$box getTechLayer] eq $m5_layer && [$box xMin] >= [$tile xMin] && [$box xMax] <= [$tile xMax]
      && [$box yMin] >= [$tile yMin] && [$box yMax] <= [$tile yMax]} {
    incr m5_blockages
  }
}
if {$m5_blockages == 0} {
  foreach box $tile_boxes {
    set x_start [expr {([$box xMin] / $routing_cell_dbu) * $routing_cell_dbu}]
    set y_start [expr {([$box yMin] / $routing_cell_dbu) * $routing_cell_dbu}]
    for {set y $y_start} {$y < [$box yMax]} {incr y $routing_cell_dbu} {
      for {set x $x_start} {$x < [$box xMax]} {incr x $routing_cell_dbu} {
        odb::dbObstruction_create $db_block $m5_layer \
          [expr {max($x + 1, [$box xMin])}] [expr {max($y + 1, [$box yMin])}] \
          [expr {min($x + $routing_cell_dbu - 1, [$box xMax])}] \
          [expr {min($y + $routing_cell_dbu - 1, [$box yMax])}]
        incr m5_blockages
      }
    }
  }
  puts "route: $m5_blockages M5 blockages over the tiles"
}

proc check_routing_grid {} {
  global routing_cell_dbu
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  if {[lindex $columns 0] != 0 || [lindex $rows 0] != 0
      || [lindex $columns 1] != $routing_cell_dbu || [lindex $rows 1] != $routing_cell_dbu} {
    error "routing cells start at ([lindex $columns 0], [lindex $rows 0]) with pitch\
      [expr {[lindex $columns 1] - [lindex $columns 0]}], not $routing_cell_dbu as the tile blockages assume"
  }
}

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------

# The kit's stock quarter where the band and spine have cell pins below.
# M6 and M7 carry all traffic over the tiles and keep more of their
# tracks. The via stacks from M8 down to the tile straps block them as
# obstructions of their own.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$max_routing_layer 0.10

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair runs once, after the tree. A second round at global route (r10b)
# doubled the overflow, from 72,823 to 129,067 segments, and its new route
# read setup at -666.9 ps where the route before it read -382.1 ps. The
# routed top still keeps router markers, which an ECO's detailed route
# would start from, so the ECO stage only extracts and reports.
set ::hold_repair       1
set global_route_repair 0
set eco_repair          0

# The global route's parasitics read 3,777 pins over the slew limit where
# the tree stage's placement estimate read 47 (r14 trial on r13b's
# placement), and r13a's sign-off found 1,327 on the routed top, so
# electrical repair runs once more on the global route's parasitics
set global_route_repair_design 1

# The tree stage repairs setup and hold on placement estimates, but read on
# the global route's wires the registers of r13b's tree arrive 30 to 200 ps
# later than that estimate, by region (runs/r14, section 6), and r14a's
# sign-off found hold at FF 75.2 ps short at 1,117 endpoints. Setup and hold
# are therefore repaired once more on the global route's own parasitics.
set global_route_repair_wires 1

# Read before any parasitics, the constraints took a port reference 47 to
# 54 ps from the mean clock arrival of r13b's placement, and the global
# route report read hold at FF 21 ps worse than with the constraints read
# after the global route (trial c)
set constraints_after_wires 1

# Global route kept overflow after its first pass, at about 5 minutes an
# extra iteration in r08 (575,213 overflowing track segments, half of them
# on M6). With the spine's rows of r09b it kept 67,325 after three
# iterations, most of them on M6 over the tiles beside the spine, where
# the global router counted about half of M6's tracks (see the tile M5
# blockage above). Global route keeps what overflow is left after three
# iterations, and the detailed route stops after its eighth pass (the
# router counts from 0); its markers stand in the run record and in
# sign-off.
set global_route_args   {-congestion_iterations 3 -allow_congestion}

# With overflow left, global route drops the tree's non-default rules a
# few nets at a time and starts its iterations again (31 nets and three
# rounds in 20 minutes). The rules are taken off every net at once.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set detailed_route_args {-droute_end_iter 7}
