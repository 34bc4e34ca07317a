# Electrical repair and detailed placement
source flow/setup.tcl
load_stage scan_stitch

# Port buffers
# Every port that switches gets a buffer of its own. The scan enable and test mode ports, which the
# constraints hold by case analysis, already drive the roots of their trees.
buffer_ports -inputs -outputs

# Timing repair takes out a buffer whose port could drive the loads alone, which the sign-off refuses, so
# every buffer on a port's net is held from here on.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr held
  }
}
puts "Port buffers held: $held"

# Spare flops, now links of their chains, are held too, so that no repair resizes one.
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design

# Ordering recurrences
# The ECO adds a tie-break level to every ordering compare and may not move the clock tree or macros, so
# repair gives the recurrences a share of the period in hand. During repair a delay limit holds that share
# back on every path that starts or ends at their registers, ends at the read address and enable of a lane's
# tables, or runs from the lane's stage registers to the write port. It is removed again before the reports,
# which time against the constraints alone.
set recurrences [get_cells {u_back_end.g_lane*.u_lane.u_insert.* u_back_end.g_lane*.u_lane.u_window.* u_back_end.g_lane*.u_lane.u_sort.u_merge.*}]
set stages [get_cells u_back_end.g_lane*.u_lane.stage_*]
set table_reads [get_pins {u_back_end.g_lane*.u_lane.u_table_*.u_macro/addr_in* u_back_end.g_lane*.u_lane.u_table_*.u_macro/ce_in}]
set table_writes [get_pins {u_back_end.g_lane*.u_lane.u_table_*.u_macro/wd_in* u_back_end.g_lane*.u_lane.u_table_*.u_macro/we_in}]
if {![llength $recurrences] || ![llength $stages] || ![llength $table_reads] || ![llength $table_writes]} {
  fail "no recurrence registers or table pins found"
}
set recurrence_budget [expr {(1.0 - $recurrence_margin) * [get_property [get_clocks core_clk] period]}]
set_max_delay $recurrence_budget -from $recurrences
set_max_delay $recurrence_budget -to $recurrences
set_max_delay $recurrence_budget -to $table_reads
set_max_delay $recurrence_budget -from $stages -to $table_writes
repair_timing -setup
unset_path_exceptions -from $recurrences
unset_path_exceptions -to $recurrences
unset_path_exceptions -to $table_reads
unset_path_exceptions -from $stages -to $table_writes

detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
check_port_buffers

estimate_parasitics -placement
report_worst_slack -max > $report_dir/detail_place_wns.txt
report_tns > $report_dir/detail_place_tns.txt
report_worst_slack -min > $report_dir/detail_place_hold.txt
report_checks -path_delay max -group_path_count 5 > $report_dir/detail_place_paths.txt
report_design_area > $report_dir/detail_place_area.txt
source flow/loop_slack.tcl

# SLVT share, held to 28% of the cells at sign-off
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "SLVT share: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt_share}]]
if {$slvt_share > $slvt_place_limit} {
  fail [format "SLVT share %.1f%% is over the %.0f%% that placement may take" [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_place_limit}]]
}

save_stage detail_place 1
