run,name,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
001,synthesis,synthesis,,,,,,10592
002,placement_resizable_flops,global placement,-263.0,-235725,,,,
003,placement_fixed_flops,detailed placement,-1.9,-6.1,,,,11620
004,full_flow_to_placement,detailed placement,2.2,0,,,,11417
005,floorplan_check_bad_input,floorplan check,,,,,,
006,four_state_after_reset,four-state simulation,,,,,,
007,slvt_share,SLVT share check,,,,,,
