name,figure,value
malaita_rc,bench_lanes,2
malaita_rc,bench_rerun_cycles,99859
malaita_rc,bench_stall_cycles,32544
malaita_rc,cell_area_um2,12777.8
malaita_rc,core_area_um2,32516.3
malaita_rc,die_area_um2,34138.3
malaita_rc,excepted_endpoints,518
malaita_rc,exceptions,11
malaita_rc,hold_slack_ns,0.003653
malaita_rc,max_delays_ns,0.9
malaita_rc,period_ns,0.9
malaita_rc,power_mw,120.865
malaita_rc,rerun_cycles_times_lanes,199718
malaita_rc,setup_slack_ns,0.052691
malaita_rc,synth_cells,70423
malaita_rc,timed_endpoints,88857
malaita_rc,wire_length_um,555105
