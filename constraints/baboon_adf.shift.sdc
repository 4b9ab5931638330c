# Baboon-ADF top, scan shift mode

# clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en high, since this mode only shifts.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {ing0_ready ing1_ready}]
set_load 8 [get_ports {vrd0_valid vrd0_data[*] vrd1_valid vrd1_data[*] reg_ack reg_rdata[*] scan_out[*]}]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set register_outside [at_mean_arrival reg_clk]
set port_budget [expr {0.4 * $shift_period}]

# core clock ports, scan bits 0 to 18 among them
set core_inputs [get_ports {ing0_valid ing0_hdr[*] ing1_valid ing1_hdr[*] vrd0_ready vrd1_ready scan_en}]
set core_outputs [get_ports {ing0_ready ing1_ready vrd0_valid vrd0_data[*] vrd1_valid vrd1_data[*]}]
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_inputs {*}[get_ports "scan_in\[$bit\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register clock ports, scan bit 19 among them
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[19]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[19]}]
set_input_delay {*}$register_outside -max $port_budget $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $port_budget $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The raw resets are asynchronous and go only to their two-flop synchronizers.
# They keep the functional mode's bound of one core period, with no hold check.
set resets [get_ports {core_rst_n reg_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The two shift clocks come from separate tester pins with no fixed phase, as
# the functional clocks do. Paths between them exist only through the command
# handshake and its bundled operands, which the chains do not use, so each
# direction keeps the functional bound and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
