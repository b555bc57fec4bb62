name,figure,value
mbm_port,bench_dispatch_flits_per_cycle,2
mbm_port,bench_empty_queue_latency_cycles,5
mbm_port,bench_reply_slot_return_cycles,3
mbm_port,cell_area_um2,3556.3
mbm_port,core_area_um2,11512.4
mbm_port,die_area_um2,12515.5
mbm_port,excepted_endpoints,0
mbm_port,exceptions,4
mbm_port,hold_slack_ns,0.014746
mbm_port,period_ns,1.111
mbm_port,power_mw,29.527
mbm_port,setup_slack_ns,0.031364
mbm_port,synth_cells,17113
mbm_port,timed_endpoints,22174
mbm_port,wire_length_um,193616
