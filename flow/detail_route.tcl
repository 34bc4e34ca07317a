# Detailed route, then timing on extracted parasitics
source flow/setup.tcl
set ::clock_tree_built 1
load_stage global_route
set_propagated_clock [all_clocks]

# Detailed route
detailed_route -output_drc $report_dir/detail_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $droute_iterations -verbose 1

# Violations and antennas
# The report also lists what the router leaves out of its own count, such as a pin too close to the
# obstruction of an abutting macro. The full design rule check reports those too, so every entry counts here.
set drc_channel [open $report_dir/detail_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
close $drc_channel
puts "Router violations: $violations"
set antenna_violations [check_antennas -report_file $report_dir/detail_route_antennas.txt]
puts "Antenna violations: $antenna_violations"
if {$violations > 0 || $antenna_violations > 0} {
  write_db $build_dir/detail_route_failed.odb
  fail "$violations router and $antenna_violations antenna violations, see $report_dir/detail_route_drc.rpt"
}

# The database and DEF are written before extraction, which drops the router's patches.
save_stage detail_route 1

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detail_route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/detail_route.spef
}
report_corner_timing detail_route
report_clock_latency -digits 1 > $report_dir/detail_route_latency.txt
report_checks -path_delay max -group_path_count 5 > $report_dir/detail_route_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/detail_route_hold_paths.txt
