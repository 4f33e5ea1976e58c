# ============================================================================
# me_tile.func.sdc : scoring tile, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 842 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Drive, load and limits
# ----------------------------------------------------------------------------

# Timing views for the top are written without port drivers, because the
# driver's delay would otherwise be counted into every arc of the view
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_max_transition 250 [current_design]
set_max_fanout     32  [current_design]

source [file dirname [info script]]/derates.sdc

# ----------------------------------------------------------------------------
# Ports against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Bus from the spine repeaters, with half the period left inside the tile
set bus_inputs [get_ports {bus_valid bus_kind[*] bus_row[*] bus_data[*] rst_n}]
set_input_delay {*}$outside -min 0   $bus_inputs
set_input_delay {*}$outside -max 420 $bus_inputs

# tile_index is the copy number, tied to a constant at each tile instance of
# the top (specification, section on the tile's ports), so it never switches
# once the supply is up and no edge of clk launches it. It is kept to one
# period from the pin to any register, with no clock latency counted, and
# has no hold check. The top's ties are proved by 'make check-static-index'.
set static_inputs [get_ports {tile_index[*]}]
set_max_delay 842 -ignore_clock_latency -from $static_inputs
# Static input: no edge to hold against (see above)
set_false_path -hold -from $static_inputs

# Result towards the cost compare
set result_outputs [get_ports {result_valid result_scored result_cost[*] result_satd[*]}]
set_output_delay {*}$outside -min 0   $result_outputs
set_output_delay {*}$outside -max 420 $result_outputs

# Scan ports, held by case analysis in each sign-off mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0   $scan_inputs
set_input_delay {*}$outside -max 420 $scan_inputs
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
