# Routing of a metal-only ECO's touched nets beside held wiring
source flow/setup.tcl

# A session started from the routed database crashes here, so the layout comes from DEF.
read_views
read_def $::env(METAL_HELD_DEF)

# Routing layers
set top_layer $::env(METAL_TOP_LAYER)
set bottom_layer [lindex $signal_layers 0]
set_routing_layers -signal $bottom_layer-$top_layer -clock [lindex $clock_layers 0]-$top_layer

# Global route
set metal_reports $::env(METAL_REPORTS)
file mkdir $metal_reports
global_route -congestion_report_file $metal_reports/metal_congestion.rpt -verbose

# Detailed route
detailed_route -output_drc $metal_reports/metal_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $droute_iterations -verbose 1

# Violations
set drc_channel [open $metal_reports/metal_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
close $drc_channel
puts "Router violations: $violations"
if {$violations > 0} {
  fail "$violations router violations, see $metal_reports/metal_route_drc.rpt"
}

# Opens
# A regular net of two or more pins that is left without wiring would stay open after the splice.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets left without wiring, such as [lrange $unrouted 0 4]"
}

write_def $::env(METAL_ROUTED_DEF)
