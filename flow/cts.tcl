# Clock trees, timing repair on propagated clocks, detailed placement
source flow/setup.tcl
load_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The builder would put the macros on a tree of their own, clocked well before the registers that capture
# their read data. They are left out here and joined to the register tree below.
set sram_clocks {}
# With gated SRAMs the gate's clock input comes off the tree too, and both are hung on it again after the tree.
set gated_srams [expr {[info exists sram_clock_gates] && $sram_clock_gates}]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$gated_srams} {
    set gated_net [$pin getNet]
    set gate ""
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate ne ""} {
      if {[llength [$gated_net getITerms]] != 2 || [llength [$gated_net getBTerms]]} {
        fail "clock gate [$gate getName] drives more than [$inst getName]"
      }
      set gate_clock [$gate findITerm CLK]
      lappend sram_gates $pin $gated_net $gate_clock [$gate_clock getNet]
      $gate_clock disconnect
      $pin disconnect
      continue
    }
  }
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# Trees
estimate_parasitics -placement
set cts_options {}
stage_hook cts_options
# Spare flops are held against resizing, but a held flop stops the tree builder, so they are freed for it.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
clock_tree_synthesis -buf_list $cts_buffers {*}$cts_options
foreach inst $spare_flops { $inst setDoNotTouch 1 }

# SRAMs on the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the same net as a nearby leaf buffer of
# its clock, so that it sees the clock when the registers of that leaf do. Leaves that feed clock gates arrive
# early, because the gated branches below them are balanced against the rest, so only leaves of registers
# whose arrival lies near the median are taken.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCoreAutoPlaceable]} { return $net }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return $net }
    set net [$input getNet]
  }
  return $net
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Y"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} continue
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  lappend leaves [list [$driver getInst] [[tree_root $net] getName] $arrival]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach {pin clock_net} $sram_clocks {
  set own [lsearch -all -inline -index 1 -exact $leaves [$clock_net getName]]
  if {![llength $own]} { fail "no leaf of [$clock_net getName] for [[$pin getInst] getName]" }
  set middle [median [lmap leaf $own { lindex $leaf 2 }]]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 1e18
  foreach leaf $own {
    lassign $leaf buffer root arrival
    if {abs($arrival - $middle) > $sram_leaf_window} continue
    lassign [$buffer getLocation] x y
    set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $buffer
      set nearest_arrival $arrival
    }
  }
  if {$nearest eq ""} { fail "no leaf of [$clock_net getName] near its median arrival" }

  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Just outside the macro's halo, on the side of its pins
  set macro_box [[$pin getInst] getBBox]
  set step [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $step - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $step}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s on the leaf of %s, %.1f um away, leaf at %.1f ps against a median of %.1f ps" \
    [[$pin getInst] getName] [$nearest getName] [expr {double($distance) / $dbu}] $nearest_arrival $middle]
  incr index
}

# Gated SRAMs behind their own gates
# Each gate is placed just outside its macro's halo, with the macro's clock buffer between them. Its clock input
# first hangs on the input net of the nearest leaf buffer near the median, which measures the delay through
# gate and buffer. It then moves to the input net of one of the nearest such leaf buffers, or of the buffer
# above it, whichever lands the macro pin nearest the median. A far tree net is never taken, because the long
# wire to the gate would slow every register below that net.
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc net_distance {net x y} {
  set distance 1e18
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set distance [expr {min($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $distance
}

set hung {}
foreach {pin gated_net gate_clock clock_net} $sram_gates {
  set gate [$gate_clock getInst]
  set own [lsearch -all -inline -index 1 -exact $leaves [$clock_net getName]]
  if {![llength $own]} { fail "no leaf of [$clock_net getName] for [[$pin getInst] getName]" }
  set middle [median [lmap leaf $own { lindex $leaf 2 }]]

  lassign [$pin getAvgXY] found pin_x pin_y
  set macro_box [[$pin getInst] getBBox]
  set step [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $step - [$master getWidth]}]
    set gate_x [expr {$x - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $step}]
    set gate_x [expr {$x + [$master getWidth]}]
  }
  set y [expr {$pin_y - [$master getHeight] / 2}]
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED

  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  $gated_net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set nearby {}
  foreach leaf $own {
    lassign $leaf leaf_buffer root arrival
    if {abs($arrival - $middle) > $sram_leaf_window} continue
    if {[driver_of [[$leaf_buffer findITerm A] getNet]] eq "NULL"} continue
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    lappend nearby [list $leaf_buffer [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $y)}]]
  }
  if {![llength $nearby]} { fail "no leaf of [$clock_net getName] near its median arrival" }
  set nearby [lrange [lsort -real -index 1 $nearby] 0 [expr {$sram_gate_leaves - 1}]]
  $gate_clock connect [[[lindex $nearby 0 0] findITerm A] getNet]
  lappend hung [list $pin $gate_clock $middle [lmap leaf $nearby { lindex $leaf 0 }]]
  incr index
}

# Input nets of the nearest leaf buffers, and one level further up
if {[llength $hung]} {
  estimate_parasitics -placement
  set placed {}
  foreach entry $hung {
    lassign $entry pin gate_clock middle nearby
    set delay [expr {[pin_arrival $pin] - [pin_arrival [driver_of [$gate_clock getNet]]]}]
    set candidates {}
    foreach leaf_buffer $nearby {
      set net [[$leaf_buffer findITerm A] getNet]
      lappend candidates $net
      set parent [[driver_of $net] getInst]
      if {![[$parent getMaster] isCoreAutoPlaceable] || [$parent findITerm A] eq "NULL"} continue
      set above [[$parent findITerm A] getNet]
      if {$above ne "NULL" && [driver_of $above] ne "NULL"} { lappend candidates $above }
    }
    set gap 1e18
    foreach net $candidates {
      set landing [expr {[pin_arrival [driver_of $net]] + $delay}]
      if {abs($landing - $middle) < $gap} {
        set gap [expr {abs($landing - $middle)}]
        set best $net
      }
    }
    $gate_clock disconnect
    lassign [$gate_clock getAvgXY] found gate_x gate_y
    lappend placed [list $pin $gate_clock $middle $delay [net_distance $best $gate_x $gate_y]]
    $gate_clock connect $best
  }

  estimate_parasitics -placement
  foreach entry $placed {
    lassign $entry pin gate_clock middle delay distance
    set driver [driver_of [$gate_clock getNet]]
    puts [format "SRAM clock: %s behind %s on the net of %s, %.1f um away, gate and buffer %.1f ps,\
      pin at %.1f ps against a median of %.1f ps" [[$pin getInst] getName] [[$gate_clock getInst] getName] \
      [[$driver getInst] getName] [expr {double($distance) / $dbu}] $delay [pin_arrival $pin] $middle]
  }
}
# Test enables of the clock gates
# With gated SRAMs the gates' test enables reached scan_en through buffers that placement's repair put on the
# port's net before the scan_en tree was built, and the gates beside the macros now lie far from them: after
# routing, a BUFx2 drove lane 0's gates over more than 150 um of wire at 322 ps of slew. Each gate's test enable
# joins the nearest leaf buffer of the scan_en tree instead, and buffers left without a load go.
if {$gated_srams} {
  set scan_leaves {}
  foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_0_* [$inst getName]]} { lappend scan_leaves $inst }
  }
  if {![llength $scan_leaves]} { fail "no leaf buffer of the scan_en tree" }
  set left {}
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    lassign [$inst getLocation] x y
    set nearest ""
    set distance 1e18
    foreach leaf $scan_leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$here < $distance} {
        set distance $here
        set nearest $leaf
      }
    }
    set leaf_net [[$nearest findITerm Y] getNet]
    if {[$test_enable getNet] eq $leaf_net} continue
    lappend left [[$test_enable getNet] getName]
    $test_enable disconnect
    $test_enable connect $leaf_net
    incr moved
  }
  set removed 0
  while {[llength $left]} {
    set net [$block findNet [lindex $left 0]]
    set left [lrange $left 1 end]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] || $driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lappend left [[[$buffer findITerm A] getNet] getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  puts "Clock gate test enables: $moved moved to the nearest scan_en leaf, $removed buffers left without a load removed"
}
global_connect
detailed_placement

# Port budgets from the mean arrival of the built tree, SRAM pins included
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/cts_latency_tree.txt

# Timing repair at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

# Reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/cts_latency.txt
report_corner_timing cts
report_checks -path_delay max -group_path_count 5 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/cts_hold_paths.txt
report_design_area > $report_dir/cts_area.txt

save_stage cts 1
