# Global route, timing repair on routed estimates, antenna check
source flow/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# Global route
# Without -allow_congestion the router stops with an error on any overflow that it cannot remove.
set_global_routing_layer_adjustment [join $signal_layers -] $groute_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Timing repair on routed estimates
estimate_parasitics -global_routing
report_corner_timing global_route_before_repair
global_route -start_incremental
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $groute_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose
check_supply_pins

# Antennas
# The kit's LEF states no antenna rules, so on ASAP7 both steps find nothing. They stay for a LEF that has them.
repair_antennas -ratio_margin $antenna_ratio_margin
set antenna_violations [check_antennas -report_file $report_dir/global_route_antennas.txt]
puts "Antenna violations after global route: $antenna_violations"

# Reports
estimate_parasitics -global_routing
report_corner_timing global_route
report_checks -path_delay max -group_path_count 5 > $report_dir/global_route_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/global_route_hold_paths.txt
report_design_area > $report_dir/global_route_area.txt

save_stage global_route
