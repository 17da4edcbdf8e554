# Margins, ports and crossings shared by every mode of cnr (ps, fF)

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so they take twice the derate,
# on their setup and hold times too
set macro_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Stream in, west edge
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set_input_delay {*}$pixel_clock -max 380 $stream_in
set_input_delay {*}$pixel_clock -min 0 $stream_in
set_output_delay {*}$pixel_clock -max 380 [get_ports s_axis_tready]
set_output_delay {*}$pixel_clock -min 0 [get_ports s_axis_tready]

# Stream out, east edge
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_output_delay {*}$pixel_clock -max 420 $stream_out
set_output_delay {*}$pixel_clock -min 0 $stream_out
set_input_delay {*}$pixel_clock -max 420 [get_ports m_axis_tready]
set_input_delay {*}$pixel_clock -min 0 [get_ports m_axis_tready]

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 5000 $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# Scan chains 0 to 7 shift on clk and chain 8 on ring_clk, each with 40% of its period outside
set pixel_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set pixel_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_clock -max $pixel_scan_budget $pixel_scan_in
set_input_delay {*}$pixel_clock -min 0 $pixel_scan_in
set_output_delay {*}$pixel_clock -max $pixel_scan_budget $pixel_scan_out
set_output_delay {*}$pixel_clock -min 0 $pixel_scan_out
set ring_scan_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]
set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Resets
set pixel_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
# rst_n is asynchronous and passes a two-flop synchronizer, so its delay
# is only bounded, to one period of its own domain
set_max_delay $pixel_period -ignore_clock_latency -from [get_ports rst_n]
# The asynchronous reset has no hold requirement against clk
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and released through its own two-flop synchronizer,
# so it gets the same one-period bound in the ring domain
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The asynchronous ring reset has no hold requirement against ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between the pixel and ring domains
# clk and ring_clk are asynchronous. Every level from clk reaches ring_clk through a
# two-flop synchronizer or as a Gray code, so only its skew is bounded, to one pixel period
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The shadow tables are held still while the synchronized commit request is high, and
# the request crosses through two flops. One pixel period keeps every table bit ahead of it
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
