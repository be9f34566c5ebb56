# Core clock insertion delay and skew

source flow/corner.tcl
source flow/clock_network.tcl
set database $::env(CHECK_DATABASE)
set max_insertion 3.0
set max_skew 0.6
set judged [expr {$corner_name eq "slow"}]
set failed 0

# Read the layout and its parasitics
foreach file [list $database] {
  if {![file exists $file]} {
    puts "check_clock_tree: FAIL input: $file is missing"
    exit 1
  }
}
puts "check_clock_tree: reading $database at the $corner_name corner"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "check_clock_tree: FAIL input: $::env(CHECK_SPEF) is missing"
    exit 1
  }
  puts "check_clock_tree: parasitics from $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  # Estimate clock wires as Metal4, as the tree was balanced
  puts "check_clock_tree: parasitics estimated from placement, an estimate only"
  source flow/layer_rc.tcl
  clock_wires_on Metal4
  estimate_parasitics -placement
}

# Read the latency of every sink
set network [clock_network core_clk]
set sinks [dict get $network sinks]
if {![llength $sinks]} {
  puts "check_clock_tree: FAIL sinks: core_clk reaches no sink"
  exit 1
}
set latencies {}
set unread 0
foreach item $sinks {
  lassign $item pin_name group
  set pin [get_pins $pin_name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unread
    puts "check_clock_tree: no arrival at $pin_name"
    continue
  }
  lappend latencies [list $arrival $pin_name $group]
  dict lappend by_group $group $arrival
}
set latencies [lsort -real -index 0 $latencies]
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies {lindex $item 0}]] / [llength $latencies]}]

# Report each tap's spread
puts [format "check_clock_tree: %-28s %6s %8s %8s %8s" group sinks min mean max]
foreach group [lsort [dict keys $by_group]] {
  set values [dict get $by_group $group]
  puts [format "check_clock_tree: %-28s %6d %8.3f %8.3f %8.3f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
foreach item [lrange $latencies 0 4] { puts [format "check_clock_tree: early %.3f ns %s" {*}[lrange $item 0 1]] }
foreach item [lrange $latencies end-4 end] { puts [format "check_clock_tree: late %.3f ns %s" {*}[lrange $item 0 1]] }
set macro_pins [lsearch -all -inline -glob [lmap item $latencies {lindex $item 1}] *u_sram/*]
puts "check_clock_tree: [llength $latencies] sinks, [llength $macro_pins] of them SRAM clock pins"

# Judge the slow corner and report the fast one
set verdict [expr {$judged ? "" : "report only, "}]
if {$unread} {
  puts "check_clock_tree: FAIL arrivals: $unread sinks have no arrival"
  set failed 1
}
set insertion_ok [expr {$insertion <= $max_insertion}]
set skew_ok [expr {$skew <= $max_skew}]
puts [format "check_clock_tree: %s insertion %.3f ns (limit %.1f, %s%s) at %s" [expr {$insertion_ok || !$judged ? "pass" : "FAIL"}] \
  $insertion $max_insertion $verdict $corner_name [lindex $latest 1]]
puts [format "check_clock_tree: %s skew %.3f ns (limit %.1f, %s%s), earliest %.3f ns at %s, mean %.3f ns" \
  [expr {$skew_ok || !$judged ? "pass" : "FAIL"}] $skew $max_skew $verdict $corner_name [lindex $earliest 0] [lindex $earliest 1] $mean]
if {$judged && (!$insertion_ok || !$skew_ok)} { set failed 1 }
if {$failed} {
  puts "check_clock_tree: FAIL"
  exit 1
}
puts "check_clock_tree: pass"
