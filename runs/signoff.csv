name,figure,value
coe_array,bench_ev_per_cycle,1
coe_array,bench_mbist_cycles,2569
coe_array,bench_wake_latency_cycles,8
coe_array,bench_wr_per_cycle,1
coe_array,cell_area_um2,8068.05
coe_array,core_area_um2,30851.3
coe_array,die_area_um2,31933.7
coe_array,excepted_endpoints,0
coe_array,exceptions,4
coe_array,hold_slack_ns,0.002077
coe_array,period_ns,1.25
coe_array,power_mw,77.6705
coe_array,setup_slack_ns,0.038634
coe_array,synth_cells,52115
coe_array,timed_endpoints,54038
coe_array,wire_length_um,556433
