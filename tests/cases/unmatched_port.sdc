# deliberate test input: a budget on a port that the design does not have
set_input_delay -clock clk 100 [get_ports no_such_port]
