# u_pair5 clocked a nanosecond late, at its first tree buffers

foreach pin [get_pins -of_objects [get_nets u_pair5/clk] -filter "direction == input"] {
  set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -cell -from $pin -to $output 1000
}
