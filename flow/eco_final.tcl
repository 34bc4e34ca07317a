# Filler back in the gaps, last checks, and the ECO's final database, DEF and netlists
source flow/setup.tcl
set ::clock_tree_built 1
load_stage eco_route

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins
check_port_buffers

drt::check_drc -output_file $report_dir/eco_final_drc.rpt
set drc_channel [open $report_dir/eco_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
close $drc_channel
puts "Design rule violations: $violations"
if {$violations > 0} { fail "$violations design rule violations, see $report_dir/eco_final_drc.rpt" }

save_stage final 1
set physical_only [list TAPCELL_ASAP7_75t_L {*}$filler_cells]
write_verilog -remove_cells $physical_only $build_dir/final.v

# The equivalence proof compares functional mode, so its copy of the netlist has no scan_out ports. They are
# removed in memory only, after the database is written.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  odb::dbBTerm_destroy $bterm
  incr removed
}
if {$removed != $scan_chains} { fail "found $removed scan_out ports for $scan_chains chains" }
write_verilog -remove_cells $physical_only $build_dir/final_functional.v
