name,figure,value
adf_slice,cell_area_um2,998.278
adf_slice,core_area_um2,9461.84
adf_slice,die_area_um2,9951.72
adf_slice,excepted_endpoints,0
adf_slice,exceptions,2
adf_slice,hold_slack_ns,0.018828
adf_slice,period_ns,1.111
adf_slice,power_mw,22.2073
adf_slice,setup_slack_ns,0.113875
adf_slice,synth_cells,4993
adf_slice,timed_endpoints,4778
adf_slice,wire_length_um,49641.3
baboon_adf,bench_latency_cycles,10
baboon_adf,bench_verdict_rate,1.6355
baboon_adf,cell_area_um2,3903.84
baboon_adf,core_area_um2,176501
baboon_adf,die_area_um2,178320
baboon_adf,excepted_endpoints,1188
baboon_adf,exceptions,14
baboon_adf,hold_slack_ns,0.009193
baboon_adf,max_delays_ns,1.111
baboon_adf,period_ns,1.111
baboon_adf,power_mw,185.375
baboon_adf,setup_slack_ns,0.018947
baboon_adf,synth_cells,21625
baboon_adf,timed_endpoints,18024
baboon_adf,wire_length_um,365061
baboon_adf_eco,bench_latency_cycles,10
baboon_adf_eco,bench_verdict_rate,1.6355
baboon_adf_eco,cell_area_um2,3879.01
baboon_adf_eco,core_area_um2,176501
baboon_adf_eco,die_area_um2,178320
baboon_adf_eco,excepted_endpoints,1188
baboon_adf_eco,exceptions,14
baboon_adf_eco,hold_slack_ns,0.002827
baboon_adf_eco,max_delays_ns,1.111
baboon_adf_eco,period_ns,1.111
baboon_adf_eco,power_mw,185.393
baboon_adf_eco,setup_slack_ns,0.00703
baboon_adf_eco,synth_cells,21982
baboon_adf_eco,timed_endpoints,17988
baboon_adf_eco,wire_length_um,369415
