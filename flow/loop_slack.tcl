# Setup slack of the three ordering recurrences in every lane
# A recurrence's slack is the worst of the paths that start or end at its registers. The insertion select also
# steers the read address and enable of the lane's two tables, so paths into those pins count for it as well.
# The ordering window counts the paths from its input, the lane's stage registers, through to the write port.
proc register_pins {prefix} {
  set clock_pins {}
  set data_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0} continue
    if {![[$inst getMaster] isSequential]} continue
    # Timing names drop the backslashes that the database keeps in escaped bus indices.
    set timing_name [string map {\\ {}} $name]
    lappend clock_pins [sta::find_pin "$timing_name/CLK"]
    foreach pin_name {D SE SI} {
      set pin [sta::find_pin "$timing_name/$pin_name"]
      if {$pin ne "NULL" && $pin ne ""} { lappend data_pins $pin }
    }
  }
  return [list $clock_pins $data_pins]
}

proc table_pins {lane_prefix patterns} {
  set pins {}
  foreach table {u_table_a u_table_b} {
    set inst [[ord::get_db_block] findInst "$lane_prefix.$table.u_macro"]
    if {$inst eq "NULL"} continue
    set timing_name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          lappend pins [sta::find_pin "$timing_name/$pin_name"]
          break
        }
      }
    }
  }
  return $pins
}

# Each query is a list of -from and -to options.
proc worst_path_of {queries} {
  set worst ""
  foreach query $queries {
    foreach end [find_timing_paths {*}$query -path_delay max -group_path_count 1] {
      if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
  }
  return $worst
}

set loop_target [expr {$recurrence_margin * [get_property [get_clocks core_clk] period]}]
set loop_worst ""
set loop_report [open $report_dir/loop_slack.txt w]
puts $loop_report [format "%-5s %-17s %9s  %s" lane recurrence "slack ps" "worst path"]
for {set lane 0} {$lane < 8} {incr lane} {
  set base "u_back_end.g_lane\\\[$lane\\\].u_lane"
  set timing_base [string map {\\ {}} $base]
  foreach {label module} {insertion_select u_insert ordering_window u_window sort_merge u_sort.u_merge} {
    lassign [register_pins "$base.$module."] clock_pins data_pins
    if {![llength $clock_pins]} continue
    set queries [list [list -from $clock_pins] [list -to $data_pins]]
    if {$module eq "u_insert"} {
      lappend queries [list -to [table_pins $base {addr_in* ce_in}]]
    }
    if {$module eq "u_window"} {
      lappend queries [list -from [lindex [register_pins "$base.stage_"] 0] -to [table_pins $base {wd_in* we_in}]]
    }
    set end [worst_path_of $queries]
    set slack [sta::time_sta_ui [$end slack]]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set path [string map [list "$timing_base." ""] "$from -> $to"]
    set mark [expr {$slack < $loop_target ? "  (short)" : ""}]
    puts $loop_report [format "%-5d %-17s %9.1f  %s%s" $lane $label $slack $path $mark]
    if {$loop_worst eq "" || $slack < $loop_worst} { set loop_worst $slack }
  }

  # Clock gates of the power-recovered lanes, whose enables may decode a recurrence, count with the recurrences.
  set gate_pins [get_pins -quiet "$timing_base.*u_icg/ENA"]
  if {[llength $gate_pins]} {
    set end [worst_path_of [list [list -to $gate_pins]]]
    set slack [sta::time_sta_ui [$end slack]]
    set path [string map [list "$timing_base." ""] \
      "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"]
    set mark [expr {$slack < $loop_target ? "  (short)" : ""}]
    puts $loop_report [format "%-5d %-17s %9.1f  %s%s" $lane gate_enables $slack $path $mark]
    if {$slack < $loop_worst} { set loop_worst $slack }
  }
}
puts $loop_report [format "Worst %.1f ps against a target of %.1f ps" $loop_worst $loop_target]
close $loop_report
puts [exec cat $report_dir/loop_slack.txt]
