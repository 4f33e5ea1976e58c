# ============================================================================
# me_tile.shift.sdc : scoring tile, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan shift: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive, load and limits
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_max_transition 250 [current_design]
set_max_fanout     32  [current_design]

source [file dirname [info script]]/derates.sdc

# ----------------------------------------------------------------------------
# Ports against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set shift_inputs [get_ports {scan_in[*] rst_n bus_valid bus_kind[*] bus_row[*] bus_data[*]}]
set_input_delay {*}$outside -min 0    $shift_inputs
set_input_delay {*}$outside -max 4000 $shift_inputs

# tile_index is tied to a constant at each tile instance of the top and
# never switches (see the functional mode's SDC); proved by
# 'make check-static-index'
set static_inputs [get_ports {tile_index[*]}]
set_max_delay 842 -ignore_clock_latency -from $static_inputs
# Static input: no edge to hold against (see above)
set_false_path -hold -from $static_inputs

set shift_outputs [get_ports {scan_out[*] result_valid result_scored result_cost[*] result_satd[*]}]
set_output_delay {*}$outside -min 0    $shift_outputs
set_output_delay {*}$outside -max 4000 $shift_outputs
