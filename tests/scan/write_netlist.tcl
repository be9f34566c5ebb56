# Stitched netlist for the scan simulation

source flow/libraries.tcl
puts "write_netlist: reading $::env(SCAN_DATABASE)"
read_db $::env(SCAN_DATABASE)

# Break one chain for the fault run
# The register ahead of the last one of the chain is bypassed, so the chain is one register short.
if {[info exists ::env(SCAN_BREAK_CHAIN)]} {
  set block [ord::get_db_block]
  set index $::env(SCAN_BREAK_CHAIN)

  # Follow a net back through buffers to the register that drives it
  proc driving_register {net} {
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
      }
      if {$driver eq ""} { return "" }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_sdf* $master]} { return $driver }
      if {![string match sg13g2_buf_* $master]} { return "" }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }

  set last [driving_register [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$last eq ""} { puts "write_netlist: ERROR no register drives scan_out\[$index\]"; exit 1 }
  set skipped [driving_register [[$last findITerm SCD] getNet]]
  if {$skipped eq ""} { puts "write_netlist: ERROR no register feeds [$last getName]"; exit 1 }
  set scd [$last findITerm SCD]
  $scd disconnect
  $scd connect [[$skipped findITerm SCD] getNet]
  puts "write_netlist: chain $index now bypasses [$skipped getName]"
}

write_verilog $::env(SCAN_NETLIST)
puts "write_netlist: wrote $::env(SCAN_NETLIST)"
