# Swap every flop for its scan twin
source flow/setup.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# DFFHQNxN becomes SDFHxN of the same threshold flavor, in the same place and under the same name. The scan
# pins stay open until the chains are stitched after global placement.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {![string match ICG* $master_name] && ![string match SDF* $master_name]} {
      lappend unswapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  incr swapped
}
if {[llength $unswapped]} {
  fail "[llength $unswapped] registers have no scan twin: [lrange $unswapped 0 4]"
}
puts "Scan swap: $swapped flops"

check_supply_pins
save_stage scan_swap
