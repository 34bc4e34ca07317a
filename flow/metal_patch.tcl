# Edge-order ECO on the spares of the ECO-ready base: every patch cell becomes a free spare, and only
# connections change
source flow/setup.tcl
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE)
set patch_file [expr {[info exists ::env(METAL_PATCH)] ? $::env(METAL_PATCH) : "$build_dir/patch.tcl"}]

read_libraries
read_db $base_dir/final.odb
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a leaf net, through the tree's buffers and inverters
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return none }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Free spares
# A spare gate is free while its output is open, a spare flop while its D pin is tied. A flop at the end of a
# scan chain is never taken, because a synchronizer's first stage there would reach a scan output.
set chain_ends {}
set channel [open $base_dir/reports/scan_chains.txt]
foreach line [split [string trim [read $channel]] \n] {
  lappend chain_ends [plain [lindex $line end]]
}
close $channel

# The settings may also name spares that the router could not reach beside the held wiring.
set skipped_spares [expr {[info exists metal_spare_skip] ? $metal_spare_skip : {}}]
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name]} continue
  if {$name in $skipped_spares} continue
  set master [[$inst getMaster] getName]
  if {[string match $spare_tie_cell* $master]} {
    lappend ties $inst
    continue
  }
  set type [regsub {_ASAP7_75t_.*$} $master {}]
  if {[[$inst getMaster] isSequential]} {
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL" || ![string match spare_*_low [$d getName]]} continue
    if {$name in $chain_ends} continue
    append type @[clock_port [[$inst findITerm CLK] getNet]]
  } else {
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {!$open} continue
  }
  lappend free($type) $inst
}
foreach type [lsort [array names free]] {
  puts "Free spares $type: [llength $free($type)]"
}

# Patch
source $patch_file

proc take_spare {type x y what} {
  global free dbu
  if {![info exists free($type)] || ![llength $free($type)]} {
    fail "no free spare $type for $what"
  }
  set best -1
  set distance 1e18
  set index 0
  foreach inst $free($type) {
    lassign [center $inst] spare_x spare_y
    set here [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $index
    }
    incr index
  }
  set inst [lindex $free($type) $best]
  set free($type) [lreplace $free($type) $best $best]
  puts [format "Spare %s for %s (%s), %.1f um from its place" [$inst getName] $what $type [expr {$distance / $dbu}]]
  return $inst
}

proc master_type {master} { regsub {_ASAP7_75t_.*$} $master {} }

# A flop's type names its clock too (SDFHx1@fabric_clk).
proc flop_type {entry} {
  set type [master_type [lindex $entry 1]]
  if {[lsearch -exact $::eco_flops $entry] >= 0} { append type @[lindex $entry 2] }
  return $type
}

proc patch_net {name} {
  if {[dict exists $::alias $name]} { set name [dict get $::alias $name] }
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}

proc reconnect {iterm net} {
  global touched new_pins
  lappend new_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# Places
# A flop's place is beside the base register that does the same job. A gate starts at the centre of the base
# cells that it connects to, and gates that connect only to other patch cells follow them on the next round.
set place {}
foreach entry $eco_flops {
  lassign $entry name master clock x y
  dict set place $name [list $x $y]
}

# A second stage takes the place of the first stage that it reads, so that a synchronizer's two flops sit
# side by side.
foreach entry $eco_flops {
  lassign $entry name master clock
  set d [dict get [lindex $entry end] D]
  foreach gate $eco_cells {
    if {[lsearch -exact [lindex $gate 2] $d] < 0 || [lindex [lindex $gate 2] end] ne $d} continue
    foreach other $eco_flops {
      if {[lindex $other 0] eq $name || [lindex $other 2] ne $clock} continue
      if {[lsearch -exact [lrange [lindex $gate 2] 0 end-2] [dict get [lindex $other end] QN]] >= 0} {
        dict set place $name [dict get $place [lindex $other 0]]
        puts "Place of [plain $name] beside [plain [lindex $other 0]], whose output it reads"
      }
    }
  }
}

for {set round 0} {$round < 8} {incr round} {
  foreach entry $eco_cells {
    lassign $entry name master pins
    set xs {}
    set ys {}
    foreach {pin net_name} $pins {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= 40} {
        foreach iterm [$net getITerms] {
          lassign [center [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach other [concat $eco_cells $eco_flops] {
        set other_name [lindex $other 0]
        if {$other_name eq $name || ![dict exists $place $other_name]} continue
        if {[lsearch -exact [lindex $other end] $net_name] >= 0} {
          lassign [dict get $place $other_name] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set place $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# A gate whose only load is another patch cell goes beside it, so that a weak spare never drives a long wire
# alone. Chains of such gates follow their last cell, a new flop's D pin most often.
set only_load {}
foreach entry $eco_cells {
  set output [lindex [lindex $entry 2] end]
  set loads {}
  foreach other $eco_cells {
    foreach hit [lsearch -all -exact [lrange [lindex $other 2] 0 end-2] $output] { lappend loads [lindex $other 0] }
  }
  foreach other $eco_flops {
    if {[dict get [lindex $other end] D] eq $output} { lappend loads [lindex $other 0] }
  }
  foreach move $eco_moves {
    if {[lindex $move 2] eq $output} { lappend loads [lindex $move 0] }
  }
  if {[llength $loads] == 1 && [dict exists $place [lindex $loads 0]]} {
    dict set only_load [lindex $entry 0] [lindex $loads 0]
  }
}
for {set round 0} {$round < 8} {incr round} {
  dict for {name load} $only_load {
    dict set place $name [dict get $place $load]
  }
}

# A port buffer's place is the spare cell nearest its pin, because rows can end far from a pin in a corner.
foreach port $eco_port_nets {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set nearest ""
  set distance 1e18
  foreach type [array names free] {
    foreach inst $free($type) {
      lassign [center $inst] x y
      set here [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$here < $distance} {
        set distance $here
        set nearest [list $x $y]
      }
    }
  }
  foreach entry $eco_cells {
    if {[lsearch -exact [lindex $entry 2] $port] >= 0} {
      dict set place [lindex $entry 0] $nearest
    }
  }
}

set channel [open $report_dir/patch_places.txt w]
foreach entry [concat $eco_cells $eco_flops] {
  lassign [dict get $place [lindex $entry 0]] x y
  puts $channel [format "%s %s %.3f %.3f" [plain [lindex $entry 0]] [flop_type $entry] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel

# Spare plan
# Within spare_reach of each patch cell, the change and its repair may use at most half of the spares of its
# type that were free before the change.
array set free_before [array get free]
proc check_plan {cells} {
  global free_before dbu spare_reach report_dir
  set reach [expr {$spare_reach * $dbu}]
  set short {}
  set plan_needs {}
  foreach cell $cells {
    lassign $cell name type x y
    set needed 0
    foreach other $cells {
      if {[lindex $other 1] ne $type} continue
      if {abs([lindex $other 2] - $x) + abs([lindex $other 3] - $y) <= $reach} { incr needed }
    }
    set within 0
    if {[info exists free_before($type)]} {
      foreach inst $free_before($type) {
        lassign [center $inst] spare_x spare_y
        if {abs($spare_x - $x) + abs($spare_y - $y) <= $reach} { incr within }
      }
    }
    dict lappend plan_needs $type [list $needed $within [plain $name]]
    if {$within < 2 * $needed} {
      lappend short [format "%s %s: %d needed, %d within %.0f um" $type [plain $name] $needed $within $spare_reach]
    }
  }
  set channel [open $report_dir/spare_plan.txt w]
  foreach type [lsort [dict keys $plan_needs]] {
    set tightest [lindex [lsort -real -index 0 [lmap item [dict get $plan_needs $type] {
      list [expr {double([lindex $item 1]) / [lindex $item 0]}] {*}$item
    }]] 0]
    puts $channel [format "%-20s %3d cells, tightest %s: %d needed within reach, %d free" $type \
      [llength [dict get $plan_needs $type]] [lindex $tightest 3] [lindex $tightest 1] [lindex $tightest 2]]
  }
  foreach line $short { puts $channel "SHORT $line" }
  close $channel
  puts [exec cat $report_dir/spare_plan.txt]
  if {[llength $short]} {
    fail "spare plan: [llength $short] cells have less than twice their need within reach"
  }
}

set plan_cells {}
foreach entry [concat $eco_cells $eco_flops] {
  set name [lindex $entry 0]
  if {![dict exists $place $name]} { fail "patch cell [plain $name] has no place" }
  lappend plan_cells [list $name [flop_type $entry] {*}[dict get $place $name]]
}

# Flops first: each takes the free spare of its type nearest its place, and its patch QN net becomes the
# spare's own QN net, which already carries its chain link.
set spare_of {}
set alias {}
set touched {}
set new_pins {}
set register_map {}
foreach entry $eco_flops {
  lassign $entry name master clock
  set pins [lindex $entry end]
  set spare [take_spare [master_type $master]@$clock {*}[dict get $place $name] [plain $name]]
  dict set spare_of $name $spare
  dict set alias [dict get $pins QN] [[[$spare findITerm QN] getNet] getName]
  lappend register_map [list $name [$spare getName] $clock]
}

foreach name $eco_nets {
  if {[dict exists $alias $name]} continue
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

foreach entry $eco_cells {
  lassign $entry name master pins
  dict set spare_of $name [take_spare [master_type $master] {*}[dict get $place $name] [plain $name]]
}
check_plan $plan_cells

# Connections
foreach entry [concat $eco_cells $eco_flops] {
  set name [lindex $entry 0]
  set pins [lindex $entry end]
  set spare [dict get $spare_of $name]
  $spare setDoNotTouch 0
  foreach {pin net_name} $pins {
    if {[[$spare getMaster] isSequential] && $pin ne "D"} continue
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} { fail "spare [$spare getName] has no pin $pin" }
    reconnect $iterm [patch_net $net_name]
  }
}
foreach entry $eco_moves {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no cell $name for a moved pin" }
  reconnect [$inst findITerm $pin] [patch_net $net_name]
}

# Gates that the change takes out stay in place, with their inputs tied low by the nearest spare tie and their
# outputs open.
set taken_outputs {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no cell $name to take out" }
  lassign [center $inst] x y
  set nearest ""
  set distance 1e18
  foreach tie $ties {
    lassign [center $tie] tie_x tie_y
    set here [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $tie
    }
  }
  set low [[$nearest findITerm L] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      reconnect $iterm $low
    } elseif {[$iterm isOutputSignal]} {
      lappend touched [$net getName]
      dict lappend taken_outputs [$net getName] $iterm
      $iterm disconnect
    }
  }
  puts [format "Taken out: %s, inputs on %s" [plain $name] [$low getName]]
}

proc wiring_top_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# Nets that lost every pin go with their wires. A net whose wires reach above the kept layer stays instead,
# on the output of its taken-out gate, because those masks must not change. Its wiring below is routed again.
if {![info exists ::env(METAL_KEEP_ABOVE)]} { fail "METAL_KEEP_ABOVE is not set" }
set kept_level [[[ord::get_db_tech] findLayer $::env(METAL_KEEP_ABOVE)] getRoutingLevel]
set dropped {}
set kept_nets {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[wiring_top_level $net] > $kept_level} {
      if {![dict exists $taken_outputs $name]} {
        fail "net [plain $name] lost every pin and has wiring above $::env(METAL_KEEP_ABOVE)"
      }
      set output [lindex [dict get $taken_outputs $name] 0]
      $output connect $net
      lappend kept_nets $name
      puts "Kept net [plain $name] on [plain [[$output getInst] getName]] [[$output getMTerm] getName]:\
        its wiring reaches above $::env(METAL_KEEP_ABOVE)"
      continue
    }
    odb::dbNet_destroy $net
    lappend dropped $name
  }
}
check_supply_pins
puts "Patch on spares: [llength $eco_cells] gates, [llength $eco_flops] flops, [llength $eco_moves] pins moved,\
  [llength $eco_removed] gates taken out, [llength $dropped] nets dropped, [llength $kept_nets] kept on a taken-out gate"

# Repair on spare buffers
# A patch connection that breaks the slew or capacitance limit on estimated wires gets a spare buffer halfway
# between its driver and the new loads, which the buffer then drives alone. A hold miss at a new flop or a moved pin gets a spare hold
# buffer beside that pin. Repair buffers count in the spare plan like the patch's own cells.
proc new_load {iterm} {
  expr {[lsearch -exact $::new_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]] >= 0}
}
proc violating_nets {} {
  global report_dir block touched
  set file $report_dir/metal_patch_electrical.txt
  report_check_types -max_slew -max_capacitance -violators > $file
  set nets {}
  foreach line [split [exec cat $file] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} continue
    set pin [get_pins $pin]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [lsearch -exact $touched [$net getName]] >= 0} { lappend nets $net }
  }
  return [lsort -unique $nets]
}

# Routed on M2 to M5 beside held wiring, new nets came out up to a quarter slower than on placement estimates,
# so repair holds them to metal_repair_slew, below the library's limit.
set_max_transition $metal_repair_slew [current_design]

set repairs {}
set repair_index 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set nets [violating_nets]
  if {![llength $nets]} break
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[new_load $iterm]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} { fail "slew or capacitance limit broken on [$net getName], which no patch connection loads" }
    lassign [center [$driver getInst]] driver_x driver_y
    set load_x 0
    set load_y 0
    foreach iterm $loads {
      lassign [center [$iterm getInst]] x y
      set load_x [expr {$load_x + $x / [llength $loads]}]
      set load_y [expr {$load_y + $y / [llength $loads]}]
    }
    set x [expr {($driver_x + $load_x) / 2}]
    set y [expr {($driver_y + $load_y) / 2}]
    set buffer [take_spare BUFx4 $x $y "slew repair of [$net getName]"]
    $buffer setDoNotTouch 0
    set repaired [odb::dbNet_create $block eco_repair_[incr repair_index]]
    lappend touched [$repaired getName]
    reconnect [$buffer findITerm A] $net
    [$buffer findITerm Y] connect $repaired
    foreach iterm $loads { reconnect $iterm $repaired }
    lappend repairs [list [$buffer getName] BUFx4 $x $y]
    dict set spare_of [$buffer getName] $buffer
  }
}
if {[llength [violating_nets]]} { fail "slew or capacitance limits still broken after [llength $repairs] repair buffers" }

set endpoints {}
foreach pin $new_pins {
  lassign $pin inst pin_name
  if {[[$inst getMaster] isSequential] && $pin_name eq "D"} { lappend endpoints [$inst getName]/D }
}
foreach move $eco_moves { lappend endpoints [lindex $move 0]/[lindex $move 1] }
# Hold margins (ps) that the settings may give single patch nets at their endpoints, as net and margin pairs;
# none by default
set hold_margins [expr {[info exists metal_hold_margins] ? $metal_hold_margins : {}}]
set slack_max [tcl::mathfunc::max 0 {*}[dict values $hold_margins]]
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -to [get_pins $endpoints] -group_path_count 1000 -slack_max $slack_max] {
    set pin [get_property $path endpoint]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set margin [expr {[dict exists $hold_margins $net_name] ? [dict get $hold_margins $net_name] : 0}]
    if {[get_property $path slack] > $margin} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [center $inst] x y
    set buffer [take_spare HB1xp67 $x $y "hold repair of [get_full_name $pin]"]
    $buffer setDoNotTouch 0
    set repaired [odb::dbNet_create $block eco_repair_[incr repair_index]]
    lappend touched [$repaired getName]
    reconnect [$buffer findITerm A] [$iterm getNet]
    [$buffer findITerm Y] connect $repaired
    reconnect $iterm $repaired
    lappend repairs [list [$buffer getName] HB1xp67 $x $y]
    dict set spare_of [$buffer getName] $buffer
  }
}
puts "Repair buffers: [llength $repairs]"
check_plan [concat $plan_cells $repairs]

# Records
# No spare is renamed and no chain restitched, so the chains are the base's, by name.
file copy -force $base_dir/reports/scan_chains.txt $report_dir/scan_chains.txt
set channel [open $report_dir/register_map.txt w]
foreach entry $register_map { puts $channel [join $entry " "] }
close $channel
set channel [open $report_dir/spares_used.txt w]
set used {}
dict for {name spare} $spare_of {
  set type [master_type [[$spare getMaster] getName]]
  if {[[$spare getMaster] isSequential]} { append type @[clock_port [[$spare findITerm CLK] getNet]] }
  dict incr used $type
  lassign [$spare getLocation] x y
  puts $channel [format "%s %s %s %.3f %.3f" [plain $name] [$spare getName] $type [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
foreach type [lsort [dict keys $used]] {
  puts [format "Spares used %-20s %3d, %3d left" $type [dict get $used $type] [llength $free($type)]]
}

# Timing on estimated wires, before any wire is drawn
estimate_parasitics -placement
report_corner_timing metal_patch
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/metal_patch_electrical.txt

# The layout goes out with its old wiring, from which the routing step keeps each touched net's wires above
# the top routing layer. The wiring check compares against every net whose wiring may change, the dropped ones
# too.
set channel [open $build_dir/touched.txt w]
set changed [open $build_dir/changed_nets.txt w]
set rerouted 0
foreach name [lsort -unique $touched] {
  puts $changed $name
  if {[$block findNet $name] eq "NULL"} continue
  puts $channel $name
  incr rerouted
}
close $channel
close $changed
puts "Nets to route: $rerouted, nets dropped: [llength $dropped]"
write_db $build_dir/metal_patch.odb
write_def $build_dir/patched.def
