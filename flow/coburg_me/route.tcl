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
# Capacity
# ----------------------------------------------------------------------------

# The kit's stock quarter where the band and spine have cell pins below.
# M6 and M7 carry all traffic over the tiles and keep more of their
# tracks. The via stacks from M8 down to the tile straps block them as
# obstructions of their own.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$max_routing_layer 0.10
