# ============================================================================
# clock.tcl : me_tile clock tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at about 19, which overstates insertion delay by about half
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets
