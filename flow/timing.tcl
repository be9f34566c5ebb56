# Slow-corner timing of the placed block

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/4_place.odb
source flow/layer_rc.tcl
set report_file $::env(FLOW_DIR)/reports/timing_place.rpt

# Time each mode from placement wires
foreach mode {func shift} {
  read_sdc constraints/rbd_$mode.sdc
  estimate_parasitics -placement
  set rpt $::env(FLOW_DIR)/reports/timing_place_$mode.rpt
  puts "timing: mode $mode"

  # Report setup at the slow corner
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $rpt
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $rpt
  report_tns -max >> $rpt
  report_wns -max >> $rpt

  # Report hold at the fast corner
  report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $rpt
  report_tns -min >> $rpt
  report_wns -min >> $rpt

  # Report what is left unconstrained
  check_setup -verbose >> $rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "timing: %s setup wns %.3f ns, tns %.1f ns; hold wns %.3f ns" $mode $setup_wns $setup_tns $hold_wns]
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set clock [$path target_clk]
    set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    puts [format "timing: %s worst to %-8s %.3f ns from %s to %s" $mode $clock_name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
exec cat $::env(FLOW_DIR)/reports/timing_place_func.rpt $::env(FLOW_DIR)/reports/timing_place_shift.rpt > $report_file
