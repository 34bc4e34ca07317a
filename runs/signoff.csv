name,figure,value
ocarina_frc-base,bench_lane_scanline_cycles,265
ocarina_frc-base,cell_area_um2,17273.8
ocarina_frc-base,core_area_um2,71261.1
ocarina_frc-base,die_area_um2,73633.3
ocarina_frc-base,excepted_endpoints,778
ocarina_frc-base,exceptions,18
ocarina_frc-base,hold_slack_ns,0.012589
ocarina_frc-base,max_delays_ns,26.5
ocarina_frc-base,period_ns,1.25
ocarina_frc-base,power_mw,134.241
ocarina_frc-base,setup_slack_ns,0.137752
ocarina_frc-base,synth_cells,100320
ocarina_frc-base,timed_endpoints,95204
ocarina_frc-base,wire_length_um,970796
ocarina_frc-eco,bench_lane_scanline_cycles,265
ocarina_frc-eco,cell_area_um2,17445.9
ocarina_frc-eco,core_area_um2,71261.1
ocarina_frc-eco,die_area_um2,73633.3
ocarina_frc-eco,excepted_endpoints,782
ocarina_frc-eco,exceptions,18
ocarina_frc-eco,hold_slack_ns,0.011954
ocarina_frc-eco,max_delays_ns,26.5
ocarina_frc-eco,period_ns,1.25
ocarina_frc-eco,power_mw,134.628
ocarina_frc-eco,setup_slack_ns,0.133558
ocarina_frc-eco,synth_cells,95336
ocarina_frc-eco,timed_endpoints,95444
ocarina_frc-eco,wire_length_um,972355
ocarina_frc-fast,bench_lane_scanline_cycles,265
ocarina_frc-fast,cell_area_um2,16740.7
ocarina_frc-fast,core_area_um2,71261.1
ocarina_frc-fast,die_area_um2,73633.3
ocarina_frc-fast,excepted_endpoints,778
ocarina_frc-fast,exceptions,18
ocarina_frc-fast,hold_slack_ns,0.012431
ocarina_frc-fast,max_delays_ns,26
ocarina_frc-fast,period_ns,1
ocarina_frc-fast,power_mw,149.849
ocarina_frc-fast,setup_slack_ns,0.064337
ocarina_frc-fast,synth_cells,92052
ocarina_frc-fast,timed_endpoints,95188
ocarina_frc-fast,wire_length_um,932260
ocarina_frc-fast-eco,bench_lane_scanline_cycles,265
ocarina_frc-fast-eco,cell_area_um2,16783.4
ocarina_frc-fast-eco,core_area_um2,71261.1
ocarina_frc-fast-eco,die_area_um2,73633.3
ocarina_frc-fast-eco,excepted_endpoints,782
ocarina_frc-fast-eco,exceptions,18
ocarina_frc-fast-eco,hold_slack_ns,0.01229
ocarina_frc-fast-eco,max_delays_ns,26
ocarina_frc-fast-eco,period_ns,1
ocarina_frc-fast-eco,power_mw,149.979
ocarina_frc-fast-eco,setup_slack_ns,0.037736
ocarina_frc-fast-eco,synth_cells,91786
ocarina_frc-fast-eco,timed_endpoints,95444
ocarina_frc-fast-eco,wire_length_um,943592
ocarina_frc-lp,bench_lane_scanline_cycles,265
ocarina_frc-lp,cell_area_um2,17758.1
ocarina_frc-lp,core_area_um2,71261.1
ocarina_frc-lp,die_area_um2,73633.3
ocarina_frc-lp,excepted_endpoints,778
ocarina_frc-lp,exceptions,18
ocarina_frc-lp,hold_slack_ns,0.00915
ocarina_frc-lp,max_delays_ns,26.5
ocarina_frc-lp,period_ns,1.25
ocarina_frc-lp,power_mw,102.635
ocarina_frc-lp,setup_slack_ns,0.121078
ocarina_frc-lp,synth_cells,96536
ocarina_frc-lp,timed_endpoints,95674
ocarina_frc-lp,wire_length_um,953128
ocarina_frc-lp-metal-eco,bench_lane_scanline_cycles,265
ocarina_frc-lp-metal-eco,cell_area_um2,17758.1
ocarina_frc-lp-metal-eco,core_area_um2,71261.1
ocarina_frc-lp-metal-eco,die_area_um2,73633.3
ocarina_frc-lp-metal-eco,excepted_endpoints,782
ocarina_frc-lp-metal-eco,exceptions,18
ocarina_frc-lp-metal-eco,hold_slack_ns,0.00915
ocarina_frc-lp-metal-eco,max_delays_ns,26.5
ocarina_frc-lp-metal-eco,period_ns,1.25
ocarina_frc-lp-metal-eco,power_mw,102.648
ocarina_frc-lp-metal-eco,setup_slack_ns,0.121118
ocarina_frc-lp-metal-eco,synth_cells,118702
ocarina_frc-lp-metal-eco,timed_endpoints,95682
ocarina_frc-lp-metal-eco,wire_length_um,959360
ocarina_frc-metal-eco,bench_lane_scanline_cycles,265
ocarina_frc-metal-eco,cell_area_um2,17214.8
ocarina_frc-metal-eco,core_area_um2,71261.1
ocarina_frc-metal-eco,die_area_um2,73633.3
ocarina_frc-metal-eco,excepted_endpoints,782
ocarina_frc-metal-eco,exceptions,18
ocarina_frc-metal-eco,hold_slack_ns,0.012716
ocarina_frc-metal-eco,max_delays_ns,26.5
ocarina_frc-metal-eco,period_ns,1.25
ocarina_frc-metal-eco,power_mw,134.885
ocarina_frc-metal-eco,setup_slack_ns,0.150677
ocarina_frc-metal-eco,synth_cells,121086
ocarina_frc-metal-eco,timed_endpoints,95572
ocarina_frc-metal-eco,wire_length_um,947773
ocarina_frc-spare,bench_lane_scanline_cycles,265
ocarina_frc-spare,cell_area_um2,17214.8
ocarina_frc-spare,core_area_um2,71261.1
ocarina_frc-spare,die_area_um2,73633.3
ocarina_frc-spare,excepted_endpoints,778
ocarina_frc-spare,exceptions,18
ocarina_frc-spare,hold_slack_ns,0.012662
ocarina_frc-spare,max_delays_ns,26.5
ocarina_frc-spare,period_ns,1.25
ocarina_frc-spare,power_mw,134.872
ocarina_frc-spare,setup_slack_ns,0.150677
ocarina_frc-spare,synth_cells,93261
ocarina_frc-spare,timed_endpoints,95564
ocarina_frc-spare,wire_length_um,942628
