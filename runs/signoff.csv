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
slc_pair,bench_frame_cycles,416000
slc_pair,bench_latency_cycles,4
slc_pair,bench_row_cycles,2725
slc_pair,cell_area_um2,5305.31
slc_pair,core_area_um2,8.17349e+06
slc_pair,die_area_um2,8.17349e+06
slc_pair,excepted_endpoints,40
slc_pair,exceptions,13
slc_pair,hold_slack_ns,0.115853
slc_pair,max_delays_ns,28
slc_pair,period_ns,8
slc_pair,power_mw,153.869
slc_pair,setup_slack_ns,0.228079
slc_pair,synth_cells,2
slc_pair,timed_endpoints,790
slc_pair,wire_length_um,71570.4
