# Clock too fast for the path into the first part copy

create_clock -name clk -period 90 [get_ports clk]
set_input_delay 10 -clock clk [get_ports din]
set_output_delay 10 -clock clk [get_ports dout]
