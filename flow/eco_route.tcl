# Detailed route of the ECO, then timing on extracted parasitics
source flow/setup.tcl
set ::clock_tree_built 1
load_stage eco_place
set_propagated_clock [all_clocks]

detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $droute_iterations -verbose 1

set drc_channel [open $report_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
close $drc_channel
puts "Router violations: $violations"
if {$violations > 0} {
  write_db $build_dir/eco_route_failed.odb
  fail "$violations router violations, see $report_dir/eco_route_drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
save_stage eco_route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_route.spef
}
report_corner_timing eco_route
report_checks -path_delay max -group_path_count 5 > $report_dir/eco_route_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/eco_route_hold_paths.txt
