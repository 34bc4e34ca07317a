# Netlist of the stitched, globally placed design, with and without the scan outputs
source flow/setup.tcl
read_db $build_dir/scan_stitch.odb

set block [ord::get_db_block]
set netlist $::env(NETLIST_FILE)
set functional $::env(FUNCTIONAL_NETLIST_FILE)
file mkdir [file dirname $netlist] [file dirname $functional]

# Taps are physical only and have no function to compare.
set taps {TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $taps $netlist

# The scan_out ports are removed in memory only, so the database stays as stitched. Their AND gates stay in
# the copy with open outputs.
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  odb::dbBTerm_destroy $bterm
  incr removed
}
if {$removed != $scan_chains} {
  fail "found $removed scan_out ports for $scan_chains chains"
}
write_verilog -remove_cells $taps $functional
puts "Netlist: $netlist, and $functional without $removed scan_out ports"
