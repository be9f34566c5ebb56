# Final database, DEF and netlist

source flow/libraries.tcl
set back_dir $::env(BACK_DIR)
set source_db [expr {[info exists ::env(FINISH_DB)] && $::env(FINISH_DB) ne "" ? $::env(FINISH_DB) : "$back_dir/5_4_eco.odb"}]
puts "finish: reading $source_db"
read_db $source_db

# Connect the supplies of every added cell
global_connect
check_placement -verbose

# Save the database, the DEF and the netlist
# The netlist leaves out fill and antenna cells, which have no function.
write_db $back_dir/6_final.odb
write_def $back_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $back_dir/6_final.v
puts "finish: wrote 6_final.odb, 6_final.def and 6_final.v"
