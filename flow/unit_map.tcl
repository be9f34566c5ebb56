# Unit map of a placed block

read_db $::env(MAP_DATABASE)
set block [ord::get_db_block]
set out [open $::env(MAP_OUTPUT) w]
set units {u_plane_c u_plane_m u_plane_y u_plane_k u_parser u_fetch u_ingress u_request u_tracker u_out}

# Write the die and every instance with its unit
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} { continue }
  set name [$inst getName]
  set unit other
  if {[$master isBlock]} {
    set unit macro
  } else {
    foreach prefix $units {
      if {[string match "$prefix/*" $name]} {
        set unit $prefix
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "unit_map: wrote $::env(MAP_OUTPUT)"
