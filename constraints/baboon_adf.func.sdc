# Baboon-ADF top, functional mode

# clocks
set core_period 1111
set register_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, since the functional mode never shifts. The flow sets
# ADF_SCAN_EN_FREE to 1 and leaves it free, so that hold repair also sees the shift paths.
if {![info exists ::env(ADF_SCAN_EN_FREE)] || $::env(ADF_SCAN_EN_FREE) != 1} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {ing0_ready ing1_ready}]
set_load 8 [get_ports {vrd0_valid vrd0_data[*] vrd1_valid vrd1_data[*] reg_ack reg_rdata[*] scan_out[*]}]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set register_outside [at_mean_arrival reg_clk]

# ingress, the receive parsers abut
set ingress_inputs [get_ports {ing0_valid ing0_hdr[*] ing1_valid ing1_hdr[*]}]
set ingress_outputs [get_ports {ing0_ready ing1_ready}]
set_input_delay {*}$core_outside -max 440 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 440 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# verdicts to receive DMA
set verdict_inputs [get_ports {vrd0_ready vrd1_ready}]
set verdict_outputs [get_ports {vrd0_valid vrd0_data[*] vrd1_valid vrd1_data[*]}]
set_input_delay {*}$core_outside -max 550 $verdict_inputs
set_input_delay {*}$core_outside -min 0 $verdict_inputs
set_output_delay {*}$core_outside -max 550 $verdict_outputs
set_output_delay {*}$core_outside -min 0 $verdict_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 2250 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2250 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan ports at 40% of their clock's period, bit 19 on the register clock
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max [expr {0.4 * $register_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_outside -max [expr {0.4 * $register_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[19]}]

# In the flow scan_en is free, but it never changes within a functional cycle
# and the shift mode gives its tree 6 ns. Drop its setup check at the core
# period there, so that repair does not spend itself on the scan enable tree.
if {[info exists ::env(ADF_SCAN_EN_FREE)] && $::env(ADF_SCAN_EN_FREE) == 1} {
  set_false_path -setup -from [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The raw resets are asynchronous and go only to their two-flop synchronizers.
# Bound the wire to one core period and drop the hold check, which means nothing
# for an asynchronous edge.
set resets [get_ports {core_rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The command request (xreq), its done (xdone) and their bundled operands and
# read data cross between the two clocks. The receiving side takes the operands
# only after its two-flop synchronizer has seen the request or done, so each
# direction is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
