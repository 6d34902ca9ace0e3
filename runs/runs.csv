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
006_four_threads,synthesis,-2,,,,,64381,21767,
006_four_threads,place,26.9,0.0,-10.4,,,69315,23559,67.0
006_four_threads,cts,11.8,0.0,15.0,,,76114,24279,69.1
006_four_threads,global_route,8.3,0.0,15.0,0,,77667,24421,69.5
006_four_threads,route,21.9,0.0,13.2,0,0,77667,24421,69.5
006_four_threads_signoff,route,16.8,0.0,12.9,0,0,77667,24421,69.5
007_landed_rtl,synthesis,0,,,,,66271,22155,
007_landed_rtl,place,8.6,0.0,-10.1,,,71372,24004,67.0
007_landed_rtl,cts,0.4,0.0,15.0,,,77232,24579,68.6
007_landed_rtl,global_route,6.1,0.0,15.0,0,,78003,24653,68.8
007_landed_rtl,route,8.3,0.0,13.6,0,0,78003,24653,68.8
008_landed_rtl,synthesis,-20,,,,,66383,22163,
008_landed_rtl,place,40.5,0.0,-6.5,,,72306,24077,67.1
008_landed_rtl,cts,0.4,0.0,13.3,,,78118,24650,68.7
008_landed_rtl,global_route,32.8,0.0,15.0,0,,79481,24780,69.1
008_landed_rtl,route,41.0,0.0,13.9,0,0,79481,24780,69.1
008_landed_rtl_signoff,route,53.1,0.0,12.7,0,0,79481,24780,69.1
009_scan_enable_eco,eco,41.0,0.0,13.9,0,0,79483,24780,69.1
009_scan_enable_eco_signoff,eco,53.1,0.0,12.7,0,0,79483,24780,69.1
010_reset_without_bypass,synthesis,,,,,,64866,22038,
010_reset_without_bypass,route,25.9,0.0,12.9,0,0,77067,24577,68.9
010_reset_without_bypass,eco,25.4,0.0,10.0,0,0,77069,24577,68.9
010_reset_without_bypass_signoff,eco,36.1,0.0,9.7,0,0,77069,24577,68.9
011_clock_and_grid,synthesis,-2,,,,,64170,21996,
011_clock_and_grid,place,39.6,0.0,-6.5,,,70536,23926,67.1
011_clock_and_grid,cts,9.0,0.0,15.0,,,76099,24473,68.6
011_clock_and_grid,global_route,9.0,0.0,15.0,0,,77213,24577,68.9
011_clock_and_grid,route,11.4,0.0,12.4,0,0,77213,24577,68.9
011_clock_and_grid,eco,11.4,0.0,12.4,0,0,77224,24578,68.9
014_scan_flop_sizing,place,17.6,0.0,-6.3,,,69829,23922,67.1
014_scan_flop_sizing,cts,5.2,0.0,15.0,,,75723,24466,68.6
014_scan_flop_sizing,global_route,17.6,0.0,15.0,0,,76580,24583,68.9
014_scan_flop_sizing,route,26.3,0.0,13.1,0,0,76580,24583,68.9
014_scan_flop_sizing,eco,26.3,0.0,13.1,0,0,76580,24583,68.9
017_release_signoff,synthesis,-15,,,,,61958,21847,
017_release_signoff,place,21.9,0.0,-6.0,,,67857,23756,66.6
017_release_signoff,cts,0.9,0.0,15.0,,,73256,24280,68.1
017_release_signoff,global_route,52.1,0.0,15.0,0,,73947,24374,68.4
017_release_signoff,route,55.2,0.0,12.3,0,0,73947,24374,68.4
017_release_signoff,eco,55.2,0.0,12.3,0,0,73926,24374,68.4
017_release_signoff_signoff,eco,68.9,0.0,12.2,0,0,73926,24374,68.9
019_eight_thread_layout,place,26.4,0.0,-6.4,,,87039,27881,67.4
019_eight_thread_layout,cts,10.1,0.0,15.0,,,94613,28638,69.2
019_eight_thread_layout,global_route,22.7,0.0,15.0,0,,95675,28737,69.4
019_eight_thread_layout,route,30.3,0.0,12.7,0,0,95675,28737,69.4
019_eight_thread_layout,eco,30.3,0.0,12.7,0,0,95676,28737,69.4
019_eight_thread_layout_signoff,eco,38.8,0.0,12.2,0,0,95643,28737,70.0
021_release_1_1_hron_mmu8,place,18.0,0.0,-6.2,,,87107,27881,67.4
021_release_1_1_hron_mmu8,cts,18.6,0.0,15.0,,,94946,28658,69.3
021_release_1_1_hron_mmu8,global_route,15.6,0.0,15.0,0,,96174,28776,69.5
021_release_1_1_hron_mmu8,route,35.3,0.0,8.5,0,0,96174,28776,69.5
021_release_1_1_hron_mmu8,eco,38.1,0.0,15.3,0,0,98370,28949,70.0
021_release_1_1_hron_mmu8_signoff,eco,40.8,0.0,14.7,0,0,98337,28949,70.5
022_ci_two_levels_hron_mmu8,eco,38.1,0.0,15.3,0,0,98370,28949,70.0
022_ci_two_levels_hron_mmu,eco,55.2,0.0,12.3,0,0,73951,24375,68.4
023_eco1_first_stage,eco1,34.3,0.0,15.3,0,0,99574,29044,70.2
024_eco1_held_repair,eco1,34.3,0.0,15.2,0,0,98491,28960,70.0
026_release_1_2_signoff,signoff,40.7,0.0,10.4,0,0,98458,,70.5
027_release_1_2,signoff,40.7,0.0,10.4,0,0,98458,,70.5
028_ci_release_1_2,ci,,,,,,,,
029_eco1_bench_and_signoff,signoff,40.7,0.0,10.4,0,0,98458,,70.5
030_release_1_2_rerun,signoff,40.7,0.0,10.4,0,0,98458,,70.5
031_ci_5300c40,ci,,,,,,,,
032_hold_census_and_gap,analysis,,,,,,,,
033_layout2_leaf_order,place,31.0,0.0,-5.9,,,86836,27881,67.4
033_layout2_leaf_order,cts,11.1,0.0,6.5,,,90328,28324,68.4
033_layout2_leaf_order,global_route,26.5,0.0,8.1,0,,90957,28393,68.6
033_layout2_leaf_order,route,45.2,0.0,6.9,0,0,90957,28393,68.6
033_layout2_leaf_order,eco,45.2,0.0,10.5,0,0,91127,28406,68.6
033_layout2_leaf_order_signoff,eco,55.8,0.0,10.3,0,0,91094,28406,
034_layout2_delay_cells,place,31.0,0.0,-5.9,,,86836,27881,67.4
034_layout2_delay_cells,cts,21.8,0.0,7.5,,,89164,28231,68.2
034_layout2_delay_cells,global_route,28.3,0.0,8.8,0,,89916,28275,68.3
034_layout2_delay_cells,route,31.1,0.0,8.4,0,0,89916,28275,68.3
034_layout2_delay_cells,eco,31.1,0.0,8.4,0,0,89935,28276,68.3
034_layout2_delay_cells_signoff,eco,43.1,0.0,8.3,0,0,89902,28276,
035_control_bench_faults,function,,,,,,,,
036_clean_signoff_four_layout2,signoff,43.1,0.0,8.3,0,0,89902,28276,68.8
037_ci_second_layout,ci,,,,,,,,
038_release_1_3,signoff,43.1,0.0,8.3,0,0,89902,28276,68.8
039_repair_as_eco_hron_mmu8_eco2,eco,-571.1,-112891.3,8.4,,,91864,28468,68.8
039_repair_as_eco_hron_mmu_eco1,eco_routed,-738.5,-164776.0,11.4,,,75835,24553,68.9
040_repaired_hron_mmu8_eco2,signoff,35.8,0.0,10.4,0,0,90059,28278,68.9
040_repaired_hron_mmu_eco1,signoff,81.0,0.0,11.2,0,0,75061,24456,69.1
041_ci_repaired_levels,ci,,,,,,,,
042_release_1_4_hron_mmu8_eco2,signoff,35.8,0.0,10.4,0,0,90059,28278,68.9
042_release_1_4_hron_mmu_eco1,signoff,81.0,0.0,11.2,0,0,75061,24456,69.1
043_eco_hron_mmu8_eco3,eco,-1105.4,-177442.0,10.5,,,91038,28394,68.6
043_layout_hron_mmu8_eco3,final,68.0,0.0,8.8,0,0,89201,28291,68.4
043_layout_hron_mmu_eco2,final,48.1,0.0,12.5,0,0,76708,24546,68.8
044_signoff_hron_mmu8_eco3,signoff,71.9,0.0,8.5,0,0,89168,28291,68.4
044_signoff_hron_mmu_eco2,signoff,56.7,0.0,12.3,0,0,76683,24546,68.8
045_ci_release_1_5,ci,,,,,,,,
046_release_1_5_hron_mmu8_eco3,signoff,71.9,0.0,8.5,0,0,89168,28291,68.4
046_release_1_5_hron_mmu_eco2,signoff,56.7,0.0,12.3,0,0,76683,24546,68.8
047_ci_three_lanes,ci,,,,,,,,
048_eco_hron_mmu8_eco4,eco,-1354.3,-298825.3,5.7,,,90194,28394,68.6
048_layout_hron_mmu8_eco4,final,21.7,0.0,8.0,0,0,90215,28232,68.2
048_layout_hron_mmu_eco3,final,17.6,0.0,12.7,0,0,75043,24420,68.5
049_signoff_hron_mmu8_eco4,signoff,29.5,0.0,8.0,0,0,90182,28232,68.7
049_signoff_hron_mmu_eco3,signoff,36.1,0.0,12.1,0,0,75018,24420,68.5
