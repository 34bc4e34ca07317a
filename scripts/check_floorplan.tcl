# Floorplan and scan targets of the placed block, from its DEF and the flow settings
source flow/config
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc report {ok item detail} {
  puts [format "%-4s %s: %s" [expr {$ok ? "PASS" : "MISS"}] $item $detail]
  if {!$ok} { incr ::misses }
}
proc um {value} { return [expr {double($value) / $::dbu}] }
proc plain {name} { return [string map {\\ {}} $name] }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_west core_south core_east core_north

# Utilization: cells, taps and macros over the core, filler left out
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
set utilization [expr {$placed_area / $core_area}]
# An ECO layout is judged against its base's chain record. Its utilization is a final-stage figure, and the
# target belongs to the base's legalized placement, so it is printed and not judged here.
set base_chains [expr {[info exists ::env(CHECK_BASE_CHAINS)] ? $::env(CHECK_BASE_CHAINS) : ""}]
if {$base_chains ne ""} {
  puts [format "SKIP utilization: %.1f%% of %.0f um2 at the final stage; the %.0f%% target is judged on the base's legalized placement" \
    [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]
} else {
  report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" [expr {100 * $utilization}] $core_area \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# Keep-outs: a placement blockage over each macro and its halo, no row in it, and once the cells are
# legalized, no cell in it either
set halo [expr {round($macro_halo * $dbu)}]
set legalized [expr {[info exists ::env(CHECK_LEGALIZED)] && $::env(CHECK_LEGALIZED)}]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set intrusions {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach b $blockages {
    if {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} { set covered 1 }
  }
  if {!$covered} { lappend intrusions "no blockage over [plain [$macro getName]]" }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      lappend intrusions "row [$row getName] at [plain [$macro getName]]"
    }
  }
  if {!$legalized} continue
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set c [$inst getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      lappend intrusions "cell [plain [$inst getName]] at [plain [$macro getName]]"
    }
  }
}
report [expr {![llength $intrusions]}] keep-outs \
  [expr {[llength $intrusions] ? "[llength $intrusions] intrusions, such as [lrange $intrusions 0 2]" : "$macro_halo um blocked and free of rows[expr {$legalized ? { and cells} : {}}] around [llength $macros] macros"}]

# Macros by role, and the side their pins face
proc pin_side {inst} {
  return [dict get {R0 west MX west MY east R180 east} [$inst getOrient]]
}
proc pin_edge {inst} {
  set box [$inst getBBox]
  return [um [expr {[pin_side $inst] eq "west" ? [$box xMin] : [$box xMax]}]]
}
set lanes {}
set others {}
foreach inst $macros {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  set role other
  foreach kind {bucket table_a table_b} {
    if {$master eq $lane_macro_master && [regexp [set ${kind}_pattern] $name -> lane]} {
      dict lappend lanes $lane $inst
      set role lane
    }
  }
  if {$role eq "other"} { lappend others $inst }
}

set faults {}
set channels {}
foreach lane [lsort [dict keys $lanes]] {
  set insts [dict get $lanes $lane]
  if {[llength $insts] != 3} { lappend faults "lane $lane has [llength $insts] macros"; continue }
  set edges [lsort -real [lmap inst $insts { pin_edge $inst }]]
  set west_edge [lindex $edges 0]
  set east_edge [lindex $edges end]
  foreach inst $insts {
    set expected [expr {abs([pin_edge $inst] - $west_edge) < 0.01 ? "east" : "west"}]
    if {[pin_side $inst] ne $expected} {
      lappend faults "[plain [$inst getName]] faces [pin_side $inst], away from its channel"
    }
  }
  set width [expr {$east_edge - $west_edge}]
  if {abs($width - $lane_channel) > 0.25 * $lane_channel} {
    lappend faults "lane $lane channel is [format %.1f $width] um wide"
  }
  lappend channels [list $lane [expr {($west_edge + $east_edge) / 2}] $west_edge $east_edge]
}
set order [lmap channel [lsort -real -index 1 $channels] { lindex $channel 0 }]
if {$order ne [lsort $order]} { lappend faults "lanes run $order from west to east" }
foreach inst $others {
  if {[pin_side $inst] ne "east"} {
    lappend faults "[plain [$inst getName]] faces [pin_side $inst], away from its logic"
  }
}
report [expr {![llength $faults]}] "macro orientation" \
  [expr {[llength $faults] ? [join $faults "; "] : "every lane macro faces its channel, lanes 0 to 3 from west to east, front-end and output buffers face east"}]

# Pin sides
proc port_side {bterm} {
  global die dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side interior
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  return [list $side [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set west_limit [expr {$core_west + $west_region}]
set channel_1 [lsearch -inline -index 0 $channels 1]
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [port_side $bterm] side x
  set expected ""
  foreach {patterns wanted} [list $shape_ports west $trap_ports east $ahb_ports north $scan_ports south $clock_ports south] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $wanted }
    }
  }
  if {$expected eq ""} {
    lappend faults "$name has no planned side"
  } elseif {$side ne $expected} {
    lappend faults "$name on the $side edge"
  } elseif {$expected eq "north" && $x > $west_limit} {
    lappend faults "$name at x = [format %.1f $x], east of the west region"
  } elseif {$name in $clock_ports && ($channel_1 eq "" || $x < [lindex $channel_1 2] || $x > [lindex $channel_1 3])} {
    lappend faults "$name at x = [format %.1f $x], outside the mouth of lane channel 1"
  }
}
report [expr {![llength $faults]}] "pin sides" \
  [expr {[llength $faults] ? "[llength $faults] pins off: [lrange $faults 0 4]" : "shape west, trapezoid east, AHB north of the west region, clock at lane channel 1, scan south"}]

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return none }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} { return none }
    set net $next
  }
  return none
}
# Scan data pins behind a net, through the buffers that repair may have put on it
# Repair may put buffers or inverter pairs between a register and the next one's
# scan input, so an odd number of inverters on the way is a fault of its own.
proc scan_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      if {$inverted} { lappend ::scan_inversions [$inst getName] }
      lappend loads $inst
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      if {$out ne "NULL"} { lappend loads {*}[scan_loads $out $flip] }
    }
  }
  return $loads
}
set scan_inversions {}

# Synchronizer first stages by structure
proc clock_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} { return [clock_port [$iterm getNet]] }
  }
  return none
}
# Registers, macros, ports and cut-off cells behind a net, through at most $depth logic cells. Buffers and
# inverters cost nothing, so that repair buffers on a long crossing can't hide its source.
proc data_sources {net depth} {
  if {$net eq "NULL"} { return {} }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return $found }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return [linsert $found end [list cell $inst]] }
  set free [regexp {^(BUF|HB|INV)} [$master getName]]
  if {!$free && $depth == 0} { return [linsert $found end [list cut $inst]] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found {*}[data_sources [$iterm getNet] [expr {$free ? $depth : $depth - 1}]]
    }
  }
  return $found
}
# A first stage loads a register of the other clock with at most one signal of its own clock beside it, its
# synchronous reset. The fabric's copies of the status bundle load core registers too, but they also take their
# load enable and their own value or other fabric state. The request handshake holds the core side still while
# they load, so they are not first stages.
proc first_stage_source {inst} {
  set d [$inst findITerm D]
  if {$d eq "NULL"} { return "" }
  set own [clock_of $inst]
  set foreign {}
  set local 0
  foreach source [lsort -unique [data_sources [$d getNet] 4]] {
    lassign $source kind object
    if {$kind eq "cell" && $object ne $inst} {
      set clock [clock_of $object]
      if {$clock ne $own} {
        lappend foreign "[plain [$object getName]] on $clock"
        continue
      }
    }
    incr local
  }
  if {[llength $foreign] && $local <= 1} { return [lindex $foreign 0] }
  return ""
}

# Whether a net reaches the port through at most twelve buffers, inverters and the test_mode gate: the
# repair buffers of a long last link, the gate and its port buffer
proc reaches_port {net port {depth 12}} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
  if {!$depth} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|AND2)} $master]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} { incr scan_total }
}
set faults {}
set lengths {}
set stitched 0
set orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend faults "scan_in\[$chain\] missing"; continue }
  set loads [scan_loads [$port getNet]]
  set clocks {}
  set length 0
  set last ""
  set order {}
  while {[llength $loads] == 1} {
    set inst [lindex $loads 0]
    incr length
    lappend order [plain [$inst getName]]
    dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
    set loads [scan_loads $net]
  }
  if {[llength $loads] > 1} { lappend faults "chain $chain forks after $length registers" }
  if {[llength $::scan_inversions]} {
    lappend faults "chain $chain reaches [lindex $::scan_inversions 0] through an odd number of inverters"
    set ::scan_inversions {}
  }
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] scan_out\[$chain\]]} {
    lappend faults "chain $chain does not end at scan_out\[$chain\]"
  } else {
    set name [plain [$last getName]]
    set source [first_stage_source $last]
    if {$source ne ""} {
      lappend faults "chain $chain ends on synchronizer first stage $name, fed from $source"
    } elseif {[string match $sync_flop_pattern $name]} {
      lappend faults "chain $chain ends on synchronizer $name"
    }
    if {[string match $spare_pattern $name]} {
      lappend faults "chain $chain ends on spare flop $name"
    }
  }
  set wanted [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
  if {[dict keys $clocks] ne [list $wanted]} {
    lappend faults "chain $chain is clocked by [dict keys $clocks], not $wanted alone"
  }
  if {$chain != $fabric_chain} { lappend lengths $length }
  if {$base_chains ne ""} { dict set orders $chain $order }
  incr stitched $length
}
if {$stitched != $scan_total} { lappend faults "$stitched of $scan_total scan registers are in chains" }

# Chain balance: within one register after stitching. An ECO adds each new flop next to a register of its
# base chain, so there every base chain must keep its registers, its order and both its ends.
if {$base_chains eq ""} {
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "core chains run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers"
  }
} else {
  set record [open $base_chains]
  set added 0
  foreach line [split [string trim [read $record]] \n] {
    set chain [lindex $line 1]
    set base_order [lmap name [lrange $line 4 end] { plain $name }]
    if {![dict exists $orders $chain]} { lappend faults "chain $chain of the base record not traced"; continue }
    set order [dict get $orders $chain]
    if {[lindex $order 0] ne [lindex $base_order 0] || [lindex $order end] ne [lindex $base_order end]} {
      lappend faults "chain $chain changed an end"
    }
    set position 0
    foreach name $order {
      if {$position < [llength $base_order] && $name eq [lindex $base_order $position]} { incr position }
    }
    if {$position != [llength $base_order]} {
      lappend faults "chain $chain leaves its base order after $position of [llength $base_order] registers"
    }
    incr added [expr {[llength $order] - [llength $base_order]}]
  }
  close $record
  puts "ECO chains: $added registers added to the base chains"
}
report [expr {![llength $faults]}] "scan chains" \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "$scan_chains chains hold all $scan_total registers, chain $fabric_chain on fabric_clk alone, core chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end], none ends on a first stage or a spare"}]

# Routing layers in the settings, and in the layout so far
set tech [ord::get_db_tech]
proc level {name} { return [[$::tech findLayer $name] getRoutingLevel] }
set faults {}
lassign $signal_layers signal_bottom signal_top
if {$signal_top ne "M7" || [level $signal_bottom] < 1} { lappend faults "signals on $signal_bottom to $signal_top" }
if {[lindex $clock_layers end] ne "M7"} { lappend faults "clocks up to [lindex $clock_layers end]" }
if {$mesh_layers ne {M8 M9} || $grid_top_layer ne "M9"} { lappend faults "supply mesh on $mesh_layers up to $grid_top_layer" }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level M7]} { lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} { lappend faults "no supply wires on $layer" }
}
report [expr {![llength $faults]}] "routing layers" \
  [expr {[llength $faults] ? [join $faults "; "] : "signals $signal_bottom to $signal_top, supply mesh on M8 and M9"}]

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses items missed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
