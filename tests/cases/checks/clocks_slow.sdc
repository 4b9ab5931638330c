# Clock without a clock-path slew limit, so that signoff's 60 ps applies

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay 100 -clock core_clk [get_ports data_in]
