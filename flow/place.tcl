# Global placement
source flow/setup.tcl
load_stage scan_swap

global_placement -timing_driven -density $place_density

# Spares of an ECO-ready layout
if {[info exists spare_general]} {
  source flow/spares.tcl
}

estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_wns.txt
report_tns > $report_dir/place_tns.txt
report_checks -path_delay max -group_path_count 5 > $report_dir/place_paths.txt

save_stage place
