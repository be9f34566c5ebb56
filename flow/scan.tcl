# Scan replacement

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/1_synth.odb
read_sdc constraints/rbd_func.sdc

# Replace registers by their scan twins
# This runs ahead of the power grid, because scan_replace crashes on this kit once the grid exists.
# The chains are stitched after global placement, by location.
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

# Count the replaced registers
set scan_registers 0
set plain_registers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_registers
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_registers
  }
}
puts "scan: $scan_registers scan registers, $plain_registers plain registers left"

write_db $::env(FLOW_DIR)/2_1_scan.odb
