# Global placement and design repair

source flow/libraries.tcl
source flow/settings.tcl
read_db $::env(FLOW_DIR)/3_pdn.odb
read_sdc constraints/rbd_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Remove the synthesis buffers
# ABC buffers high-fanout nets before any placement, so the resizer buffers them again from it.
remove_buffers

# Buffer the ports
# Test controls under case analysis are skipped by buffer_ports, so they are left to repair_design.
buffer_ports -inputs -outputs

# Spread the cells
# Placement is timing driven on the functional mode. The scan enable is held at 0 there by
# case analysis, so the chains that are stitched after this stage do not steer it.
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding -timing_driven
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# repair_design skips a net that case analysis holds, which left test_mode with 12 loads and
# 1.07 ns of slew at the plane clock gates, so the test controls are freed for the repair.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_design_area

# Connect the supplies of the new buffers
global_connect

write_db $::env(FLOW_DIR)/4_1_global_place.odb
