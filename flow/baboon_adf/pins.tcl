# Top pins

source $::env(TOP_FLOW_DIR)/outline.tcl
outline::compute $::env(SLICE_LEF)
set quarter $outline::quarter
set margin $outline::margin
set band_top [expr {$quarter - $outline::channel / 2.0}]
lassign [outline::bottom_slot 2] top_region_x
set top_region_east [expr {$top_region_x + $outline::slice_width}]

# ingress on the west edge of the southwest quarter, port 0 below port 1
set ingress_middle [expr {($margin + $band_top) / 2.0}]
set_io_pin_constraint -group -order -region "left:$margin-$ingress_middle" \
  -pin_names [get_ports {ing0_valid ing0_ready ing0_hdr[*]}]
set_io_pin_constraint -group -order -region "left:$ingress_middle-$band_top" \
  -pin_names [get_ports {ing1_valid ing1_ready ing1_hdr[*]}]

# verdicts, clock entry and test on the south edge below the top region
set_io_pin_constraint -region "bottom:$top_region_x-$top_region_east" \
  -pin_names [get_ports {vrd0_* vrd1_* core_clk core_rst_n scan_en scan_in[*] scan_out[*]}]

# register port on the north edge of the northwest quarter
set_io_pin_constraint -group -order -region "top:$margin-$band_top" \
  -pin_names [get_ports {reg_*}]

# Keep every pin off the receive packet buffer's quarter, whose outer edges
# are part of the die's bounding box.
set far_edge [expr {2 * $quarter}]
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude "top:$quarter-$far_edge" -exclude "right:$quarter-$far_edge"
