# Spare cells of the ECO-ready base, placed after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

proc spare_master {type} {
  set master [$::db findMaster ${type}_ASAP7_75t_L]
  if {$master eq "NULL"} { fail "no spare cell type $type" }
  return $master
}

# Places to start from
# A group starts at the standard cell nearest its target, so that no group lands on a macro or its halo.
set tile [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  lappend cells_in([expr {$x / $tile}],[expr {$y / $tile}]) [list $x $y]
}

proc nearest_cell_place {x y} {
  set column [expr {$x / $::tile}]
  set row [expr {$y / $::tile}]
  for {set ring 0} {$ring < 40} {incr ring} {
    set best ""
    set distance 1e18
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {![info exists ::cells_in($i,$j)]} continue
        foreach place $::cells_in($i,$j) {
          set here [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
          if {$here < $distance} {
            set distance $here
            set best $place
          }
        }
      }
    }
    if {$best ne ""} { return $best }
  }
  fail "no standard cell near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
}

proc find_register {name} {
  foreach inst [$::block getInsts] {
    set found [plain [$inst getName]]
    if {$found eq $name || [string first "$name\$" $found] == 0} { return $inst }
  }
  fail "no register $name to place spares beside"
}

# Kept compare nets
# The ECO finds each compare site by the nets that synthesis kept, so repair may not rebuild them.
set kept 0
set arrival_sites {}
foreach net [$block getNets] {
  set name [plain [$net getName]]
  if {![regexp {\.(arrival_first|x_equal|x_first)$} $name -> part]} continue
  $net setDoNotTouch 1
  incr kept
  if {$part ne "arrival_first"} continue
  # A site's group goes to the centre of its arrival part's pins, where the tie-break will sit.
  regexp {g_lane\[(\d)\]\.u_lane\.(.*)\.arrival_first$} $name -> lane site
  set site [string map {. _ carry0 carry carry1 carry} $site]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lappend arrival_sites [list $lane $site [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
if {[llength $arrival_sites] != 20} {
  fail "found [llength $arrival_sites] compare sites by their kept arrival parts, not 20"
}
puts "Kept compare nets held: $kept"

# Groups
set report [open $report_dir/spares.txt w]
puts $report "# group instance cell x_um y_um tie"
set spare_count 0
set tie_count 0
set spare_area 0
set group_index 0

proc add_group {group types x y} {
  global block dbu report spare_count tie_count spare_area spare_tie_cell spare_tie_fanout
  lassign [nearest_cell_place $x $y] x0 y0
  set row_height [[spare_master INVx1] getHeight]
  set row_width [expr {4 * $dbu}]
  set offset 0
  set row 0
  set clock ""
  set tied {}
  set index 0
  set members {}
  foreach type $types {
    if {$type eq "flops"} { set clock next; continue }
    if {$clock eq "next"} { set clock $type; continue }
    set master [spare_master $type]
    set name spare_${group}_${type}_$index
    set inst [odb::dbInst_create $block $master $name]
    if {$offset + [$master getWidth] > $row_width} {
      set offset 0
      incr row
    }
    $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    if {$clock ne ""} {
      # Flops sit on the clock port's net before the tree is built, so each one ends on an ungated leaf.
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      lappend tied [$inst findITerm D]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend tied $iterm }
      }
    }
    lappend members $inst
    incr index
    incr spare_count
  }

  # Ties
  set tie_master [spare_master $spare_tie_cell]
  set ties {}
  for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
    set name spare_${group}_tie_[llength $ties]
    set tie [odb::dbInst_create $block $tie_master $name]
    if {$offset + [$tie_master getWidth] > $row_width} {
      set offset 0
      incr row
    }
    $tie setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_height}]
    $tie setPlacementStatus PLACED
    set offset [expr {$offset + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend ties $name
    incr tie_count
  }

  # Spare flops stay free until the scan chains are stitched through them.
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
  foreach inst $members {
    set tie ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_*_low [$net getName]]} { set tie [string range [$net getName] 0 end-4] }
    }
    lassign [$inst getLocation] x y
    puts $::report [format "%s %s %s %.3f %.3f %s" $group [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $tie]
  }
}

# Compare sites and lane entries
foreach entry $arrival_sites {
  lassign $entry lane site x y
  add_group l${lane}_$site $spare_site $x $y
  lappend lane_places($lane) [list $x $y]
}
foreach lane [lsort [array names lane_places]] {
  set xs [lmap place $lane_places($lane) { lindex $place 0 }]
  set ys [lmap place $lane_places($lane) { lindex $place 1 }]
  add_group lane$lane $spare_lane [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Register block, synchronizer, header and ports
# A group goes beside the base register that does the same job, or beside a port's pin.
# A layout's settings may instead give a group the place (um) where its change wants the group's cells.
foreach {group anchor} $spare_anchors {
  set bterm [$block findBTerm $anchor]
  if {[info exists spare_places] && [dict exists $spare_places $group]} {
    lassign [dict get $spare_places $group] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
  } elseif {$bterm ne "NULL"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    lassign [[find_register $anchor] getLocation] x y
  }
  add_group $group [set spare_$group] $x $y
}

# General islands
set core [$block getCoreArea]
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows}]
    add_group g${column}_$row $spare_general [expr {round($x)}] [expr {round($y)}]
  }
}
close $report
puts [format "Spares: %d cells and %d ties, %.1f um2" $spare_count $tie_count [expr {double($spare_area) / $dbu / $dbu}]]
