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
baboon_adf,bench_latency_cycles,10
baboon_adf,bench_verdict_rate,1.6355
baboon_adf,cell_area_um2,3854.7
baboon_adf,core_area_um2,176501
baboon_adf,die_area_um2,178320
baboon_adf,excepted_endpoints,1188
baboon_adf,exceptions,14
baboon_adf,hold_slack_ns,-0.007243
baboon_adf,max_delays_ns,1.111
baboon_adf,period_ns,1.111
baboon_adf,power_mw,185.668
baboon_adf,setup_slack_ns,-0.036778
baboon_adf,synth_cells,22269
baboon_adf,timed_endpoints,17988
baboon_adf,wire_length_um,349774
