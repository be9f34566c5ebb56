# Wire parasitics for estimates

source flow/extract.tcl

# Scale the platform's figures to the sign-off corners
# The platform's layer figures read wire capacitance within 8% of the kit's extraction at
# nominal (median over 1,515 nets of run B8). Sign-off reads capacitance 12% high at the slow
# corner and 12% low at the fast one, and 20 ohms a via where the platform has 2, so every
# estimate before routing is scaled the same way at each loaded corner.
# The platform's Metal5 figure is half the kit's. Over 9,782 routed nets of run C2, a least-squares
# fit of the extracted wire capacitance at the slow corner against each net's length on each layer
# gave 0.148, 0.180, 0.140 and 0.187 fF/um on Metal2 to Metal5, where the platform's figures scaled
# by 1.12 give 0.189, 0.205, 0.186 and 0.096. Nets mostly on Metal5, which cross the SRAM strips,
# read 1.75 times their estimate, and five of them broke the slew limit after routing in run C3.
# Metal5 therefore takes the fitted figure at nominal. The lower layers keep the platform's
# figures, which read high and so cover the via landings that the estimates leave out.
set fitted_capacitance {Metal5 1.667e-04}
set platform_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rc_file [open $platform_rc r]
set rc_lines [split [read $rc_file] \n]
close $rc_file
set layer_count 0
foreach corner $loaded_corners {
  set scale [dict get $corner_capacitance $corner]
  foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line - layer ohms farads]} {
      if {[dict exists $fitted_capacitance $layer]} { set farads [dict get $fitted_capacitance $layer] }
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
