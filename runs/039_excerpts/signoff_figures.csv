# runs/signoff.csv as run 039's sign-off runs wrote it in the release clone (--record); not the repository's runs/signoff.csv, which stays release 1.0's since both verdicts were SIGNOFF FAIL
name,figure,value
athabasca,bench_cycles_per_task,5
athabasca,bench_launch_latency_cycles,6
athabasca,bench_launch_latency_queued_cycles,10
athabasca,cell_area_um2,14915.6
athabasca,core_area_um2,60857.7
athabasca,die_area_um2,63839.5
athabasca,excepted_endpoints,492
athabasca,exceptions,16
athabasca,hold_slack_ns,0.004576
athabasca,max_delays_ns,11.176
athabasca,period_ns,1.176
athabasca,power_mw,158.756
athabasca,setup_slack_ns,0.010465
athabasca,synth_cells,79846
athabasca,timed_endpoints,88941
athabasca,wire_length_um,1.37529e+06
athabasca-880,bench_cycles_per_task,5
athabasca-880,bench_launch_latency_cycles,6
athabasca-880,bench_launch_latency_queued_cycles,10
athabasca-880,cell_area_um2,14915.6
athabasca-880,core_area_um2,60857.7
athabasca-880,die_area_um2,63839.5
athabasca-880,eco_touched_pct,0.148851
athabasca-880,excepted_endpoints,492
athabasca-880,exceptions,16
athabasca-880,hold_slack_ns,0.004576
athabasca-880,max_delays_ns,11.136
athabasca-880,period_ns,1.136
athabasca-880,power_mw,161.901
athabasca-880,setup_slack_ns,0.009133
athabasca-880,synth_cells,79846
athabasca-880,timed_endpoints,88941
athabasca-880,wire_length_um,1.37529e+06
