run,name,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
001,synthesis,synthesis,,,,,,10592
002,placement_resizable_flops,global placement,-263.0,-235725,,,,
003,placement_fixed_flops,detailed placement,-1.9,-6.1,,,,11620
004,full_flow_to_placement,detailed placement,2.2,0,,,,11417
005,floorplan_check_bad_input,floorplan check,,,,,,
006,four_state_after_reset,four-state simulation,,,,,,
007,slvt_share,SLVT share check,,,,,,
008,scan_and_first_tree,clock tree,3.7,0,-69.0,,,
009,gate_aware_chains,clock tree,1.9,0,9.6,,,
010,global_route_overflow,global route,-366.9,-45164,-88.4,1306,,
011,budgets_after_parasitics,global route,,,-80.2,,,
012,release_build,detailed route (stopped),-13.9,-97.6,-11.9,0,,
013,macro_pins_on_track,floorplan check,,,,,,
014,tree_after_track_fix,clock tree,-0.8,-0.8,7.8,,,
015,hold_delay_cells,clock tree,-0.8,-0.8,8.9,,,
016,release_routed,detailed route,136.5,0,-46.8,0,0,32115
017,routed_signoff,sign-off (not finished),-4.3,-4.3,-20.7,0,,32115
018,tree_balance,clock tree,1.4,,8.9,,,
019,release_build,sign-off,-168.0,-512.6,-15.6,0,0,31754
020,eco_extraction,ECO (stopped in its detailed route),5.1,0,0.0,,,
021,shift_reset_assertion,scan shift simulation,,,,,,
022,clock_eco,ECO repair (scratch; before routing),10.2,,3.0,,,
023,eco_route,ECO detailed route (stopped at 70% of its first pass),10.2,,3.0,,2260647,
024,release_signoff,sign-off (SIGNOFF OPEN),-168.0,-512.6,-15.6,0,0,31754
025,eco_own_extraction,ECO detailed route (stopped at 30% of its first pass),10.2,,3.0,,6177,
026,grt_clock_eco,global route with repairs (stopped by EST-0104),-65.7,,-18.1,0,,
027,clock_tree_design,clock trees (trial C on run 019's placement; tree only),,,,,,
028,route_memory,detailed route at 7 threads (stopped at 20% of its first pass),,,,,,
029,closure_build,global route (three repair rounds),1.0,0.0,9.5,0,,
030,eco_route_trial,ECO detailed route in a session of its own (stopped at 20% of its first pass),,,,,,
031,signoff_run029,sign-off of run 029 (timing groups; audit not read),-15.4,,-1.6,,,
032,closure_build_eco,detailed route (before the ECO round; sign-off timing groups),-2.2,,-0.5,0,0,
032,closure_build_eco,ECO round detailed route (clean; not judged),,,,0,0,
032,closure_build_eco,final stage after the ECO round (own extraction),6.9,0.0,-11.1,,0,
033,eco_estimates,ECO round detailed route (clean),,,,0,0,
033,eco_estimates,final stage after the ECO round (own extraction),11.6,0.0,3.6,,0,
033,eco_estimates,whole sign-off run of the final database (make signoff; electrical open),9.3,0.0,3.6,0,0,14104.0
033,eco_estimates,final stage with flavour swaps (signoff --only slack electrical equiv drc lvs routing),9.3,0.0,3.6,0,0,
034,threshold_rounds,revision B round 1 with full route (own extraction after final swaps; not used),-15.4,,-2.2,0,0,
034,threshold_rounds,threshold round trial on revision A first route (own extraction),12.4,0.0,-1.7,,,
034,threshold_rounds,whole sign-off revision A (make signoff-a; SIGNOFF PASS),9.3,0.0,3.6,0,0,14104.0
034,threshold_rounds,revision B round 1 threshold swaps (own extraction),8.3,0.0,3.6,,,
034,threshold_rounds,whole sign-off revision B (signoff.sh b; SIGNOFF PASS),6.0,0.0,3.6,0,0,14104.0
035,release_clean_clone,whole sign-off revision A (make signoff; SIGNOFF FAIL: slack removal shift, slew 2 pins),12.2,0.0,-14.5,0,0,14191.1
035,release_clean_clone,whole sign-off revision B (make signoff; SIGNOFF FAIL: slack removal shift, slew 2 pins),8.3,0.0,-14.5,0,0,14191.1
036,reset_slew_fix,sign-off timing groups revision A (parasitics slack electrical; no whole run),11.3,0.0,7.4,0,0,
036,reset_slew_fix,sign-off timing groups revision B (parasitics slack electrical; no whole run),10.3,0.0,7.4,0,0,
037,release,whole sign-off revision A (make signoff from a clean clone; SIGNOFF PASS 28 passed),11.3,0.0,7.4,0,0,14576.0
037,release,whole sign-off revision B (make signoff from a clean clone; SIGNOFF PASS 29 passed),10.3,0.0,7.4,0,0,14576.0
038,release_latency_build,sign-off timing and layout groups revision A (parasitics slack electrical placement macros grid routing power ir; no whole run),11.9,0.0,2.6,0,0,14927.1
038,release_latency_build,sign-off groups revision B (parasitics slack electrical frozen; goals asked without the bench; no whole run),10.0,0.0,2.6,0,0,14927.1
039,clock_tree_build,whole sign-off revision A (make signoff from a clean clone of d74bd28; SIGNOFF FAIL 27 passed; clocks failed: port skew 97.1 ps),10.5,0.0,4.6,0,0,14915.6
039,clock_tree_build,whole sign-off revision B (make signoff from a clean clone of d74bd28; SIGNOFF FAIL 28 passed; clocks failed: port skew 97.1 ps),9.1,0.0,4.6,0,0,14915.6
040,release_build,global-route clock ECO (clean clone of 9d9b480; stopped in the global-route stage: two gate copies 72.9 ps after the mean),,,,0,,
041,release_build,whole sign-off revision A (3b362bd; synthesis and placement of run 040; SIGNOFF FAIL 27 passed; clocks failed: port skew 59.4 ps),11.6,0.0,6.1,0,0,14849.2
041,release_build,whole sign-off revision B (3b362bd; SIGNOFF FAIL 28 passed; clocks failed: port skew 59.4 ps against 56.8),5.3,0.0,6.1,0,0,14849.2
042,eco_clock_swaps,whole sign-off revision A (797465f from the ECO stage on run 041's routes; SIGNOFF PASS 28 passed; port skew 49.5 ps),10.8,0.0,6.1,0,0,14849.2
042,eco_clock_swaps,whole sign-off revision B (797465f; SIGNOFF PASS 29 passed; port skew 49.5 ps against 56.8),6.1,0.0,6.1,0,0,14849.2
043,release_build,whole sign-off revision A (clean clone of be2d309; SIGNOFF PASS 28 passed; port skew 49.8 ps),8.4,0.0,6.2,0,0,14849.2
043,release_build,whole sign-off revision B (clean clone of be2d309; SIGNOFF PASS 29 passed; port skew 49.8 ps against 56.8),5.9,0.0,6.2,0,0,14849.2
044,launch_copies_build,whole sign-off revision B (clean clone of 0e46df2; SIGNOFF FAIL frozen: clock_tree 2 changes; stopped before the verdicts),,,,0,0,
045,eco_clock_paths,whole sign-off revision A (1548a40 from the ECO stage on run 044's routes; SIGNOFF PASS 28 passed; port skew 43.1 ps),10.9,0.0,3.6,0,0,14898.5
045,eco_clock_paths,whole sign-off revision B (1548a40; SIGNOFF PASS 29 passed; port skew 43.1 ps against 56.8),5.5,0.0,3.6,0,0,14898.5
