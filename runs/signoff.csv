name,figure,value
mbm_port,bench_dispatch_flits_per_cycle,2
mbm_port,bench_empty_queue_latency_cycles,5
mbm_port,bench_reply_slot_return_cycles,3
mbm_port,cell_area_um2,3476.05
mbm_port,core_area_um2,11512.4
mbm_port,die_area_um2,12515.5
mbm_port,excepted_endpoints,24
mbm_port,exceptions,7
mbm_port,hold_slack_ns,0.015031
mbm_port,max_delays_ns,1.771
mbm_port,period_ns,1.111
mbm_port,power_mw,29.6673
mbm_port,setup_slack_ns,0.013659
mbm_port,synth_cells,17167
mbm_port,timed_endpoints,22292
mbm_port,wire_length_um,188036
mbm_port_1ghz,bench_dispatch_flits_per_cycle,2
mbm_port_1ghz,bench_empty_queue_latency_cycles,5
mbm_port_1ghz,bench_reply_slot_return_cycles,3
mbm_port_1ghz,cell_area_um2,3550
mbm_port_1ghz,core_area_um2,11512.4
mbm_port_1ghz,die_area_um2,12515.5
mbm_port_1ghz,excepted_endpoints,24
mbm_port_1ghz,exceptions,7
mbm_port_1ghz,hold_slack_ns,0.019534
mbm_port_1ghz,max_delays_ns,1.66
mbm_port_1ghz,period_ns,1
mbm_port_1ghz,power_mw,32.8452
mbm_port_1ghz,setup_slack_ns,0.023772
mbm_port_1ghz,synth_cells,18085
mbm_port_1ghz,timed_endpoints,22292
mbm_port_1ghz,wire_length_um,182982
mbm_port_1ghz_revb,bench_dispatch_flits_per_cycle,2
mbm_port_1ghz_revb,bench_empty_queue_latency_cycles,5
mbm_port_1ghz_revb,bench_reply_slot_return_cycles,3
mbm_port_1ghz_revb,cell_area_um2,3550
mbm_port_1ghz_revb,core_area_um2,11512.4
mbm_port_1ghz_revb,die_area_um2,12515.5
mbm_port_1ghz_revb,excepted_endpoints,24
mbm_port_1ghz_revb,exceptions,7
mbm_port_1ghz_revb,hold_slack_ns,0.019534
mbm_port_1ghz_revb,max_delays_ns,1.66
mbm_port_1ghz_revb,period_ns,1
mbm_port_1ghz_revb,power_mw,32.8452
mbm_port_1ghz_revb,setup_slack_ns,0.023772
mbm_port_1ghz_revb,synth_cells,18085
mbm_port_1ghz_revb,timed_endpoints,22292
mbm_port_1ghz_revb,wire_length_um,182982
mbm_port_revb,bench_dispatch_flits_per_cycle,2
mbm_port_revb,bench_empty_queue_latency_cycles,5
mbm_port_revb,bench_reply_slot_return_cycles,3
mbm_port_revb,cell_area_um2,3476.05
mbm_port_revb,core_area_um2,11512.4
mbm_port_revb,die_area_um2,12515.5
mbm_port_revb,excepted_endpoints,24
mbm_port_revb,exceptions,7
mbm_port_revb,hold_slack_ns,0.015031
mbm_port_revb,max_delays_ns,1.771
mbm_port_revb,period_ns,1.111
mbm_port_revb,power_mw,29.6673
mbm_port_revb,setup_slack_ns,0.013659
mbm_port_revb,synth_cells,17167
mbm_port_revb,timed_endpoints,22292
mbm_port_revb,wire_length_um,188036
mbm_top,bench_dispatch_flits_per_cycle,2
mbm_top,bench_empty_queue_latency_cycles,5
mbm_top,bench_reply_slot_return_cycles,3
mbm_top,cell_area_um2,5139.04
mbm_top,core_area_um2,143055
mbm_top,die_area_um2,144958
mbm_top,excepted_endpoints,1814
mbm_top,exceptions,10
mbm_top,hold_slack_ns,0.008703
mbm_top,max_delays_ns,1.111
mbm_top,multicycles,3
mbm_top,period_ns,1.111
mbm_top,power_mw,248.312
mbm_top,setup_slack_ns,0.030324
mbm_top,synth_cells,18048
mbm_top,timed_endpoints,33064
mbm_top,wire_length_um,849785
mbm_top_1ghz,bench_dispatch_flits_per_cycle,2
mbm_top_1ghz,bench_empty_queue_latency_cycles,5
mbm_top_1ghz,bench_reply_slot_return_cycles,3
mbm_top_1ghz,cell_area_um2,5121.25
mbm_top_1ghz,core_area_um2,143055
mbm_top_1ghz,die_area_um2,144958
mbm_top_1ghz,excepted_endpoints,1814
mbm_top_1ghz,exceptions,10
mbm_top_1ghz,hold_slack_ns,0.008109
mbm_top_1ghz,max_delays_ns,1
mbm_top_1ghz,multicycles,3
mbm_top_1ghz,period_ns,1
mbm_top_1ghz,power_mw,275.247
mbm_top_1ghz,setup_slack_ns,0.000231
mbm_top_1ghz,synth_cells,18082
mbm_top_1ghz,timed_endpoints,33064
mbm_top_1ghz,wire_length_um,854102
mbm_top_1ghz_revb,bench_dispatch_flits_per_cycle,2
mbm_top_1ghz_revb,bench_empty_queue_latency_cycles,5
mbm_top_1ghz_revb,bench_reply_slot_return_cycles,3
mbm_top_1ghz_revb,cell_area_um2,5195.99
mbm_top_1ghz_revb,core_area_um2,143055
mbm_top_1ghz_revb,die_area_um2,144958
mbm_top_1ghz_revb,excepted_endpoints,1814
mbm_top_1ghz_revb,exceptions,10
mbm_top_1ghz_revb,hold_slack_ns,0.008032
mbm_top_1ghz_revb,max_delays_ns,1
mbm_top_1ghz_revb,multicycles,3
mbm_top_1ghz_revb,period_ns,1
mbm_top_1ghz_revb,power_mw,275.787
mbm_top_1ghz_revb,setup_slack_ns,0.005698
mbm_top_1ghz_revb,synth_cells,18082
mbm_top_1ghz_revb,timed_endpoints,33064
mbm_top_1ghz_revb,wire_length_um,923976
mbm_top_revb,bench_dispatch_flits_per_cycle,2
mbm_top_revb,bench_empty_queue_latency_cycles,5
mbm_top_revb,bench_reply_slot_return_cycles,3
mbm_top_revb,cell_area_um2,5234.18
mbm_top_revb,core_area_um2,143055
mbm_top_revb,die_area_um2,144958
mbm_top_revb,excepted_endpoints,1814
mbm_top_revb,exceptions,10
mbm_top_revb,hold_slack_ns,0.008718
mbm_top_revb,max_delays_ns,1.111
mbm_top_revb,multicycles,3
mbm_top_revb,period_ns,1.111
mbm_top_revb,power_mw,248.906
mbm_top_revb,setup_slack_ns,0.030841
mbm_top_revb,synth_cells,18048
mbm_top_revb,timed_endpoints,33064
mbm_top_revb,wire_length_um,913654
