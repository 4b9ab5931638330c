# adf_slice functional mode

source /opt/signoff/sdc.tcl

# Core clock, 900 MHz
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable low in this mode. The implementation flow sets ADF_SCAN_EN_FREE
# to 1 to leave it free, so that the shift paths are timed and get hold repair.
if {![info exists ::env(ADF_SCAN_EN_FREE)] || $::env(ADF_SCAN_EN_FREE) != 1} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

set outside [at_mean_arrival core_clk]

# Request bus from the top's dispatch stage
#
# The bus leaves the top's grant register, passes the dispatch mux and up to
# 350 um of repeated wire. At SS with the late derate that is about
# 60 ps clock to output, 140 ps of select and mux, 40 ps of fanout to the bus
# bits and 200 ps of wire, 440 ps in all. With 220 ps left for the top's
# detours and level-to-level clock offset, the bus arrives at 660 ps, taken as
# 667 ps (60% of the period). The slice keeps 411 ps after the setup
# uncertainty for its input buffer and the request register.
set_input_delay {*}$outside -max 667 [get_ports req_*]
set_input_delay {*}$outside -min 0 [get_ports req_*]

# Reset, registered in the top and buffered to all slices
set_input_delay {*}$outside -max 667 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Response bus to the top's landing registers
#
# Each response bit leaves a response register of the slice and crosses up to
# 350 um to the top's per-slice landing register: about 200 ps of wire, 60 ps
# of enable logic and 30 ps of setup at SS, with the same 220 ps of margin as
# the request bus. The top therefore takes 60% of the period here too, and the
# slice has 411 ps from its register to the pin.
set_output_delay {*}$outside -max 667 [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# Scan ports, 40% of the period on each side
set_input_delay {*}$outside -max 444 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 444 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
