run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,utilization_pct
001_trial_netlist,synthesis,-63,,,,,74407,24370,
002_first_placement,place,-12.0,-39.1,,,,89466,,68.0
002_first_placement_bist,place,-8.6,-100.0,,,,90411,,68.1
003_macro_clock_leaf,cts,-60.5,-1628.0,5.1,,,95296,,
003_macro_clock_leaf,route,-50.3,-1576.8,6.4,0,0,97529,,
003_macro_clock_parent,cts,-23.8,-477.4,5.1,,,95260,27514,69.4
003_macro_clock_parent,route,-12.7,-122.0,5.5,0,0,97334,27712,69.9
003_macro_clock_parent_bist,route,-180.0,-24484.6,-11.3,0,0,97334,27712,69.9
005_threads_8,place,,,,,,89572,,
005_threads_4,place,,,,,,76278,,
