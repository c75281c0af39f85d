name,figure,value
nfb_slice,bench_lanes,2
nfb_slice,bench_request_latency,8
nfb_slice,bench_symbol_cycles,1712
nfb_slice,cell_area_um2,340329
nfb_slice,core_area_um2,853494
nfb_slice,die_area_um2,1.13763e+06
nfb_slice,excepted_endpoints,5574
nfb_slice,exceptions,7
nfb_slice,hold_slack_ns,0.110919
nfb_slice,max_delays_ns,12
nfb_slice,period_ns,6.667
nfb_slice,power_mw,8.28762
nfb_slice,setup_slack_ns,0.470079
nfb_slice,symbol_energy_nj,94.5941
nfb_slice,synth_cells,13114
nfb_slice,timed_endpoints,23734
nfb_slice,wire_length_um,942350
nfb_slice_130,bench_lanes,2
nfb_slice_130,bench_request_latency,8
nfb_slice_130,bench_symbol_cycles,1712
nfb_slice_130,cell_area_um2,340329
nfb_slice_130,core_area_um2,853494
nfb_slice_130,die_area_um2,1.13763e+06
nfb_slice_130,excepted_endpoints,5574
nfb_slice_130,exceptions,7
nfb_slice_130,hold_slack_ns,0.110919
nfb_slice_130,max_delays_ns,12
nfb_slice_130,period_ns,7.692
nfb_slice_130,power_mw,7.4889
nfb_slice_130,setup_slack_ns,0.470079
nfb_slice_130,symbol_energy_nj,98.6191
nfb_slice_130,synth_cells,13114
nfb_slice_130,timed_endpoints,23734
nfb_slice_130,wire_length_um,942350
nfb_top,bench_lanes,2
nfb_top,bench_request_latency,8
nfb_top,bench_symbol_cycles,1712
nfb_top,cell_area_um2,333080
nfb_top,core_area_um2,8.55751e+06
nfb_top,die_area_um2,8.60492e+06
nfb_top,excepted_endpoints,4172
nfb_top,exceptions,18
nfb_top,hold_slack_ns,0.052537
nfb_top,max_delays_ns,21.334
nfb_top,period_ns,6.667
nfb_top,power_mw,44.4915
nfb_top,setup_slack_ns,0.639679
nfb_top,symbol_energy_nj,507.822
nfb_top,symbol_overhead_cycles,8
nfb_top,synth_cells,10234
nfb_top,timed_endpoints,16281
nfb_top,wire_length_um,1.66583e+06
nfb_top_130,bench_lanes,2
nfb_top_130,bench_request_latency,8
nfb_top_130,bench_symbol_cycles,1712
nfb_top_130,cell_area_um2,333080
nfb_top_130,core_area_um2,8.55751e+06
nfb_top_130,die_area_um2,8.60492e+06
nfb_top_130,excepted_endpoints,4172
nfb_top_130,exceptions,18
nfb_top_130,hold_slack_ns,0.052537
nfb_top_130,max_delays_ns,23.384
nfb_top_130,period_ns,7.692
nfb_top_130,power_mw,40.1856
nfb_top_130,setup_slack_ns,1.66468
nfb_top_130,symbol_energy_nj,529.192
nfb_top_130,symbol_overhead_cycles,8
nfb_top_130,synth_cells,10234
nfb_top_130,timed_endpoints,16281
nfb_top_130,wire_length_um,1.66583e+06
nfb_top_eco,bench_lanes,2
nfb_top_eco,bench_request_latency,8
nfb_top_eco,bench_symbol_cycles,1712
nfb_top_eco,cell_area_um2,350869
nfb_top_eco,core_area_um2,8.73799e+06
nfb_top_eco,die_area_um2,8.77192e+06
nfb_top_eco,excepted_endpoints,4066
nfb_top_eco,exceptions,18
nfb_top_eco,hold_slack_ns,0.099178
nfb_top_eco,max_delays_ns,23.384
nfb_top_eco,period_ns,7.692
nfb_top_eco,power_mw,110.287
nfb_top_eco,setup_slack_ns,0.837634
nfb_top_eco,symbol_overhead_cycles,8
nfb_top_eco,synth_cells,13560
nfb_top_eco,timed_endpoints,15596
nfb_top_eco,wire_length_um,1.91325e+06
nfb_top_nw,bench_lanes,2
nfb_top_nw,bench_request_latency,8
nfb_top_nw,bench_symbol_cycles,1712
nfb_top_nw,cell_area_um2,354187
nfb_top_nw,core_area_um2,8.56902e+06
nfb_top_nw,die_area_um2,8.6007e+06
nfb_top_nw,excepted_endpoints,4172
nfb_top_nw,exceptions,18
nfb_top_nw,hold_slack_ns,0.093116
nfb_top_nw,max_delays_ns,21.334
nfb_top_nw,period_ns,6.667
nfb_top_nw,power_mw,44.0705
nfb_top_nw,setup_slack_ns,0.60502
nfb_top_nw,symbol_energy_nj,503.017
nfb_top_nw,symbol_overhead_cycles,8
nfb_top_nw,synth_cells,10234
nfb_top_nw,timed_endpoints,16281
nfb_top_nw,wire_length_um,2.11406e+06
nfb_top_nw_130,bench_lanes,2
nfb_top_nw_130,bench_request_latency,8
nfb_top_nw_130,bench_symbol_cycles,1712
nfb_top_nw_130,cell_area_um2,354187
nfb_top_nw_130,core_area_um2,8.56902e+06
nfb_top_nw_130,die_area_um2,8.6007e+06
nfb_top_nw_130,excepted_endpoints,4172
nfb_top_nw_130,exceptions,18
nfb_top_nw_130,hold_slack_ns,0.093116
nfb_top_nw_130,max_delays_ns,23.384
nfb_top_nw_130,period_ns,7.692
nfb_top_nw_130,power_mw,39.8487
nfb_top_nw_130,setup_slack_ns,1.63002
nfb_top_nw_130,symbol_energy_nj,524.756
nfb_top_nw_130,symbol_overhead_cycles,8
nfb_top_nw_130,synth_cells,10234
nfb_top_nw_130,timed_endpoints,16281
nfb_top_nw_130,wire_length_um,2.11406e+06
