# Filler cells, last checks, and the final database, DEF and netlist
source flow/setup.tcl
set ::clock_tree_built 1
load_stage detail_route

# Filler
# Decap cells have M1 shapes of their own beside the rails, so the filled layout is checked again below.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins
check_port_buffers

# Design rules on the filled layout
drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_channel [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
close $drc_channel
puts "Design rule violations: $violations"
if {$violations > 0} { fail "$violations design rule violations, see $report_dir/final_drc.rpt" }

save_stage final 1

# Taps, decaps and fillers have no function, so the netlist leaves them out.
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$filler_cells] $build_dir/final.v
