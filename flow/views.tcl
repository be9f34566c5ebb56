# Views for the chip

set back_dir $::env(BACK_DIR)
set view_dir $back_dir/views
set step $::env(VIEW_STEP)
if {$step ni {layout timing constraints}} { error "views: unknown step $step" }
file mkdir $view_dir

# Layout views, once
# The netlists leave out the fill cells, which hold no devices, and keep the antenna diodes,
# whose pins load their nets in the parasitics.
if {$step eq "layout"} {
  read_db $back_dir/6_final.odb
  write_def $view_dir/rbd.def
  puts "views: wrote rbd.def"

  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} { lappend fill [$master getName] }
    }
  }
  write_verilog -remove_cells $fill $view_dir/rbd.v
  write_verilog -include_pwr_gnd -remove_cells $fill $view_dir/rbd_pg.v
  puts "views: wrote rbd.v and rbd_pg.v"

  # Write the abstract, obstructed over the whole outline
  # The writer stops each layer's obstruction at the block's last shape, which leaves a strip
  # along the north edge open to the chip's router, so every obstruction is widened to the die.
  write_abstract_lef -bloat_occupied_layers $view_dir/rbd_bloat.lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_rect [format "RECT  0 0 %.3f %.3f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  set in [open $view_dir/rbd_bloat.lef r]
  set out [open $view_dir/rbd.lef w]
  set in_obs 0
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq "OBS"} { set in_obs 1 }
    if {$in_obs && [string match "RECT *" [string trim $line]]} { set line "     $die_rect" }
    if {$in_obs && [string trim $line] eq "END"} { set in_obs 0 }
    puts $out $line
  }
  close $in
  close $out
  file delete $view_dir/rbd_bloat.lef
  puts "views: wrote rbd.lef, obstructions at $die_rect"
  exit
}

source flow/corner.tcl
source flow/extract.tcl
read_db $back_dir/6_final.odb

# Timing views at one corner
if {$step eq "timing"} {
  # Extract as sign-off does
  file mkdir $back_dir/extract
  extract_corners $back_dir/extract/rbd_$corner_name [list $corner_name]
  file rename -force $back_dir/extract/rbd_${corner_name}_$corner_name.spef $view_dir/rbd_$corner_name.spef
  puts "views: wrote rbd_$corner_name.spef"

  # Leave out the clock ports' driving cell
  # write_timing_model counts it into every arc of the view, which makes the chip read hold
  # from the block too optimistically.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set names [lsort [lmap port [lindex $args end] {get_full_name $port}]]
    if {$names eq {core_clk fab_clk}} {
      puts "views: clock ports left without a driving cell"
      return
    }
    sdc_set_driving_cell {*}$args
  }

  # Write the timing view of the functional mode
  set ::clock_tree_built 1
  read_sdc constraints/rbd_func.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name rbd_$corner_name -cell_name rbd $back_dir/extract/rbd_$corner_name.lib

  # Declare the supplies as supply pins
  # The model writer gives VDD and VSS as signal inputs, which a chip's netlist would see as
  # unconnected inputs.
  set stream [open $back_dir/extract/rbd_$corner_name.lib r]
  set text [read $stream]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} { error "views: no nominal voltage in the model" }
  set replaced 0
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
    set supply "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }"
    incr replaced [regsub $pattern $text $supply text]
  }
  if {$replaced != 2} { error "views: $replaced of the two supply pins found in the model" }
  if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" text]} {
    error "views: no place for the voltage map"
  }
  set stream [open $view_dir/rbd_$corner_name.lib w]
  puts -nonewline $stream $text
  close $stream
  puts "views: wrote rbd_$corner_name.lib, supplies VDD at $volts V and VSS"
  exit
}

# Constraints of one mode at one corner
# The port budgets name the register nearest the mean clock arrival, which can differ between
# corners, so each mode is written at each corner. The figures of this session are the
# reference for the read-back of the written file.
set mode $::env(MODE)
read_spef -corner $corner_name $view_dir/rbd_$corner_name.spef
set ::clock_tree_built 1
read_sdc constraints/rbd_$mode.sdc
write_sdc -no_timestamp $view_dir/rbd_${mode}_$corner_name.sdc
puts "views: wrote rbd_${mode}_$corner_name.sdc"

# Record the figures for the read-back
file mkdir $back_dir/view_checks
set figures [open $back_dir/view_checks/reference_${mode}_$corner_name.txt w]
foreach side {max min} {
  puts $figures "wns_$side [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
  puts $figures "tns_$side [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
}
close $figures
sta::redirect_file_begin $back_dir/view_checks/reference_${mode}_${corner_name}_setup.txt
check_setup -verbose
sta::redirect_file_end
puts "views: reference figures of $mode at $corner_name written"
