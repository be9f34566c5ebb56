# Grade values

# Read the core period and the bound on crossings and asynchronous inputs
# The block's values are the defaults. A faster grade sets RBD_CORE_PERIOD_NS and
# RBD_MAX_DELAY_NS in the environment, from its make targets and its sign-off modes.
proc rbd_grade_value {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { return $default }
  set value $::env($name)
  if {![string is double -strict $value] || $value <= 0.0} {
    error "grade values: $name is '$value', not a time in ns"
  }
  return $value
}
set core_period [rbd_grade_value RBD_CORE_PERIOD_NS 7.142]
set crossing_bound [rbd_grade_value RBD_MAX_DELAY_NS 7.0]
if {$crossing_bound >= $core_period} {
  error "grade values: crossing bound $crossing_bound ns is not below the core period $core_period ns"
}
puts "grade values: core period $core_period ns, crossing and reset bound $crossing_bound ns"
