# Constraint check: every register clocked, every endpoint with a required time

set problems [sta::check_timing_cmd 0 0 0 1 1 0 0]
foreach problem $problems {
  puts [lindex $problem 0]
  foreach object [lrange $problem 1 end] {
    puts "  $object"
  }
}
if {[llength $problems]} {
  utl::error FLW 951 "unclocked registers or unconstrained endpoints"
}
puts "Every register is clocked and every endpoint constrained"
