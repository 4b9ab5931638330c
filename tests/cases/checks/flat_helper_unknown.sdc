# Budgets from a clock arrival helper that has no register list to narrow

namespace eval ::clock_arrival {
  proc measure {clock} { return {} }
}
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 10 -clock clk [get_ports din]
set_output_delay 10 -clock clk [get_ports dout]
