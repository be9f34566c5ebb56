# Wire parasitics for estimates

source flow/extract.tcl

# Scale the platform's figures to the sign-off corners
# The platform's layer figures read wire capacitance within 8% of the kit's extraction at
# nominal (median over 1,515 nets of run B8). Sign-off reads capacitance 12% high at the slow
# corner and 12% low at the fast one, and 20 ohms a via where the platform has 2, so every
# estimate before routing is scaled the same way at each loaded corner.
set platform_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rc_file [open $platform_rc r]
set rc_lines [split [read $rc_file] \n]
close $rc_file
set layer_count 0
foreach corner $loaded_corners {
  set scale [dict get $corner_capacitance $corner]
  foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line - layer ohms farads]} {
      set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
      incr layer_count
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line - kind ohms farads]} {
      set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
    }
  }
  foreach {cut ohms} $cut_resistances {
    if {$cut eq "Cont"} continue
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}] -corner $corner
  }
}
if {$layer_count != 5 * [llength $loaded_corners]} {
  error "layer_rc: read $layer_count layer figures from $platform_rc, expected 5 a corner"
}
puts "layer_rc: platform layer figures at $loaded_corners, capacitance scaled as sign-off extracts"

# Estimate clock wires on one layer
proc clock_wires_on {layer} {
  global loaded_corners
  foreach corner $loaded_corners {
    set_wire_rc -clock -layer $layer -corner $corner
  }
}
