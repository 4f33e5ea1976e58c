# ============================================================================
# floorplan.tcl : me_tile outline, pins and taps
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four tiles abut across the die, so the rows fill the outline. The first
# row starts one row up, because pdngen drops the vias of a rail that lies
# on the die edge and leaves that rail floating. That leaves 313 rows.
set row_height 0.27
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {floor($die_height / $row_height) * $row_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# M1 holds the rails and cell pins, so signal routing starts on M2
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# ----------------------------------------------------------------------------
# Pins on the spine edge
# ----------------------------------------------------------------------------

# Every pin sits on the south edge, which faces the spine in both tile rows.
# The bus keeps bit order from west to east and the clock enters mid-edge.
set bus_data  [port_names {bus_data[*]}]
set pin_order [concat \
  [port_names {scan_in[*]}] \
  [port_names {tile_index[*]}] \
  [port_names rst_n] \
  [port_names bus_valid] \
  [port_names {bus_kind[*]}] \
  [port_names {bus_row[*]}] \
  [lrange $bus_data 0 255] \
  [port_names clk] \
  [lrange $bus_data 256 end] \
  [port_names result_valid] \
  [port_names result_scored] \
  [port_names {result_cost[*]}] \
  [port_names {result_satd[*]}] \
  [port_names scan_en] \
  [port_names {scan_out[*]}]]

# Pins take every third M5 track and step over the supply strap pairs. At
# every second track, on the west 62 um only, global routing overflowed
# along the edge.
set pin_layer  M5
set pin_pitch  0.144
set pin_length 0.288
set strap_band [expr {2 * $strap_width + $strap_spacing + 2 * $pin_pitch}]

set x [expr {0.012 + 10 * $pin_pitch}]
set position 0
foreach port $pin_order {
  while {fmod($x - $strap_offset + $pin_pitch + $strap_pitch, $strap_pitch) < $strap_band} {
    set x [expr {$x + $pin_pitch}]
  }
  if {$x > $die_width - 1.0} {
    error "pins run past the east end of the spine edge"
  }
  place_pin -pin_name $port -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  set x [expr {$x + $pin_pitch}]
  incr position
}

if {$position != [llength [get_ports *]]} {
  error "placed $position pins of [llength [get_ports *]]"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master
