# Libraries, views, corners and helpers shared by every layout stage
source flow/config
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc read_views {} {
  global lef_dir threshold_flavors macro_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# The macros have only a typical view, which both corners take. The SDC derates them.
proc read_libraries {} {
  global lib_dir corners threshold_flavors macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavor $threshold_flavors {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock wires run on M5, which has under half the resistance that the kit's clock estimate assumes.
  set_wire_rc -clock -layer M5
  # The kit gives M8 and M9 no resistance, which stops power grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Every object query in the constraints must find something, so that no line silently constrains nothing.
proc read_constraints {file} {
  set ::unmatched {}
  foreach query {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename $query ::flow_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {![llength $found]} { lappend ::unmatched "QUERY $args" }
      return $found
    }]
  }
  read_sdc $file
  foreach query {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename $query {}
    rename ::flow_$query $query
  }
  if {[llength $::unmatched]} {
    fail "[llength $::unmatched] constraint queries in $file match nothing: [join $::unmatched {; }]"
  }
}

proc load_stage {stage} {
  global build_dir sdc_func
  read_libraries
  read_db $build_dir/$stage.odb
  read_constraints $sdc_func
  set_parasitics
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_stage {stage {def 0}} {
  global build_dir
  write_db $build_dir/$stage.odb
  if {$def} {
    write_def $build_dir/$stage.def
  }
}

proc check_supply_pins {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    fail "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  puts "Supply pins: all connected"
}

# Every signal port that the logic reads or drives meets a buffer and nothing else.
proc check_port_buffers {} {
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # Clock ports meet their tree's root, or the registers themselves before the tree is built.
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} { set clock 1 }
    }
    if {$clock} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match TIE* [$master getName]] && ![$master isBlock]} {
        lappend faults "[$bterm getName] meets [[$iterm getInst] getName]"
      }
    }
  }
  if {[llength $faults]} {
    fail "[llength $faults] ports without a buffer: [join [lrange $faults 0 9] {; }]"
  }
}

proc check_constrained_endpoints {} {
  global report_dir
  set file $report_dir/unconstrained.txt
  check_setup -verbose -unconstrained_endpoints > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    fail "unconstrained endpoints, see $file:\n[join [lrange [split $text \n] 0 9] \n]"
  }
  puts "Endpoints: all constrained"
}

# Additions of the layout tool in use, from the folder that LAYOUT_HOOKS names; none without it
proc stage_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} return
  set file $::env(LAYOUT_HOOKS)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Worst setup and hold slack and setup TNS at each corner, into STAGE_timing.txt
proc report_corner_timing {stage} {
  global corners report_dir
  set channel [open $report_dir/${stage}_timing.txt w]
  puts $channel [format "%-8s %10s %12s %10s %10s" corner "setup ps" "setup TNS" "hold ps" "hold TNS"]
  foreach corner $corners {
    set row [list $corner]
    foreach side {max min} {
      set worst ""
      set total 0.0
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq ""} { set worst $slack }
        set total [expr {$total + $slack}]
      }
      if {$worst eq ""} {
        set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
        set worst [get_property [lindex $ends 0] slack]
      }
      lappend row $worst $total
    }
    puts $channel [format "%-8s %10.1f %12.1f %10.1f %10.1f" {*}$row]
  }
  close $channel
  puts [exec cat $report_dir/${stage}_timing.txt]
}
