# Extraction at the sign-off corners

# Extract as sign-off does
# Sign-off extracts with the kit's OpenRCX rules, with its own via resistances, and reads the
# capacitance 12% high at the slow corner and 12% low at the fast one, with resistance as
# extracted. The platform's single model read setup 0.42 ns better than sign-off on one layout,
# so every post-route figure of the flow comes from this procedure. The database must be
# written before it is called, because extraction drops the router's patches.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 fast 0.88 typ 1.0}

proc extract_corners {spef_base corners} {
  global extraction_rules cut_resistances corner_capacitance
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistances {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} { error "extract: layer $layer is missing" }
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_base.spef

  # Write and read one copy for each corner, with its capacitance unit
  foreach corner $corners {
    set scale [dict get $corner_capacitance $corner]
    set in [open $spef_base.spef r]
    set out [open ${spef_base}_$corner.spef w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} { error "extract: unexpected capacitance unit '$line'" }
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $out $line
    }
    close $in
    close $out
    if {$header} { error "extract: $spef_base.spef has no capacitance unit" }
    read_spef -corner $corner ${spef_base}_$corner.spef
    puts "extract: read ${spef_base}_$corner.spef at $corner with capacitance scaled by $scale"
  }
}
