# Port drivers, loads and budgets

# West interface
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid dma_req_ready}]
set west_outputs [get_ports {s_axis_tready dma_req_addr[*] dma_req_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $west_inputs
set_load 0.050 $west_outputs

# East interface
set east_inputs [get_ports scr_tile_start]
set east_outputs [get_ports {scr_tile_ready scr_c_* scr_m_* scr_y_* scr_k_* scr_tile_x[*] scr_tile_y[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $east_inputs
set_load 0.010 $east_outputs

# South interface
set south_inputs [get_ports {core_rst_n fab_rst_n test_mode scan_en scan_in[*]}]
set south_outputs [get_ports {err_flags[*] scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $south_inputs
set_load 0.010 $south_outputs

# Clock ports
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fab_clk}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set core [at_mean_arrival core_clk]

# West stream and requests
set_input_delay {*}$fabric -max 3.6 $west_inputs
set_input_delay {*}$fabric -min 0.0 $west_inputs
set_output_delay {*}$fabric -max 3.6 $west_outputs
set_output_delay {*}$fabric -min 0.0 $west_outputs

# East screener
set_input_delay {*}$core -max 2.5 $east_inputs
set_input_delay {*}$core -min 0.0 $east_inputs
set_output_delay {*}$core -max 2.5 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# South status
set_output_delay {*}$core -max 2.5 [get_ports {err_flags[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {err_flags[*]}]

# Asynchronous resets
# Bound each reset port to the registers that it clears, without hold, because the
# assertion is asynchronous and the release is taken again by the synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Drop hold on the reset ports, because they are asynchronous to both clocks
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
