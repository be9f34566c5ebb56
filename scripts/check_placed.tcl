# Placed-database gate

source flow/libraries.tcl
set database $::env(CHECK_DATABASE)
puts "check_placed: reading $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_placed: FAIL $message"
}

# Check every supply pin
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
puts "check_placed: $unconnected unconnected supply pins"

# Check the macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid at $x $y"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# Read each mode's constraints and time them
source flow/layer_rc.tcl
foreach mode {func shift} {
  utl::redirectStringBegin
  read_sdc constraints/rbd_$mode.sdc
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  foreach line [split $text "\n"] {
    if {[string match "*WARNING STA*" $line] || [string match "*Warning:*" $line]} {
      fail "$mode constraints: $line"
    }
  }
  estimate_parasitics -placement

  # Check clocks, loops and generated clocks
  utl::redirectStringBegin
  set clean [check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]
  set text [utl::redirectStringEnd]
  if {!$clean} {
    puts -nonewline $text
    fail "$mode: check_setup finds clock, loop or output-delay errors"
  }

  # Check for unconstrained endpoints
  # The scan data and enable pins are held by case analysis in func, and the chains are not
  # stitched before detailed placement, so they are left out there.
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  set open_endpoints 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin eq ""} { continue }
    if {[regexp {/(SCD|SCE)$} $pin]} { continue }

    # Accept an endpoint that a set_max_delay bounds, such as a synchronizer fed by a reset pin
    if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]] > 0} { continue }
    incr open_endpoints
    if {$open_endpoints <= 10} { fail "$mode: unconstrained endpoint $pin" }
  }
  puts "check_placed: $mode: $open_endpoints unconstrained endpoints besides scan pins"

  # Check for inputs without a delay
  # The reset ports are asynchronous and bounded by set_max_delay instead.
  utl::redirectStringBegin
  check_setup -verbose -no_input_delay
  set text [utl::redirectStringEnd]
  foreach line [lrange [split $text "\n"] 1 end] {
    set port [string trim $line]
    if {$port eq "" || $port eq "core_rst_n" || $port eq "fab_rst_n"} { continue }
    fail "$mode: input $port has no input delay"
  }
}

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: PASS"
