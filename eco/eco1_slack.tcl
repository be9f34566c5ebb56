# Slack at the endpoints that ECO 1 changes

source flow/libraries.tcl
source flow/extract.tcl
set database $::env(SLACK_DATABASE)
set report_file $::env(SLACK_REPORT)
set spef_base $::env(SLACK_SPEF)
puts "eco1_slack: reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
set_propagated_clock [all_clocks]

# Extract both corners as sign-off does
extract_corners $spef_base {slow fast}

# Find the changed registers of the four decoders
set endpoints {}
foreach plane {c m y k} {
  foreach pattern [list "u_plane_$plane/u_decoder/stage1_above*" "u_plane_$plane/u_decoder/read_enable\$*"] {
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} { error "eco1_slack: no register matches $pattern" }
    foreach cell $cells {
      lappend endpoints [get_full_name $cell]/D
    }
  }
}
if {[llength $endpoints] != 12} { error "eco1_slack: found [llength $endpoints] endpoints, not 12" }

# Read setup and hold slack at each corner
set out [open $report_file w]
puts $out "# slack at the stage1_above and read-enable registers of $database, in ns"
puts $out [format "%-52s %10s %10s %10s %10s" endpoint setup_slow hold_slow setup_fast hold_fast]
set worst {}
foreach endpoint $endpoints {
  set row {}
  foreach corner {slow fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -corner $corner -to [get_pins $endpoint] -group_path_count 1]
      if {[llength $paths] == 0} { error "eco1_slack: no $kind path to $endpoint at $corner" }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      lappend row $slack
      set key $corner/$kind
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
  }
  puts $out [format "%-52s %10.4f %10.4f %10.4f %10.4f" $endpoint {*}$row]
}
puts $out [format "%-52s %10.4f %10.4f %10.4f %10.4f" worst [dict get $worst slow/max] [dict get $worst slow/min] \
  [dict get $worst fast/max] [dict get $worst fast/min]]

# Add the block's worst slack for comparison
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $out [format "block at %s: setup wns %.4f ns, hold wns %.4f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $out
puts "eco1_slack: wrote $report_file"
