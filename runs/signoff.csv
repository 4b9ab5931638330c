name,figure,value
adf_slice,cell_area_um2,993.277
adf_slice,core_area_um2,9461.84
adf_slice,die_area_um2,9951.72
adf_slice,excepted_endpoints,0
adf_slice,exceptions,2
adf_slice,hold_slack_ns,0.011269
adf_slice,period_ns,1.111
adf_slice,power_mw,22.2155
adf_slice,setup_slack_ns,0.149693
adf_slice,synth_cells,4935
adf_slice,timed_endpoints,4778
adf_slice,wire_length_um,48882.6
