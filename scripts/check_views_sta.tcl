# Read-back of the timing views in OpenSTA

set view_dir [file normalize $::env(VIEW_DIR)]
set check_dir [file normalize $::env(CHECK_DIR)]
set step $::env(CHECK_STEP)
set corner_script [file normalize flow/corner.tcl]
set failed 0

proc judge {item ok detail} {
  global failed
  if {$ok} {
    puts "check_views_sta: pass $item: $detail"
  } else {
    puts "check_views_sta: FAIL $item: $detail"
    set failed 1
  }
}

proc finish {} {
  global failed
  if {$failed} {
    puts "check_views_sta: FAIL"
    exit 1
  }
  puts "check_views_sta: pass"
  exit 0
}

proc some {names} { expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""} }

# Read the block's ports
if {![file exists $check_dir/ports.tsv]} {
  judge input 0 "$check_dir/ports.tsv is missing"
  finish
}
set ports [dict create]
set stream [open $check_dir/ports.tsv r]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name direction use
  if {$name eq "die" || $use ni {SIGNAL CLOCK}} continue
  dict set ports $name [string tolower $direction]
}
close $stream
puts "check_views_sta: [dict size $ports] signal ports"

# Liberty views of both corners
if {$step eq "liberty"} {
  define_corners slow fast
  foreach corner {slow fast} {
    if {[catch {read_liberty -corner $corner $view_dir/rbd_$corner.lib} message]} {
      judge liberty:read_$corner 0 $message
      continue
    }
    set cell [get_lib_cells -quiet rbd_$corner/rbd]
    if {![llength $cell]} {
      judge liberty:read_$corner 0 "no cell rbd in library rbd_$corner"
      continue
    }
    set pins [dict create]
    foreach pin [get_lib_pins rbd_$corner/rbd/*] {
      set name [get_name $pin]
      if {[dict exists $ports $name] || [string match {*\[*} $name]} { dict set pins $name [get_property $pin direction] }
    }
    set missing [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
    set differ [lmap name [dict keys $ports] {expr {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $ports $name] ? $name : [continue]}}]
    judge liberty:pins_$corner [expr {![llength $missing] && ![llength $extra] && ![llength $differ]}] \
      "[dict size $pins] pins, [llength $missing] missing[some $missing], [llength $extra] extra[some $extra], [llength $differ] with another direction[some $differ]"
  }
  finish
}

# Constraints of one mode at one corner, read from the views folder alone
set mode $::env(MODE)
set corner_name $::env(CORNER)
set sdc $view_dir/rbd_${mode}_$corner_name.sdc
source $corner_script
cd $view_dir
foreach path [list rbd.v rbd_$corner_name.spef $sdc $check_dir/reference_${mode}_$corner_name.txt] {
  if {![file exists $path]} {
    judge input 0 "$path is missing"
    finish
  }
}

# Check that the file needs nothing outside the views
set stream [open $sdc r]
set text [read $stream]
close $stream
set outside {}
foreach pattern {{^\s*source\M} {\$::env} {\$env\(} {/opt/} {/work/} {\mconstraints/} {\mflow/} {\mat_mean_arrival\M} {\mmean_clock_arrival\M}} {
  foreach line [regexp -all -inline -line "$pattern.*$" $text] { lappend outside [string range [string trim $line] 0 60] }
}
judge sdc:standalone_${mode}_$corner_name [expr {![llength $outside]}] "[llength $outside] lines that reach outside the views[some $outside]"

# Read the netlist, the parasitics and the constraints
read_verilog rbd.v
link_design rbd
read_spef -corner $corner_name rbd_$corner_name.spef

# Count the drivers without parasitics, leaving out outputs that no net joins
# An open output, such as a spare cell's, is listed as unannotated though it has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed "unread"
set unannotated_drivers "unread"
set open_outputs "unread"
set section none
set names {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend names $name
  }
}
if {$listed ne "unread" && [llength $names] == $listed} {
  set unannotated_drivers 0
  set open_outputs 0
  foreach name $names {
    if {[[get_pins $name] net] ne "NULL"} { incr unannotated_drivers } else { incr open_outputs }
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} { set partial_drivers "unread" }
judge spef:annotated_$corner_name [expr {$unannotated_drivers eq "0" && $partial_drivers eq "0"}] \
  "unannotated drivers: $unannotated_drivers, partially unannotated: $partial_drivers, open outputs left out: $open_outputs"

sta::redirect_string_begin
set read_error [catch {read_sdc [file tail $sdc]} message]
set read_text [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(Warning|Error).*$} $read_text]
judge sdc:read_${mode}_$corner_name [expr {!$read_error && ![llength $warnings]}] \
  "[expr {$read_error ? $message : "read"}], [llength $warnings] warnings[some $warnings]"

# Compare the timing with that of the project's constraints
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set stream [open $check_dir/reference_${mode}_${corner_name}_setup.txt r]
set wanted_text [read $stream]
close $stream
set setup_lines [lmap line [split [string trim $setup_text] \n] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
set wanted_lines [lmap line [split [string trim $wanted_text] \n] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
judge sdc:check_setup_${mode}_$corner_name [expr {$setup_lines eq $wanted_lines}] \
  "[llength $setup_lines] lines from check_setup, [llength $wanted_lines] with the project's constraints[some $setup_lines]"

set reference [dict create]
set stream [open $check_dir/reference_${mode}_$corner_name.txt r]
while {[gets $stream line] >= 0} { dict set reference {*}$line }
close $stream
set tolerance 0.0005
set differ {}
foreach side {max min} {
  set measured [dict create \
    wns_$side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    tns_$side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  dict for {key value} $measured {
    set wanted [dict get $reference $key]
    puts [format "check_views_sta: %s %s at %s: %.4f ns, project's constraints %.4f ns" $mode $key $corner_name $value $wanted]
    if {abs($value - $wanted) > $tolerance} { lappend differ $key }
  }
}
judge sdc:timing_${mode}_$corner_name [expr {![llength $differ]}] "[llength $differ] of 4 figures differ by over $tolerance ns[some $differ]"
finish
