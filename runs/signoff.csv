name,figure,value
nfb_slice,bench_lanes,2
nfb_slice,bench_mbist_end_ns,88654
nfb_slice,bench_mbist_start_ns,6414
nfb_slice,bench_request_latency,8
nfb_slice,bench_symbol_cycles,1712
nfb_slice,cell_area_um2,360227
nfb_slice,core_area_um2,887634
nfb_slice,die_area_um2,1.17012e+06
nfb_slice,excepted_endpoints,5837
nfb_slice,exceptions,8
nfb_slice,hold_slack_ns,0.104146
nfb_slice,max_delays_ns,16.867
nfb_slice,period_ns,6.667
nfb_slice,power_mw,8.38695
nfb_slice,setup_slack_ns,0.466206
nfb_slice,symbol_energy_nj,95.7278
nfb_slice,synth_cells,14269
nfb_slice,timed_endpoints,24972
nfb_slice,wire_length_um,1.05838e+06
nfb_slice_130,bench_lanes,2
nfb_slice_130,bench_mbist_end_ns,88654
nfb_slice_130,bench_mbist_start_ns,6414
nfb_slice_130,bench_request_latency,8
nfb_slice_130,bench_symbol_cycles,1712
nfb_slice_130,cell_area_um2,360227
nfb_slice_130,core_area_um2,887634
nfb_slice_130,die_area_um2,1.17012e+06
nfb_slice_130,excepted_endpoints,5837
nfb_slice_130,exceptions,8
nfb_slice_130,hold_slack_ns,0.104146
nfb_slice_130,max_delays_ns,17.892
nfb_slice_130,period_ns,7.692
nfb_slice_130,power_mw,7.57915
nfb_slice_130,setup_slack_ns,0.466204
nfb_slice_130,symbol_energy_nj,99.8076
nfb_slice_130,synth_cells,14269
nfb_slice_130,timed_endpoints,24972
nfb_slice_130,wire_length_um,1.05838e+06
nfb_top,bench_lanes,2
nfb_top,bench_mbist_end_ns,88654
nfb_top,bench_mbist_start_ns,6414
nfb_top,bench_request_latency,8
nfb_top,bench_symbol_cycles,1712
nfb_top,cell_area_um2,360060
nfb_top,core_area_um2,8.69287e+06
nfb_top,die_area_um2,8.74032e+06
nfb_top,excepted_endpoints,4625
nfb_top,exceptions,19
nfb_top,hold_slack_ns,0.051168
nfb_top,max_delays_ns,25.501
nfb_top,period_ns,6.667
nfb_top,power_mw,45.1944
nfb_top,setup_slack_ns,0.403448
nfb_top,symbol_energy_nj,515.845
nfb_top,symbol_overhead_cycles,8
nfb_top,synth_cells,11574
nfb_top,timed_endpoints,17581
nfb_top,wire_length_um,2.01334e+06
nfb_top_130,bench_lanes,2
nfb_top_130,bench_mbist_end_ns,88654
nfb_top_130,bench_mbist_start_ns,6414
nfb_top_130,bench_request_latency,8
nfb_top_130,bench_symbol_cycles,1712
nfb_top_130,cell_area_um2,360060
nfb_top_130,core_area_um2,8.69287e+06
nfb_top_130,die_area_um2,8.74032e+06
nfb_top_130,excepted_endpoints,4625
nfb_top_130,exceptions,19
nfb_top_130,hold_slack_ns,0.051168
nfb_top_130,max_delays_ns,28.576
nfb_top_130,period_ns,7.692
nfb_top_130,power_mw,40.8406
nfb_top_130,setup_slack_ns,1.42845
nfb_top_130,symbol_energy_nj,537.818
nfb_top_130,symbol_overhead_cycles,8
nfb_top_130,synth_cells,11574
nfb_top_130,timed_endpoints,17581
nfb_top_130,wire_length_um,2.01334e+06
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
nfb_top_nw,bench_mbist_end_ns,88654
nfb_top_nw,bench_mbist_start_ns,6414
nfb_top_nw,bench_request_latency,8
nfb_top_nw,bench_symbol_cycles,1712
nfb_top_nw,cell_area_um2,372215
nfb_top_nw,core_area_um2,8.66877e+06
nfb_top_nw,die_area_um2,8.70049e+06
nfb_top_nw,excepted_endpoints,4625
nfb_top_nw,exceptions,19
nfb_top_nw,hold_slack_ns,0.0527
nfb_top_nw,max_delays_ns,25.501
nfb_top_nw,period_ns,6.667
nfb_top_nw,power_mw,45.1252
nfb_top_nw,setup_slack_ns,0.485528
nfb_top_nw,symbol_energy_nj,515.055
nfb_top_nw,symbol_overhead_cycles,8
nfb_top_nw,synth_cells,11574
nfb_top_nw,timed_endpoints,17581
nfb_top_nw,wire_length_um,2.3265e+06
nfb_top_nw_130,bench_lanes,2
nfb_top_nw_130,bench_mbist_end_ns,88654
nfb_top_nw_130,bench_mbist_start_ns,6414
nfb_top_nw_130,bench_request_latency,8
nfb_top_nw_130,bench_symbol_cycles,1712
nfb_top_nw_130,cell_area_um2,372215
nfb_top_nw_130,core_area_um2,8.66877e+06
nfb_top_nw_130,die_area_um2,8.70049e+06
nfb_top_nw_130,excepted_endpoints,4625
nfb_top_nw_130,exceptions,19
nfb_top_nw_130,hold_slack_ns,0.0527
nfb_top_nw_130,max_delays_ns,28.576
nfb_top_nw_130,period_ns,7.692
nfb_top_nw_130,power_mw,40.7916
nfb_top_nw_130,setup_slack_ns,1.51053
nfb_top_nw_130,symbol_energy_nj,537.173
nfb_top_nw_130,symbol_overhead_cycles,8
nfb_top_nw_130,synth_cells,11574
nfb_top_nw_130,timed_endpoints,17581
nfb_top_nw_130,wire_length_um,2.3265e+06
