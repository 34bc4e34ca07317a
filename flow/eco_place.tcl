# Edge-order ECO on the routed base: netlist patch, placement in free sites, scan and clock hook-up
source flow/setup.tcl
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE)

read_libraries
read_db $base_dir/final.odb
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}

# Free sites
# Fillers and decaps go everywhere, and come back in the gaps once the patch is routed.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "Fillers removed: $fillers"

global_route -start_incremental

# Netlist patch
source $build_dir/patch.tcl
set touched {}
set created {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
  lappend touched $name
}
foreach port $eco_port_nets {
  set bterm [$block findBTerm $port]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $port]
  }
  lappend touched [[$bterm getNet] getName]
}

foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no cell $name to remove" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [[$iterm getNet] getName] }
  }
  odb::dbInst_destroy $inst
}

foreach entry [concat $eco_cells $eco_flops] {
  lassign $entry name master_name
  set pins [lindex $entry end]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
    lappend touched $net
  }
  lappend created $inst
}

foreach entry $eco_moves {
  lassign $entry name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  lappend touched [[$iterm getNet] getName] $net
  $iterm disconnect
  $iterm connect [find_net $net]
}
puts "Patch: [llength $eco_cells] cells, [llength $eco_flops] flops, [llength $eco_moves] pins moved,\
  [llength $eco_removed] cells removed"

# Where each new cell goes
# A new flop starts beside the base register that does the same job. Every other new cell starts at the
# centre of the cells that it connects to, and cells that connect only to new cells follow them on the next
# round. Nets of more than 40 pins are left out of the centre, so that their loads do not drag a cell away
# from its own logic.
set placed {}
foreach entry $eco_flops {
  lassign $entry name master_name clock x y
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend placed $inst
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $created {
    if {[[$inst getMaster] isSequential]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $created $neighbour] >= 0 && [lsearch -exact $placed $neighbour] < 0} continue
        lassign [center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[lsearch -exact $placed $inst] < 0} { lappend placed $inst }
  }
}
if {[llength $placed] != [llength $created]} {
  fail "[expr {[llength $created] - [llength $placed]}] new cells have no placed neighbour"
}

# A gate whose only load is a new flop's D pin goes beside that flop, and a port buffer beside its pin
# (eco_gate_beside_flop), so that neither a weak gate nor the port's driver takes the wire from the centre of
# the loads.
if {[info exists eco_gate_beside_flop] && $eco_gate_beside_flop} {
  set beside 0
  foreach port $eco_port_nets {
    set bterm [$block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[lsearch -exact $created [$iterm getInst]] < 0} continue
      set box [$bterm getBBox]
      [$iterm getInst] setLocation [$box xMin] [$box yMin]
      incr beside
    }
  }
  foreach inst $created {
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
      if {[llength $loads] != 1} continue
      set load [lindex $loads 0]
      if {[[$load getMTerm] getName] ne "D" || [lsearch -exact $created [$load getInst]] < 0} continue
      $inst setLocation {*}[center [$load getInst]]
      incr beside
    }
  }
  puts "Gates beside their flops or ports: $beside"
}

# Clock leaves and scan chains
# A new flop takes the leaf net of the nearest register of its clock, and goes into that register's chain
# just ahead of it, so that it is never the last of a chain. Chain heads are skipped, because their scan
# input path is already tight.
proc clock_root {net} {
  global clock_root_of
  set start $net
  set path {}
  while {![info exists clock_root_of($net)]} {
    lappend path $net
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root ne ""} { set clock_root_of($net) $root; break }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { set clock_root_of($net) none; break }
    if {[string match ICG* [[$driver getMaster] getName]]} { set clock_root_of($net) [$driver getName]; break }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set clock_root_of($net) none; break }
    set net [$input getNet]
  }
  foreach step $path { set clock_root_of($step) $clock_root_of($net) }
  return $clock_root_of($start)
}

set chain_file [open $base_dir/reports/scan_chains.txt]
set chains {}
set chain_clocks {}
foreach line [split [string trim [read $chain_file]] \n] {
  lappend chain_clocks [lindex $line 2]
  lappend chains [lrange $line 4 end]
}
close $chain_file
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach name [lrange [lindex $chains $chain] 1 end] {
    set chain_of($name) $chain
  }
}

foreach entry $eco_flops {
  lassign $entry name master_name clock
  set flop [$block findInst $name]
  lassign [center $flop] flop_x flop_y
  set nearest ""
  set distance 1e18
  foreach name_in_chain [array names chain_of] {
    if {[lindex $chain_clocks $chain_of($name_in_chain)] ne $clock} continue
    set other [$block findInst $name_in_chain]
    if {[clock_root [[$other findITerm CLK] getNet]] ne $clock} continue
    lassign [center $other] x y
    set here [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $other
    }
  }
  if {$nearest eq ""} { fail "no register of $clock in a chain for $name" }

  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  set scan_in [[$nearest findITerm SI] getNet]
  [$flop findITerm SI] connect $scan_in
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$flop findITerm QN] getNet]
  lappend touched [$leaf getName] [$scan_in getName] [[[$flop findITerm QN] getNet] getName]

  set chain_index $chain_of([$nearest getName])
  set members [lindex $chains $chain_index]
  set position [lsearch -exact $members [$nearest getName]]
  lset chains $chain_index [linsert $members $position $name]
  set chain_of($name) $chain_index
  puts [format "Flop %s: leaf %s, chain %d before %s, %.1f um away" $name [$leaf getName] $chain_index \
    [$nearest getName] [expr {$distance / 1000.0}]]
}

set record [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  puts $record "chain $chain [lindex $chain_clocks $chain] [llength $members] $members"
}
close $record

# Legalize the new cells alone
# Every other cell is locked, so legalization moves none of them.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $created $inst] >= 0} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

puts "New cells placed: [llength $created]"

# Repair within the cell limit
# What the patch leaves of the ECO's cell limit may go to repair on placement estimates: slew and capacitance of
# the new nets, with the grade's margin (eco_slew_margin), then any setup or hold miss. Every base cell and
# every net that no new cell drives is held, so repair can only size new cells and buffer their nets, and the
# stage fails if it adds more cells than the limit leaves.
set budget [expr {$eco_cell_limit - [llength $created] - [llength $eco_removed]}]
estimate_parasitics -placement
# Setup margin (ps) that the settings may give the repair; none by default
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
set misses {}
foreach corner $corners {
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set slack [get_property [lindex $ends 0] slack]
    if {$slack < ($side eq "max" ? $setup_margin : 0)} { lappend misses "$corner $side [format %.1f $slack] ps" }
  }
}
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : ""}]
if {![llength $misses] && $slew_margin eq ""} {
  puts "Repair: no setup or hold miss on estimated wires, $budget cells of the limit left"
} else {
  puts "Repair: [expr {[llength $misses] ? [join $misses {, }] : {slew and capacitance of new nets}}],\
    $budget cells of the limit left"
  set new_names {}
  foreach inst $created { dict set new_names [$inst getName] 1 }
  set held_cells {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    lappend held_cells [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend held_nets [string map {\\ {}} [[$iterm getNet] getName]]
      }
    }
  }
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets [lsort -unique $held_nets]]
  set names_before {}
  foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
  set masters_before {}
  foreach inst $created { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
  if {$slew_margin ne ""} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  }
  # Repair takes out none of the patch's buffers. With a setup margin it removed the port buffer and two lanes'
  # edge-order buffers, which left the port without its buffer and the list of new cells naming deleted ones.
  if {[llength $misses]} {
    repair_timing -setup -hold -skip_gate_cloning -skip_buffer_removal -setup_margin $setup_margin
  }
  unset_dont_touch [get_cells $held_cells]
  unset_dont_touch [get_nets [lsort -unique $held_nets]]
  foreach inst $created {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters_before [$inst getName]]} {
      puts "Repair resized [$inst getName] to $master"
    }
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} { lappend added $inst }
  }
  foreach inst $added {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    puts "Repair added [$inst getName] ([[$inst getMaster] getName]) before [join [lrange $loads 0 2] {, }]"
  }
  puts "Repair added [llength $added] cells"
  if {[llength $added] > $budget} { fail "repair added [llength $added] cells, $budget left under the ECO's limit" }
  foreach inst $added {
    lappend created $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [[$iterm getNet] getName] }
    }
  }
  foreach inst $held { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect
}

# Wires of every net whose pins changed
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Nets to route again: $destroyed of [llength [lsort -unique $touched]]"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Timing on estimated wires of the new cells
estimate_parasitics -global_routing

report_corner_timing eco_place
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 \
  > $report_dir/eco_place_paths.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 \
  > $report_dir/eco_place_hold_paths.txt

write_db $build_dir/eco_place.odb
