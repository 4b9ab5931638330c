# Clock with a 5 ps limit on clock-path slew

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_max_transition -clock_path 5 [get_clocks core_clk]
set_input_delay 100 -clock core_clk [get_ports data_in]
