name,figure,value
athabasca,bench_cycles_per_task,5
athabasca,bench_launch_latency_cycles,6
athabasca,bench_launch_latency_queued_cycles,10
athabasca,cell_area_um2,14898.5
athabasca,core_area_um2,60857.7
athabasca,die_area_um2,63839.5
athabasca,excepted_endpoints,492
athabasca,exceptions,16
athabasca,hold_slack_ns,0.003642
athabasca,max_delays_ns,11.176
athabasca,period_ns,1.176
athabasca,power_mw,158.848
athabasca,setup_slack_ns,0.010855
athabasca,synth_cells,80293
athabasca,timed_endpoints,89077
athabasca,wire_length_um,1.3777e+06
athabasca-880,bench_cycles_per_task,5
athabasca-880,bench_launch_latency_cycles,6
athabasca-880,bench_launch_latency_queued_cycles,10
athabasca-880,cell_area_um2,14898.5
athabasca-880,core_area_um2,60857.7
athabasca-880,die_area_um2,63839.5
athabasca-880,eco_touched_pct,0.11702
athabasca-880,excepted_endpoints,492
athabasca-880,exceptions,16
athabasca-880,hold_slack_ns,0.003642
athabasca-880,max_delays_ns,11.136
athabasca-880,period_ns,1.136
athabasca-880,power_mw,161.991
athabasca-880,setup_slack_ns,0.005519
athabasca-880,synth_cells,80293
athabasca-880,timed_endpoints,89077
athabasca-880,wire_length_um,1.3777e+06
