name,figure,value
bdec,bench_bist_from_ns,472829
bdec,bench_bist_to_ns,560466
bdec,bench_block_cycles,2945
bdec,bench_burst_cycles,2938
bdec,bench_sustained_from_ns,78101
bdec,bench_sustained_to_ns,3.91456e+06
bdec,bench_timeslot_cycles,39040
bdec,cell_area_um2,1.26075e+06
bdec,core_area_um2,8.81676e+06
bdec,die_area_um2,8.89623e+06
bdec,excepted_endpoints,8904
bdec,exceptions,11
bdec,hold_slack_ns,0.044636
bdec,max_delays_ns,8.5
bdec,period_ns,8.547
bdec,power_mw,118.268
bdec,setup_slack_ns,0.121284
bdec,synth_cells,48703
bdec,timed_endpoints,79424
bdec,wire_length_um,4.78837e+06
bdec-eco,bench_bist_from_ns,473257
bdec-eco,bench_bist_to_ns,571812
bdec-eco,bench_block_cycles,2945
bdec-eco,bench_burst_cycles,2938
bdec-eco,bench_sustained_from_ns,78101
bdec-eco,bench_sustained_to_ns,3.91914e+06
bdec-eco,bench_timeslot_cycles,39032
bdec-eco,cell_area_um2,1.24068e+06
bdec-eco,core_area_um2,8.81676e+06
bdec-eco,die_area_um2,8.89623e+06
bdec-eco,excepted_endpoints,8648
bdec-eco,exceptions,11
bdec-eco,hold_slack_ns,0.049796
bdec-eco,max_delays_ns,9.6
bdec-eco,period_ns,9.615
bdec-eco,power_mw,119.475
bdec-eco,setup_slack_ns,0.236967
bdec-eco,synth_cells,50251
bdec-eco,timed_endpoints,78725
bdec-eco,wire_length_um,4.66151e+06
