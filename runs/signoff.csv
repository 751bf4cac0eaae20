name,figure,value
dba_sched,bench_map_cycles,533
dba_sched,cell_area_um2,5102.61
dba_sched,core_area_um2,24153.9
dba_sched,die_area_um2,25552
dba_sched,excepted_endpoints,372
dba_sched,exceptions,12
dba_sched,hold_slack_ns,0.005616
dba_sched,max_delays_ns,11.176
dba_sched,period_ns,1.176
dba_sched,power_mw,41.8563
dba_sched,setup_slack_ns,0.111918
dba_sched,synth_cells,21704
dba_sched,timed_endpoints,35538
dba_sched,wire_length_um,219753
dba_sched-b0,bench_map_cycles,533
dba_sched-b0,cell_area_um2,5102.61
dba_sched-b0,core_area_um2,24153.9
dba_sched-b0,die_area_um2,25552
dba_sched-b0,excepted_endpoints,372
dba_sched-b0,exceptions,12
dba_sched-b0,hold_slack_ns,0.005616
dba_sched-b0,max_delays_ns,11.176
dba_sched-b0,period_ns,1.176
dba_sched-b0,power_mw,41.857
dba_sched-b0,setup_slack_ns,0.112437
dba_sched-b0,synth_cells,21845
dba_sched-b0,timed_endpoints,35540
dba_sched-b0,wire_length_um,220803
dba_sched-c0,bench_map_cycles,533
dba_sched-c0,cell_area_um2,5102.61
dba_sched-c0,core_area_um2,24153.9
dba_sched-c0,die_area_um2,25552
dba_sched-c0,excepted_endpoints,372
dba_sched-c0,exceptions,12
dba_sched-c0,hold_slack_ns,0.005616
dba_sched-c0,max_delays_ns,11.176
dba_sched-c0,period_ns,1.176
dba_sched-c0,power_mw,41.8572
dba_sched-c0,setup_slack_ns,0.11227
dba_sched-c0,synth_cells,21756
dba_sched-c0,timed_endpoints,35544
dba_sched-c0,wire_length_um,220962
dba_sched-compact,bench_map_cycles,533
dba_sched-compact,cell_area_um2,4929.96
dba_sched-compact,core_area_um2,18639.1
dba_sched-compact,die_area_um2,19869.9
dba_sched-compact,excepted_endpoints,372
dba_sched-compact,exceptions,12
dba_sched-compact,hold_slack_ns,0.007427
dba_sched-compact,max_delays_ns,11.176
dba_sched-compact,period_ns,1.176
dba_sched-compact,power_mw,41.865
dba_sched-compact,setup_slack_ns,0.116651
dba_sched-compact,synth_cells,21778
dba_sched-compact,timed_endpoints,35580
dba_sched-compact,wire_length_um,237781
dba_sched-f6,bench_map_cycles,533
dba_sched-f6,cell_area_um2,3888.68
dba_sched-f6,core_area_um2,17428.8
dba_sched-f6,die_area_um2,18621.6
dba_sched-f6,excepted_endpoints,372
dba_sched-f6,exceptions,12
dba_sched-f6,hold_slack_ns,0.007989
dba_sched-f6,max_delays_ns,11.176
dba_sched-f6,period_ns,1.176
dba_sched-f6,power_mw,46.3811
dba_sched-f6,setup_slack_ns,0.182419
dba_sched-f6,synth_cells,18435
dba_sched-f6,timed_endpoints,26722
dba_sched-f6,wire_length_um,210728
dba_sched-g1000,bench_map_cycles,531
dba_sched-g1000,cell_area_um2,5079.1
dba_sched-g1000,core_area_um2,24153.9
dba_sched-g1000,die_area_um2,25552
dba_sched-g1000,excepted_endpoints,372
dba_sched-g1000,exceptions,12
dba_sched-g1000,hold_slack_ns,0.007769
dba_sched-g1000,max_delays_ns,11
dba_sched-g1000,period_ns,1
dba_sched-g1000,power_mw,48.8472
dba_sched-g1000,setup_slack_ns,0.084116
dba_sched-g1000,synth_cells,22164
dba_sched-g1000,timed_endpoints,35514
dba_sched-g1000,wire_length_um,220480
