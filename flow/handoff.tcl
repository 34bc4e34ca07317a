# Abstract LEF of the routed block
source flow/setup.tcl
read_db $::env(HANDOFF_DATABASE)

# Every layer that the block uses, M8 and M9 included, is blocked over the whole outline, so the top routes
# nothing across it. The supply pins are the block's own M8 and M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$top.lef
puts "Abstract: $top.lef"
