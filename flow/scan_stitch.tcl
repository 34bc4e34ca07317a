# Scan chains by location, with a buffer tree on scan_en
source flow/setup.tcl
load_stage place

set block [ord::get_db_block]
set db [ord::get_db]

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Clock port behind a register, through clock gates, buffers and inverters
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set clock_of_net($net) [$bterm getName] }
    }
    if {[info exists clock_of_net($net)]} break
    set driver [driver_of $net]
    if {$driver eq "NULL"} { set clock_of_net($net) none; break }
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin in {CLK A}} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} { set clock_of_net($net) none; break }
    set net $next
  }
  set clock_of_net($start) $clock_of_net($net)
  return $clock_of_net($net)
}

# Scan flops by clock domain
set flops(core_clk) {}
set flops(fabric_clk) {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk fabric_clk}} { fail "[$inst getName] is clocked from $clock" }
  lappend flops($clock) $inst
}

# Serpentine order in a strip: up the west half, down the east half, so that both ends sit at the south edge
proc serpentine {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[center $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# A chain must not end on a synchronizer register, whose output then reaches a port, nor on a spare flop,
# which an ECO may turn into one.
proc move_last_clear_of_sync {chain} {
  global sync_flop_pattern spare_pattern
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    if {![string match $sync_flop_pattern $name] && ![string match $spare_pattern $name]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  fail "a chain holds only synchronizer registers"
}

# Chains
# The core registers are cut into equal strips from west to east, one per core chain, and the fabric
# registers form the last chain alone, so that no chain crosses a clock domain.
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 1 [lmap inst $flops(core_clk) { list $inst {*}[center $inst] }]]
set count [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $core_chains}]
  lappend chains [serpentine [lmap entry [lrange $core_flops $start [expr {$end - 1}]] { lindex $entry 0 }]]
  set start $end
}
set chains [linsert $chains $fabric_chain [serpentine $flops(fabric_clk)]]

# Chain heads
# The first register of a chain is the one nearest its scan_in port. Its scan-in path carries the port
# buffer and the hold buffers of the functional mode, so any wire on it comes out of a tight budget.
proc nearest_first {insts port} {
  lassign [port_location $port] port_x port_y
  set ranked [lsort -integer -index 0 [lmap inst $insts {
    lassign [center $inst] x y
    list [expr {abs($x - $port_x) + abs($y - $port_y)}] $inst
  }]]
  set first [lindex $ranked 0 1]
  set index [lsearch -exact $insts $first]
  return [concat [list $first] [lreplace $insts $index $index]]
}

# Stitch
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set test_mode [[$block findBTerm test_mode] getNet]
set record [open $report_dir/scan_chains.txt w]
set chain 0
foreach insts $chains {
  set insts [move_last_clear_of_sync [nearest_first $insts scan_in\[$chain\]]]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set out [$inst findITerm QN]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_out]
      $out connect $net
    }
  }

  # scan_out is low unless test_mode is high. The gate stands at its port, so the test_mode net runs along
  # the south edge and the long wire is the chain's last link, which repair can buffer.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  lassign [port_location scan_out\[$chain\]] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  # The gate is constant in functional mode, where port buffering skips it, so its port buffer is made here.
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port disconnect
  set gate_net [odb::dbNet_create $block scan_chain_${chain}_gate]
  [$gate findITerm Y] connect $gate_net
  set port_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  $port_buffer setLocation $gate_x $gate_y
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $gate_net
  set out_net [odb::dbNet_create $block scan_chain_${chain}_out]
  $port connect $out_net
  [$port_buffer findITerm Y] connect $out_net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr readers }
    }
    if {!$readers} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }

  set clock [clock_port [[[lindex $insts 0] findITerm CLK] getNet]]
  puts $record "chain $chain $clock [llength $insts] [lmap inst $insts { $inst getName }]"
  puts "Chain $chain: $clock, [llength $insts] registers"
  incr chain
}
close $record

# scan_en tree
# The enable pins are split by location into groups of at most scan_enable_fanout, each behind a buffer near
# its centre, and the buffers are grouped again until the port can drive them.
proc split_groups {sinks limit} {
  set count [llength $sinks]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_groups [lrange $sorted $cut end] $limit]]
}

# Buffers next to the sinks are small. Those above them drive longer wires, so they are larger.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
proc build_tree {port_name sinks fanout {trunk_fanout 0}} {
  global block buffer_master trunk_buffer_master
  if {$trunk_fanout == 0} { set trunk_fanout $fanout }
  # Loads that the RTL already put on the port, such as a clock gate's test enable, join the tree.
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    lappend sinks [list $iterm {*}[center [$iterm getInst]]]
  }
  set level 0
  set buffers 0
  # The port itself always drives buffers, since a port that meets logic directly fails the electrical check.
  while {$level == 0 || [llength $sinks] > $trunk_fanout} {
    set next {}
    set index 0
    foreach group [split_groups $sinks [expr {$level == 0 ? $fanout : $trunk_fanout}]] {
      set name ${port_name}_buffer_${level}_$index
      set master [expr {$level == 0 ? $buffer_master : $trunk_buffer_master}]
      set buffer [odb::dbInst_create $block $master $name]
      # The buffer takes the place of the sink nearest the centre, which is clear of every macro and halo.
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
      set nearest [lindex [lsort -integer -index 0 [lmap sink $group {
        list [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}] {*}[lrange $sink 1 2]
      }]] 0]
      lassign $nearest distance x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set sinks $next
    incr level
  }
  # Root buffer at the port
  # The port's own driver is small, so a large buffer beside the pin drives the long wires to the top level.
  set root [odb::dbInst_create $block $trunk_buffer_master ${port_name}_buffer_root]
  lassign [port_location $port_name] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block ${port_name}_buffer_root_out]
  [$root findITerm Y] connect $root_net
  foreach sink $sinks {
    [lindex $sink 0] connect $root_net
  }
  [$root findITerm A] connect [[$block findBTerm $port_name] getNet]
  incr buffers
  puts "$port_name tree: $buffers buffers in [expr {$level + 1}] levels"
}

set sinks {}
foreach insts $chains {
  foreach inst $insts {
    lappend sinks [list [$inst findITerm SE] {*}[center $inst]]
  }
}
build_tree scan_en $sinks $scan_enable_fanout $scan_enable_trunk_fanout

# test_mode tree
set sinks {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set gate [$block findInst scan_out_gate_$chain]
  lappend sinks [list [$gate findITerm B] {*}[center $gate]]
}
build_tree test_mode $sinks 4

check_supply_pins
estimate_parasitics -placement
check_constrained_endpoints
save_stage scan_stitch 1
