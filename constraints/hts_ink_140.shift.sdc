# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.235 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk ring_clk}]

# TEST CONTROLS
# Every flip-flop shifts and every reset comes straight from its pin while the chains are loaded.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# CORE CLOCK PORTS
set_input_delay {*}$core -max 30.0 [get_ports {rst_n in_valid in_data[*] in_tag[*] in_x[*] in_y[*] run scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min -0.20 [get_ports {rst_n in_valid in_data[*] in_tag[*] in_x[*] in_y[*] run scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 30.0 [get_ports {out_valid out_drop[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min -0.10 [get_ports {out_valid out_drop[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# RING CLOCK PORTS
set_input_delay {*}$ring -max 30.0 [get_ports {ring_rst_n ring_in_data[*] ring_in_frame scan_in[4]}]
set_input_delay {*}$ring -min -0.20 [get_ports {ring_rst_n ring_in_data[*] ring_in_frame scan_in[4]}]
set_output_delay {*}$ring -max 30.0 [get_ports {ring_out_data[*] ring_out_frame scan_out[4]}]
set_output_delay {*}$ring -min -0.10 [get_ports {ring_out_data[*] ring_out_frame scan_out[4]}]

# BETWEEN CLOCKS
# No chain changes clock, yet the functional paths of the ring node's handshake stay in the netlist. They keep the bound of the functional mode.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
