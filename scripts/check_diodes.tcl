# Antenna diodes at the macros on a database
#
# Every macro input pin and every cell input that a macro output drives must have an antenna
# diode of its own on its net, within the reach that flow/diodes.tcl sets: 30 um from a macro pin
# (the halo, the first row outside it and the legalizer's room) and 20 um from a cell's pin.
# Prints one line a kind of pin and "check_diodes: pass", or a line for each pin left without a
# diode (the first 20) and "check_diodes: FAIL ...", and exits 1 on a failure. A database that
# cannot be read, or one with no macro pin at all, fails.

if {[catch {
  source flow/libraries.tcl
  source flow/settings.tcl
  source flow/diodes.tcl
  set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
  if {$database eq "" || ![file isfile $database]} { error "database '$database' is missing" }
  read_db $database
  set summary [macro_diode_summary]
  set misses [macro_diode_misses]
  set diodes 0
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![macro_diode_is_diode $inst]} continue
    incr diodes
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} { incr unplaced }
  }
} message]} {
  puts "check_diodes: FAIL input: $message"
  exit 1
}

set failures {}
puts "check_diodes: database $database, $diodes antenna diodes"
dict for {kind figures} $summary {
  lassign $figures pins missing worst worst_pin
  puts [format "check_diodes: %s pins %d, without a diode of their own %d, farthest matched diode %.1f um (%s), reach %.0f um" \
    $kind $pins $missing $worst $worst_pin [macro_diode_reach $kind]]
}
if {[lindex [dict get $summary macro] 0] == 0} { lappend failures "no macro input pin found" }
foreach miss [lrange $misses 0 19] {
  lassign $miss pin kind
  puts "check_diodes: no diode of its own within reach: $kind pin $pin"
}
if {[llength $misses]} { lappend failures "[llength $misses] pins without a diode of their own within reach" }
if {$unplaced} { lappend failures "$unplaced diodes not placed" }
if {[llength $failures]} {
  puts "check_diodes: FAIL [join $failures {; }]"
  exit 1
}
puts "check_diodes: pass"
