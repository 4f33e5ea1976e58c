# ============================================================================
# clock.tcl : coburg_me clock trees
# ============================================================================

set db_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------

# The SRAMs need 50 ps of hold on every input, and the tree builder would
# put them on one macro tree with the tiles. Their clock pins leave the net
# here and return after the tree, on a branch of their own.
set sram_clock_pins {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Register and tile tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable

foreach entry $sram_clock_pins {
  lassign $entry pin net
  $pin connect $net
}

set_propagated_clock [all_clocks]

set ::clock_tree_built 1
read_sdc $flow_sdc
