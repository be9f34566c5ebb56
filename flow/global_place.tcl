# Global placement and design repair

source flow/libraries.tcl
source flow/settings.tcl
read_db $::env(FLOW_DIR)/3_pdn.odb
read_sdc constraints/rbd_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Spread the cells
# Placement is not timing driven, as in the kit's scan flow (GPL_TIMING_DRIVEN off), because
# the scan netlist is stitched after this stage.
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Buffer the ports
# Test controls under case analysis are skipped by buffer_ports, so they are left to repair_design.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10
report_design_area

write_db $::env(FLOW_DIR)/4_1_global_place.odb
