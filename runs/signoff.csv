name,figure,value
malaita_rc,bench_lanes,2
malaita_rc,bench_rerun_cycles,99859
malaita_rc,bench_stall_cycles,32544
malaita_rc,cell_area_um2,13047.1
malaita_rc,core_area_um2,32516.3
malaita_rc,die_area_um2,34138.3
malaita_rc,excepted_endpoints,538
malaita_rc,exceptions,11
malaita_rc,hold_slack_ns,0.005487
malaita_rc,max_delays_ns,0.9
malaita_rc,period_ns,0.9
malaita_rc,power_mw,122.937
malaita_rc,rerun_cycles_times_lanes,199718
malaita_rc,setup_slack_ns,0.145878
malaita_rc,synth_cells,71433
malaita_rc,timed_endpoints,89783
malaita_rc,wire_length_um,588512
malaita_rc_1250,bench_lanes,2
malaita_rc_1250,bench_rerun_cycles,99859
malaita_rc_1250,bench_stall_cycles,32544
malaita_rc_1250,cell_area_um2,13047.1
malaita_rc_1250,core_area_um2,32516.3
malaita_rc_1250,die_area_um2,34138.3
malaita_rc_1250,excepted_endpoints,538
malaita_rc_1250,exceptions,11
malaita_rc_1250,hold_slack_ns,0.005487
malaita_rc_1250,max_delays_ns,0.8
malaita_rc_1250,period_ns,0.8
malaita_rc_1250,power_mw,130.47
malaita_rc_1250,rerun_cycles_times_lanes,199718
malaita_rc_1250,setup_slack_ns,0.045878
malaita_rc_1250,synth_cells,71433
malaita_rc_1250,timed_endpoints,89783
malaita_rc_1250,wire_length_um,588512
malaita_rc_l4,bench_lanes,4
malaita_rc_l4,bench_rerun_cycles,72218
malaita_rc_l4,bench_stall_cycles,35507
malaita_rc_l4,cell_area_um2,9502.51
malaita_rc_l4,core_area_um2,51529.7
malaita_rc_l4,die_area_um2,57480.7
malaita_rc_l4,excepted_endpoints,538
malaita_rc_l4,exceptions,11
malaita_rc_l4,hold_slack_ns,0.002743
malaita_rc_l4,max_delays_ns,0.9
malaita_rc_l4,period_ns,0.9
malaita_rc_l4,power_mw,145.801
malaita_rc_l4,rerun_cycles_times_lanes,288872
malaita_rc_l4,setup_slack_ns,0.039428
malaita_rc_l4,synth_cells,42749
malaita_rc_l4,timed_endpoints,57980
malaita_rc_l4,wire_length_um,707594
propagation_lane,bench_lanes,4
propagation_lane,bench_rerun_cycles,72218
propagation_lane,bench_stall_cycles,35507
propagation_lane,cell_area_um2,3225.4
propagation_lane,core_area_um2,4325.94
propagation_lane,die_area_um2,4614.74
propagation_lane,excepted_endpoints,0
propagation_lane,exceptions,1
propagation_lane,hold_slack_ns,0.009667
propagation_lane,period_ns,0.9
propagation_lane,power_mw,5.77811
propagation_lane,setup_slack_ns,0.008768
propagation_lane,synth_cells,17197
propagation_lane,timed_endpoints,19410
propagation_lane,wire_length_um,92815.6
