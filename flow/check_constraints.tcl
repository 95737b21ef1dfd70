# Stop on gaps in the constraints

with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  utl::error FLW 20 "The constraints leave endpoints, clocks or ports untimed"
}
puts "Constraints: every endpoint, clock pin and port is timed"
