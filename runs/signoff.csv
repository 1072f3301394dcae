name,figure,value
springsnail_upt,bench_block_cycles,264
springsnail_upt,bench_block_turnaround_cycles,4
springsnail_upt,bench_lanes,5
springsnail_upt,bench_workload_end_ns,5.6155e+06
springsnail_upt,bench_workload_start_ns,163
springsnail_upt,block_turnaround_cycles,4
springsnail_upt,cell_area_um2,667301
springsnail_upt,core_area_um2,6.56886e+06
springsnail_upt,die_area_um2,6.67815e+06
springsnail_upt,excepted_endpoints,5958
springsnail_upt,exceptions,38
springsnail_upt,hold_slack_ns,0.152214
springsnail_upt,max_delays_ns,120.863
springsnail_upt,period_ns,10.1725
springsnail_upt,power_mw,68.6908
springsnail_upt,setup_slack_ns,0.808228
springsnail_upt,synth_cells,36849
springsnail_upt,timed_endpoints,54794
springsnail_upt,wire_length_um,7.10191e+06
springsnail_upt_eco,bench_block_cycles,264
springsnail_upt_eco,bench_block_turnaround_cycles,4
springsnail_upt_eco,bench_lanes,5
springsnail_upt_eco,bench_workload_end_ns,5.61544e+06
springsnail_upt_eco,bench_workload_start_ns,163
springsnail_upt_eco,block_turnaround_cycles,4
springsnail_upt_eco,cell_area_um2,550938
springsnail_upt_eco,core_area_um2,6.56886e+06
springsnail_upt_eco,die_area_um2,6.67815e+06
springsnail_upt_eco,excepted_endpoints,5536
springsnail_upt_eco,exceptions,38
springsnail_upt_eco,hold_slack_ns,0.158928
springsnail_upt_eco,max_delays_ns,122.316
springsnail_upt_eco,period_ns,11.6257
springsnail_upt_eco,power_mw,96.9867
springsnail_upt_eco,setup_slack_ns,1.02518
springsnail_upt_eco,synth_cells,33235
springsnail_upt_eco,timed_endpoints,47649
springsnail_upt_eco,wire_length_um,5.65977e+06
