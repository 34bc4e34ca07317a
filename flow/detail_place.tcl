# Electrical repair and detailed placement
source flow/setup.tcl
load_stage scan_stitch

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max > $report_dir/detail_place_wns.txt
report_tns > $report_dir/detail_place_tns.txt
report_worst_slack -min > $report_dir/detail_place_hold.txt
report_checks -path_delay max -group_path_count 5 > $report_dir/detail_place_paths.txt
report_design_area > $report_dir/detail_place_area.txt

# SLVT share, held to 28% of the cells at sign-off
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "SLVT share: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

save_stage detail_place 1
