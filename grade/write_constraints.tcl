# Constraints as the timer reads them

set ::env(CORNER) slow
source flow/corner.tcl
read_db $::env(CONSTRAINTS_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/rbd_$::env(CONSTRAINTS_MODE).sdc
write_sdc -no_timestamp -digits 4 $::env(CONSTRAINTS_OUT)
puts "write_constraints: wrote $::env(CONSTRAINTS_OUT)"
