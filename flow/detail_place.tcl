# Detailed placement

source flow/libraries.tcl
source flow/settings.tcl
read_db $::env(FLOW_DIR)/4_1_global_place.odb
read_sdc constraints/rbd_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

write_db $::env(FLOW_DIR)/4_place.odb
