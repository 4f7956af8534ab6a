name,figure,value
slc,bench_frame_cycles,416000
slc,bench_latency_cycles,4
slc,bench_row_cycles,2725
slc,cell_area_um2,1.49994e+06
slc,core_area_um2,3.72753e+06
slc,die_area_um2,3.81208e+06
slc,die_aspect,1.30012
slc,excepted_endpoints,5296
slc,exceptions,12
slc,hold_slack_ns,0.06326
slc,max_delays_ns,28
slc,period_ns,8
slc,power_mw,76.6902
slc,setup_slack_ns,0.592541
slc,synth_cells,82879
slc,timed_endpoints,49874
slc,wire_length_um,4.90746e+06
slc_eco1,bench_frame_cycles,416000
slc_eco1,bench_latency_cycles,4
slc_eco1,bench_row_cycles,2725
slc_eco1,cell_area_um2,1.49994e+06
slc_eco1,core_area_um2,3.72753e+06
slc_eco1,die_area_um2,3.81208e+06
slc_eco1,die_aspect,1.30012
slc_eco1,excepted_endpoints,5296
slc_eco1,exceptions,12
slc_eco1,hold_slack_ns,0.06326
slc_eco1,max_delays_ns,28
slc_eco1,period_ns,8
slc_eco1,power_mw,76.6902
slc_eco1,setup_slack_ns,0.592541
slc_eco1,synth_cells,82879
slc_eco1,timed_endpoints,49874
slc_eco1,wire_length_um,4.90746e+06
slc_eco2,bench_frame_cycles,416000
slc_eco2,bench_latency_cycles,4
slc_eco2,bench_row_cycles,2725
slc_eco2,cell_area_um2,1.45394e+06
slc_eco2,core_area_um2,3.72753e+06
slc_eco2,die_area_um2,3.81208e+06
slc_eco2,die_aspect,1.30012
slc_eco2,excepted_endpoints,5296
slc_eco2,exceptions,12
slc_eco2,hold_slack_ns,0.0499
slc_eco2,max_delays_ns,28
slc_eco2,period_ns,8
slc_eco2,power_mw,47.2896
slc_eco2,setup_slack_ns,0.3855
slc_eco2,synth_cells,77871
slc_eco2,timed_endpoints,49915
slc_eco2,wire_length_um,4.97113e+06
slc_eco3,bench_frame_cycles,416000
slc_eco3,bench_latency_cycles,4
slc_eco3,bench_row_cycles,2725
slc_eco3,cell_area_um2,1.45696e+06
slc_eco3,core_area_um2,3.72753e+06
slc_eco3,die_area_um2,3.81208e+06
slc_eco3,die_aspect,1.30012
slc_eco3,excepted_endpoints,5296
slc_eco3,exceptions,12
slc_eco3,hold_slack_ns,0.05107
slc_eco3,max_delays_ns,28
slc_eco3,period_ns,8
slc_eco3,power_mw,47.3323
slc_eco3,setup_slack_ns,0.24775
slc_eco3,synth_cells,77948
slc_eco3,timed_endpoints,49915
slc_eco3,wire_length_um,5.03445e+06
slc_eco4,bench_frame_cycles,416000
slc_eco4,bench_latency_cycles,4
slc_eco4,bench_row_cycles,2725
slc_eco4,cell_area_um2,1.4572e+06
slc_eco4,core_area_um2,3.72753e+06
slc_eco4,die_area_um2,3.81208e+06
slc_eco4,die_aspect,1.30012
slc_eco4,excepted_endpoints,5296
slc_eco4,exceptions,12
slc_eco4,hold_slack_ns,0.05111
slc_eco4,max_delays_ns,28
slc_eco4,period_ns,8
slc_eco4,power_mw,47.3411
slc_eco4,setup_slack_ns,0.24775
slc_eco4,synth_cells,77782
slc_eco4,timed_endpoints,49920
slc_eco4,wire_length_um,5.03884e+06
slc_eco5,bench_frame_cycles,416000
slc_eco5,bench_latency_cycles,4
slc_eco5,bench_row_cycles,2725
slc_eco5,cell_area_um2,1.45741e+06
slc_eco5,core_area_um2,3.72753e+06
slc_eco5,die_area_um2,3.81208e+06
slc_eco5,die_aspect,1.30012
slc_eco5,excepted_endpoints,5296
slc_eco5,exceptions,12
slc_eco5,hold_slack_ns,0.051133
slc_eco5,max_delays_ns,28
slc_eco5,period_ns,8
slc_eco5,power_mw,47.347
slc_eco5,setup_slack_ns,0.24775
slc_eco5,synth_cells,77981
slc_eco5,timed_endpoints,49929
slc_eco5,wire_length_um,5.04011e+06
slc_lp,bench_frame_cycles,416000
slc_lp,bench_latency_cycles,4
slc_lp,bench_row_cycles,2725
slc_lp,cell_area_um2,1.452e+06
slc_lp,core_area_um2,3.72753e+06
slc_lp,die_area_um2,3.81208e+06
slc_lp,die_aspect,1.30012
slc_lp,excepted_endpoints,5296
slc_lp,exceptions,12
slc_lp,hold_slack_ns,0.04957
slc_lp,max_delays_ns,28
slc_lp,period_ns,8
slc_lp,power_mw,47.1876
slc_lp,setup_slack_ns,0.3855
slc_lp,synth_cells,77690
slc_lp,timed_endpoints,49880
slc_lp,wire_length_um,4.93711e+06
slc_pair,bench_frame_cycles,416000
slc_pair,bench_latency_cycles,4
slc_pair,bench_row_cycles,2725
slc_pair,cell_area_um2,5682.7
slc_pair,core_area_um2,8.17349e+06
slc_pair,die_area_um2,8.17349e+06
slc_pair,excepted_endpoints,40
slc_pair,exceptions,13
slc_pair,hold_slack_ns,0.117253
slc_pair,max_delays_ns,28
slc_pair,period_ns,8
slc_pair,power_mw,153.88
slc_pair,setup_slack_ns,0.991798
slc_pair,synth_cells,2
slc_pair,timed_endpoints,790
slc_pair,wire_length_um,71837.6
slc_pair_eco2,bench_frame_cycles,416000
slc_pair_eco2,bench_latency_cycles,4
slc_pair_eco2,bench_row_cycles,2725
slc_pair_eco2,cell_area_um2,5947.6
slc_pair_eco2,core_area_um2,8.17349e+06
slc_pair_eco2,die_area_um2,8.17349e+06
slc_pair_eco2,excepted_endpoints,40
slc_pair_eco2,exceptions,13
slc_pair_eco2,hold_slack_ns,0.124889
slc_pair_eco2,max_delays_ns,28
slc_pair_eco2,period_ns,8
slc_pair_eco2,power_mw,95.1623
slc_pair_eco2,setup_slack_ns,0.890334
slc_pair_eco2,synth_cells,2
slc_pair_eco2,timed_endpoints,790
slc_pair_eco2,wire_length_um,71942.5
slc_pair_eco3,bench_frame_cycles,416000
slc_pair_eco3,bench_latency_cycles,4
slc_pair_eco3,bench_row_cycles,2725
slc_pair_eco3,cell_area_um2,5586.54
slc_pair_eco3,core_area_um2,8.17349e+06
slc_pair_eco3,die_area_um2,8.17349e+06
slc_pair_eco3,excepted_endpoints,40
slc_pair_eco3,exceptions,13
slc_pair_eco3,hold_slack_ns,0.12234
slc_pair_eco3,max_delays_ns,28
slc_pair_eco3,period_ns,8
slc_pair_eco3,power_mw,95.2382
slc_pair_eco3,setup_slack_ns,0.887392
slc_pair_eco3,synth_cells,2
slc_pair_eco3,timed_endpoints,790
slc_pair_eco3,wire_length_um,71921.2
slc_pair_eco4,bench_frame_cycles,416000
slc_pair_eco4,bench_latency_cycles,4
slc_pair_eco4,bench_row_cycles,2725
slc_pair_eco4,cell_area_um2,5586.54
slc_pair_eco4,core_area_um2,8.17349e+06
slc_pair_eco4,die_area_um2,8.17349e+06
slc_pair_eco4,excepted_endpoints,40
slc_pair_eco4,exceptions,13
slc_pair_eco4,hold_slack_ns,0.12329
slc_pair_eco4,max_delays_ns,28
slc_pair_eco4,period_ns,8
slc_pair_eco4,power_mw,95.2558
slc_pair_eco4,setup_slack_ns,0.884242
slc_pair_eco4,synth_cells,2
slc_pair_eco4,timed_endpoints,790
slc_pair_eco4,wire_length_um,71916
slc_pair_eco5,bench_frame_cycles,416000
slc_pair_eco5,bench_latency_cycles,4
slc_pair_eco5,bench_row_cycles,2725
slc_pair_eco5,cell_area_um2,5535.73
slc_pair_eco5,core_area_um2,8.17349e+06
slc_pair_eco5,die_area_um2,8.17349e+06
slc_pair_eco5,excepted_endpoints,40
slc_pair_eco5,exceptions,13
slc_pair_eco5,hold_slack_ns,0.129618
slc_pair_eco5,max_delays_ns,28
slc_pair_eco5,period_ns,8
slc_pair_eco5,power_mw,95.2659
slc_pair_eco5,setup_slack_ns,0.884246
slc_pair_eco5,synth_cells,2
slc_pair_eco5,timed_endpoints,790
slc_pair_eco5,wire_length_um,71930.9
slc_pair_lp,bench_frame_cycles,416000
slc_pair_lp,bench_latency_cycles,4
slc_pair_lp,bench_row_cycles,2725
slc_pair_lp,cell_area_um2,5526.66
slc_pair_lp,core_area_um2,8.17349e+06
slc_pair_lp,die_area_um2,8.17349e+06
slc_pair_lp,excepted_endpoints,40
slc_pair_lp,exceptions,13
slc_pair_lp,hold_slack_ns,0.128355
slc_pair_lp,max_delays_ns,28
slc_pair_lp,period_ns,8
slc_pair_lp,power_mw,94.9451
slc_pair_lp,setup_slack_ns,0.88848
slc_pair_lp,synth_cells,2
slc_pair_lp,timed_endpoints,790
slc_pair_lp,wire_length_um,71930.8
