# Outline, macro columns, pins and taps
source flow/setup.tcl
read_views
read_libraries
read_verilog $build_dir/synth.v
link_design $top
read_constraints $sdc_func
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc area_um2 {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }

# Measured area
# Flops are counted at the size of their scan twin, because the swap comes after this outline is fixed.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + [area_um2 $twin] - [area_um2 $master]}]
  }
}

# Outline
set tap_area [area_um2 [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]]
set row_height 0.27
set site_width 0.054
if {$core_width eq "" || $core_height eq ""} {
  set taps 0.0
  foreach pass {1 2} {
    set core_area [expr {($cell_area + $scan_growth + $macro_area + $taps * $tap_area) / $target_utilization}]
    set height [expr {sqrt($core_area / $aspect_ratio)}]
    set rows [expr {2 * int(ceil($height / $row_height / 2))}]
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
    # Two end caps per row and its pieces beside the macros, and taps at twice the tap distance
    set taps [expr {$rows * (ceil($core_width / (2 * $tap_distance)) + 6)}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set west $core_margin
set south $core_margin
set east [expr {$core_margin + $core_width}]
set north [expr {$core_margin + $core_height}]

# Macros by role
set roles {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $lane_macro_master} {
    foreach role {bucket table_a table_b} {
      if {[regexp [set ${role}_pattern] $name -> lane]} {
        dict set roles $role$lane $inst
      }
    }
    if {[regexp $output_pattern $name]} {
      dict lappend roles output $inst
    }
  } elseif {$master eq $staging_master} {
    dict lappend roles staging $inst
  } elseif {$master eq $stack_master} {
    dict set roles stack $inst
  }
}
set expected {stack staging output}
foreach lane {0 1 2 3} {
  lappend expected bucket$lane table_a$lane table_b$lane
}
foreach role $expected {
  if {![dict exists $roles $role]} { fail "no macro found for $role" }
}
if {[llength [dict get $roles staging]] != 2 || [llength [dict get $roles output]] != 2} {
  fail "expected two staging and two output-buffer macros"
}

set macro_width [um [[[dict get $roles bucket0] getMaster] getWidth]]
set macro_height [um [[[dict get $roles bucket0] getMaster] getHeight]]

# The pins of every macro sit on its west edge in R0. A north macro is flipped (MX) so that its clock and
# address pins, at the top of the view, face the corridor like those of the south macro below it.
proc place_facing {inst x y facing half} {
  set orient [dict get {west,south R0 east,south MY west,north MX east,north R180} $facing,$half]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  if {$half eq "north" && [um [$box yMax]] > $::north} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

# Lane array
# Six columns of two macros, flush with the north and south core edges. Lanes 0 and 1 mirror each other about
# the column with their buckets, as do lanes 2 and 3, and each lane's three macros face its own channel.
# A core narrower than planned takes the difference from the west and east regions alike.
set pair_width [expr {3 * $macro_width + 2 * $lane_channel}]
set spare [expr {$core_width - 2 * $pair_width}]
set planned [expr {$west_region + $east_region}]
if {$spare < $planned} {
  set west_region [expr {$west_region * $spare / $planned}]
  set east_region [expr {$east_region * $spare / $planned}]
  puts [format "Regions: %.1f um west and %.1f um east, short of the plan" $west_region $east_region]
}
if {$east_region < $output_strip + $macro_width} { fail "the core is too narrow for the output-buffer column" }
set pair_gap [expr {$core_width - $west_region - $east_region - 2 * $pair_width}]
set step [expr {$macro_width + $lane_channel}]
set column_x {}
set x [expr {$west + $west_region}]
foreach column {0 1 2} {
  lappend column_x [expr {$x + $column * $step}]
}
set x [expr {[lindex $column_x 2] + $macro_width + $pair_gap}]
foreach column {0 1 2} {
  lappend column_x [expr {$x + $column * $step}]
}
set north_y [expr {$north - $macro_height}]
set lane_plan {
  0 {table 0 east bucket 1 west}
  1 {bucket 1 east table 2 west}
  2 {table 3 east bucket 4 west}
  3 {bucket 4 east table 5 west}
}
foreach {lane plan} $lane_plan {
  foreach {kind column facing} $plan {
    set x [lindex $column_x $column]
    if {$kind eq "table"} {
      place_facing [dict get $roles table_a$lane] $x $north_y $facing north
      place_facing [dict get $roles table_b$lane] $x $south $facing south
    } elseif {$lane % 2 == 0} {
      place_facing [dict get $roles bucket$lane] $x $north_y $facing north
    } else {
      place_facing [dict get $roles bucket$lane] $x $south $facing south
    }
  }
}

# Front-end column
# Staging and stack stand in one column from the south edge, pins east, with room to the west for the shape
# input registers and to the north for the AHB slave.
set x [expr {$west + $frontend_column_x}]
set y $south
foreach inst [concat [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $roles staging]] [dict get $roles stack]] {
  place_facing $inst $x $y east south
  # Abutting macros put the upper one's lowest pin 48 nm from the lower one's M4 obstruction, under the
  # wide-metal spacing of 72 nm, so each keeps one row of gap.
  set y [expr {$y + [um [[$inst getMaster] getHeight]] + 0.27}]
}

# Output-buffer column
# Pins face east, towards the output registers and the trapezoid pins.
set x [expr {$east - $output_strip - $macro_width}]
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $roles output]] even odd
place_facing $even $x $north_y east north
place_facing $odd $x $south east south

# Macro legality
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} { fail "macro $name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "Macros: [llength $macros] placed, inside the core, on grid, no overlap"

# Pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# The core clock and reset enter at the south mouth of lane channel 1, where the clock trunk starts.
set clock_x [expr {[lindex $column_x 1] + $macro_width + $lane_channel / 2}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary

# Scan pins spread along the south edge, with chain 15 westmost, next to the fabric logic, and the other
# chains in order from west to east, clear of the clock pins. scan_en and test_mode stand mid-way, so that
# the top of each buffer tree is about as far from every part of the block.
set scan_order [list scan_in\[$fabric_chain\] scan_out\[$fabric_chain\]]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $core_chains / 2} { lappend scan_order scan_en test_mode }
  if {$chain != $fabric_chain} { lappend scan_order scan_in\[$chain\] scan_out\[$chain\] }
}
set pitch [expr {($core_width - 10.0) / [llength $scan_order]}]
set x [expr {$west + 5.0}]
foreach name $scan_order {
  if {abs($x - $clock_x) < 4.0} { set x [expr {$x + 8.0}] }
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# The pin placer orders the pins of each side by the netlist, so a layout that must keep another's pins
# places them from that layout's record instead.
if {$pin_record ne ""} {
  source $pin_record
} else {
  set west_end [expr {$west + $west_region}]
  set_io_pin_constraint -pin_names [port_names $shape_ports] -region left:*
  set_io_pin_constraint -pin_names [port_names $trap_ports] -region right:*
  set_io_pin_constraint -pin_names [port_names $ahb_ports] -region top:[format %.2f $west]-[format %.2f $west_end]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
}

# Keep-outs
# The halo is a hard blockage for global placement as well as a gap in the rows.
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

# Taps
# Rows keep the macro halo clear and drop pieces too short to hold a tap.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage floorplan
