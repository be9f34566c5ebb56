# Spare groups on the block with its clock tree

source flow/libraries.tcl
source flow/settings.tcl
source flow/clock_network.tcl
set back_dir $::env(BACK_DIR)
read_db $back_dir/5_1_cts.odb

# Fill the rows, so that the groups find the free sites
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Sow the groups by release 1.2's rules
# A decoder or readout cell left beyond the rules' 75 um after the passes gets groups packed
# among the design cells, which are then moved aside.
source eco/spares.tcl
set spares [spares_place -room 75.0]
puts "spares: [llength $spares] spare cells placed"

# Take the fill out again, because the routing stage fills the rows itself
remove_fillers

# Move the design cells off any group packed among them
spares_make_room
global_connect
check_placement -verbose
write_db $back_dir/5_1_spares.odb
