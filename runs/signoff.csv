name,figure,value
laoag_dp,bench_frame_cycles,9832
laoag_dp,bench_lanes,2
laoag_dp,cell_area_um2,997430
laoag_dp,core_area_um2,1.00819e+07
laoag_dp,die_area_um2,1.48456e+07
laoag_dp,excepted_endpoints,6213
laoag_dp,exceptions,18
laoag_dp,frame_lane_cycles,19664
laoag_dp,hold_slack_ns,0.044955
laoag_dp,max_delays_ns,91.428
laoag_dp,multicycles,6
laoag_dp,period_ns,11.428
laoag_dp,power_mw,27.5011
laoag_dp,setup_slack_ns,1.2915
laoag_dp,synth_cells,47605
laoag_dp,timed_endpoints,48169
laoag_dp,wire_length_um,5.26867e+06
