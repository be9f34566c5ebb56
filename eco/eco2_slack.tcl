# Slack at the registers that ECO 2 touches

source flow/libraries.tcl
source flow/extract.tcl
set database $::env(SLACK_DATABASE)
set mode $::env(SLACK_MODE)
set report_file $::env(SLACK_REPORT)
set spef_base $::env(SLACK_SPEF)
puts "eco2_slack: reading $database in $mode"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/rbd_$mode.sdc
set_propagated_clock [all_clocks]

# Extract both corners as sign-off does, once for each database
if {[file exists ${spef_base}_slow.spef] && [file exists ${spef_base}_fast.spef] &&
    [file mtime ${spef_base}_slow.spef] > [file mtime $database]} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef_base}_$corner.spef
    puts "eco2_slack: read ${spef_base}_$corner.spef"
  }
} else {
  extract_corners $spef_base {slow fast}
}

# Read the registers
set in [open $::env(SLACK_REGISTERS) r]
set registers {}
while {[gets $in line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> role name]} { error "eco2_slack: unparsed line '$line'" }
  lappend registers $role $name
}
close $in
if {[llength $registers] != 8} { error "eco2_slack: [expr {[llength $registers] / 2}] registers listed, not 4" }

# Read the worst setup and hold slack into each register's data pins
# A register off the clock (the spare flop before the change) has no timed path, and its row says so.
set out [open $report_file w]
puts $out "# slack in $mode mode at the registers of ECO 2 in $database, in ns"
puts $out [format "%-13s %-40s %10s %10s %10s %10s" role register setup_slow hold_slow setup_fast hold_fast]
foreach {role name} $registers {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco2_slack: no register $name" }
  set cells [get_cells [string map {\\[ ? \\] ?} $name]]
  if {[llength $cells] != 1} { error "eco2_slack: [llength $cells] cells match $name" }
  set pins {}
  foreach pin {D SCD SCE RESET_B} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend pins [get_pins [get_full_name $cells]/$pin] }
  }
  set row {}
  foreach corner {slow fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -corner $corner -to $pins -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend row untimed
      } else {
        lappend row [format "%.4f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
    }
  }
  puts $out [format "%-13s %-40s %10s %10s %10s %10s" $role $name {*}$row]
}

# Add the block's worst slack for comparison
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $out [format "block at %s: setup wns %.4f ns, hold wns %.4f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $out
puts "eco2_slack: wrote $report_file"
