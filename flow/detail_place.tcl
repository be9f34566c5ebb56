# Detailed placement and setup repair

source flow/libraries.tcl
source flow/settings.tcl
read_db $::env(FLOW_DIR)/4_1_scan_stitch.odb
read_sdc constraints/rbd_func.sdc
source flow/layer_rc.tcl
set_dont_use $dont_use_cells

# Legalize
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# Repair setup from the legal placement
# The margin is kept for the clock tree and the routed wires, which only add delay.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -verbose
report_worst_slack -max
report_tns -max

# Legalize the repaired cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

# Connect the supplies of the repair buffers
global_connect

write_db $::env(FLOW_DIR)/4_place.odb
