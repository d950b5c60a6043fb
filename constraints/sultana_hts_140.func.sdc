# CLOCKS
# Speed grade of 140 MHz. The port budgets keep their shares of the period.
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.235 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk ring_clk}]

# TEST CONTROLS
# Scan shift and the reset synchronizer bypass are both off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TRANSITION
# Data nets are held well inside the cells' tables, since the kit's own limit stands at their last point.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CONTONE INGRESS, 45% OF THE PERIOD
set_input_delay {*}$core -max 3.213 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$core -max 3.213 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# DROP CODE EGRESS, 40% OF THE PERIOD
set_output_delay {*}$core -max 2.856 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {out_data[*] out_valid}]
set_input_delay {*}$core -max 2.856 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# RING
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# SCAN PORTS
set_input_delay {*}$core -max 2.856 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 2.856 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring -max 20.0 [get_ports scan_in[4]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[4]]
set_output_delay {*}$ring -max 20.0 [get_ports scan_out[4]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[4]]

# RESETS
# Both raw resets are asynchronous. One core period from the pin to every synchronizer, the partitions' included, keeps the levels' releases within two cycles of each other, well inside the 8-cycle hold on in_ready and the 4 quiet ring cycles.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# BETWEEN CLOCKS
# clk and ring_clk are asynchronous and meet only in the ring node's handshake. One core period keeps the held address, data and response ahead of the synchronized request or acknowledge that selects them.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
