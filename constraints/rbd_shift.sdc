# rbd scan shift mode

# Clocks from the tester
source constraints/rbd_grade.tcl
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]

# Hold the test controls on
# Shift runs with the reset synchronizers bypassed and the plane clock gates forced open
set_case_analysis 1 [get_ports test_mode]
# The scan muxes select the chain in this mode
set_case_analysis 1 [get_ports scan_en]

# Long-life set-up
source constraints/rbd_long_life.tcl

# Ports
source constraints/rbd_ports.tcl

# Scan ports at the tester budget
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]

# Crossings
source constraints/rbd_crossings.tcl
