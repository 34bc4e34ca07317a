# The spliced metal-only ECO: last checks, timing on extracted wires, and its database and netlists
source flow/setup.tcl
set ::clock_tree_built 1

read_views
read_libraries
read_def $build_dir/spliced.def
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]

check_placement -verbose
check_supply_pins
check_port_buffers

drt::check_drc -output_file $report_dir/metal_final_drc.rpt
set drc_channel [open $report_dir/metal_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
close $drc_channel
puts "Design rule violations: $violations"
if {$violations > 0} { fail "$violations design rule violations, see $report_dir/metal_final_drc.rpt" }

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/metal_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/metal_final.spef
}
report_corner_timing metal_final
report_checks -path_delay max -group_path_count 5 > $report_dir/metal_final_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/metal_final_hold_paths.txt
set spares [get_cells -quiet [lmap line [split [string trim [exec cat $report_dir/spares_used.txt]] \n] { lindex $line 1 }]]
report_checks -path_delay max -through [get_pins -of_objects $spares] -group_path_count 10 \
  > $report_dir/metal_final_spare_paths.txt
report_checks -path_delay min -through [get_pins -of_objects $spares] -group_path_count 10 \
  > $report_dir/metal_final_spare_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/metal_final_electrical.txt

# The DEF is the spliced one, byte for byte, so that the wiring check compares what the router wrote.
write_db $build_dir/final.odb
file copy -force $build_dir/spliced.def $build_dir/final.def
set physical_only [list TAPCELL_ASAP7_75t_L {*}$filler_cells]
write_verilog -remove_cells $physical_only $build_dir/final.v

# Proof copy
# The proof pairs registers by name, so its copy of the netlist gives the four spare flops that took the new
# registers the names of the ECO synthesis (reports/register_map.txt), and has no scan_out ports. Both are
# changed in memory only, after the database is written.
set channel [open $report_dir/register_map.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line register spare
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} { fail "no spare $spare for $register" }
  $inst rename $register
}
close $channel
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  odb::dbBTerm_destroy $bterm
  incr removed
}
if {$removed != $scan_chains} { fail "found $removed scan_out ports for $scan_chains chains" }
write_verilog -remove_cells $physical_only $build_dir/final_functional.v
