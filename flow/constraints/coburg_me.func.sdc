# ============================================================================
# coburg_me.func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks clk and pclk
# ----------------------------------------------------------------------------

create_clock -name clk  -period 842   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Drive, load and limits
# ----------------------------------------------------------------------------

# Hand-off timing views are written without port drivers, because the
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
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# West: reference write
set_input_delay  {*}$clk_outside -min 0   [get_ports {ref_valid ref_first ref_data[*]}]
set_input_delay  {*}$clk_outside -max 420 [get_ports {ref_valid ref_first ref_data[*]}]
set_output_delay {*}$clk_outside -min 0   [get_ports ref_ready]
set_output_delay {*}$clk_outside -max 420 [get_ports ref_ready]

# West: job and source
set_input_delay  {*}$clk_outside -min 0   [get_ports {job_valid job_first job_data[*]}]
set_input_delay  {*}$clk_outside -max 380 [get_ports {job_valid job_first job_data[*]}]
set_output_delay {*}$clk_outside -min 0   [get_ports job_ready]
set_output_delay {*}$clk_outside -max 380 [get_ports job_ready]

# East: result
set_input_delay  {*}$clk_outside -min 0   [get_ports res_ready]
set_input_delay  {*}$clk_outside -max 340 [get_ports res_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_outside -max 340 [get_ports {res_valid res_data[*]}]

# South: APB
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_input_delay  {*}$pclk_outside -max 4000 $apb_inputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs

# Test: chains 0 to 3 run on clk and chain 4 on pclk
set_input_delay  {*}$clk_outside  -min 0    [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$clk_outside  -max 420  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$clk_outside  -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$clk_outside  -max 420  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$pclk_outside -min 0    [get_ports {scan_in[4]}]
set_input_delay  {*}$pclk_outside -max 4000 [get_ports {scan_in[4]}]
set_output_delay {*}$pclk_outside -min 0    [get_ports {scan_out[4]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_synchronisers [get_cells {u_reset_sync/* u_preset_sync/* u_preset_seen_sync/*}]

# rst_n and presetn are asynchronous and enter only two-flop synchronisers,
# so the bound keeps the wire short and no hold check applies
set_max_delay 842 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $reset_synchronisers
# Asynchronous resets: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}] -to $reset_synchronisers

# ----------------------------------------------------------------------------
# APB bridge between pclk and clk
# ----------------------------------------------------------------------------

# pclk to clk carries the request toggle into its synchroniser and the held
# address, direction and write data, which stay stable until the toggle has
# passed two clk stages. One clk period bounds all of them.
set_max_delay 842 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Request toggle and held request fields: sampled asynchronously, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to pclk carries the acknowledge toggle into its synchroniser and the
# held response, which is taken only after the toggle has passed two pclk
# stages. One clk period bounds them as well.
set_max_delay 842 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Acknowledge toggle and held response: sampled asynchronously, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Tile scan inputs
# ----------------------------------------------------------------------------

# The tile's timing view keeps the setup arcs of its scan inputs whatever its
# scan_en, which this mode holds at 0 on every tile. The scan flops behind
# them then take D and ignore SI (make check-scan-inputs proves both), so
# setup into them is not timed here. Hold stays, and the shift mode times
# both at its own period.
set_false_path -setup -to [get_pins {g_tile*.u_tile/scan_in*}]
