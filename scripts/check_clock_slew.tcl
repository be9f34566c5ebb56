# Clock slew at every pin of the clock trees

source flow/corner.tcl
source flow/clock_network.tcl
set database $::env(CHECK_DATABASE)
set max_slew 0.5
set failed 0

# Read the layout and its parasitics
if {![file exists $database]} {
  puts "check_clock_slew: FAIL input: $database is missing"
  exit 1
}
puts "check_clock_slew: reading $database at the $corner_name corner"
read_db $database
set spef ""
if {[info exists ::env(CHECK_SPEF_DIR)] && $::env(CHECK_SPEF_DIR) ne ""} {
  set spef $::env(CHECK_SPEF_DIR)/rbd_$corner_name.spef
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "check_clock_slew: FAIL input: $spef is missing"
    exit 1
  }
}

# Collect every pin of both trees, drivers and loads, ports included
set pins {}
foreach port {core_clk fab_clk} {
  set network [clock_network $port]
  foreach net [concat [dict get $network trunk] [dict get $network leaf]] {
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
  }
  lappend pins $port
}
set pins [lsort -unique $pins]
puts "check_clock_slew: [llength $pins] clock pins"

# Read the slew at each pin in each mode
foreach mode {func shift} {
  set ::clock_tree_built 1
  read_sdc constraints/rbd_$mode.sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    # Estimate clock wires as Metal4 when no extraction is given
    puts "check_clock_slew: parasitics estimated from placement, an estimate only"
    source flow/layer_rc.tcl
    clock_wires_on Metal4
    estimate_parasitics -placement
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set unread 0
  foreach name $pins {
    set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew > 1e6} {
      incr unread
      puts "check_clock_slew: $mode $corner_name no slew at $name"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $max_slew} {
      incr over
      if {$over <= 20} { puts [format "check_clock_slew: %s %s over at %s: %.3f ns" $mode $corner_name $name $slew] }
    }
  }
  set ok [expr {!$over && !$unread}]
  puts [format "check_clock_slew: %s %s %s: worst %.3f ns at %s, %d pins over %.1f ns, %d unread" \
    [expr {$ok ? "pass" : "FAIL"}] $mode $corner_name $worst $worst_pin $over $max_slew $unread]
  if {!$ok} { set failed 1 }
}
if {$failed} {
  puts "check_clock_slew: FAIL"
  exit 1
}
puts "check_clock_slew: pass"
