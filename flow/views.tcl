# Views for the chip at one corner

source flow/corner.tcl
set back_dir $::env(BACK_DIR)
set view_dir $back_dir/views
read_db $back_dir/6_final.odb

# Extract the parasitics
# The platform's extraction rules hold one model, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $view_dir/rbd_$corner_name.spef
puts "views: wrote rbd_$corner_name.spef"

# Leave out the clock ports' driving cell
# write_timing_model counts it into every arc of the view, which makes the chip read hold
# from the block too optimistically.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set names [lsort [lmap port [lindex $args end] {get_full_name $port}]]
  if {$names eq {core_clk fab_clk}} {
    puts "views: clock ports left without a driving cell"
    return
  }
  sdc_set_driving_cell {*}$args
}

# Write the timing view of the functional mode
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name rbd_$corner_name -cell_name rbd $view_dir/rbd_$corner_name.lib
puts "views: wrote rbd_$corner_name.lib"

# Write the abstract, the netlist and the constraints once
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rbd.lef
  write_verilog $view_dir/rbd.v
  write_sdc -no_timestamp $view_dir/rbd_func.sdc
  puts "views: wrote rbd.lef, rbd.v and rbd_func.sdc"
}
