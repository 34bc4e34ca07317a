# Abstract LEF and supply-pin netlist of the routed block
source flow/setup.tcl
read_db $::env(HANDOFF_DATABASE)
set handoff_dir $::env(HANDOFF_DIR)

# Every layer that the block uses, M8 and M9 included, is blocked over the whole outline, so the top routes
# nothing across it. The supply pins are the block's own M8 and M9 straps.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
puts "Abstract: $top.lef"

# Supply-pin netlist
# Taps and fillers hold no device, and the kit's cell netlists give them none, so they are left out. Decaps
# stay because their transistors must match in LVS.
set no_devices {TAPCELL_ASAP7_75t_L}
foreach flavor $threshold_flavors {
  lappend no_devices FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -include_pwr_gnd -remove_cells $no_devices $handoff_dir/${top}_pg.v
puts "Supply-pin netlist: ${top}_pg.v"
