# Setup slack at the ordering compare sites of a routed database, at each corner
# A site's slack is the worst path through the driver of its kept arrival part. On an ECO layout the same
# paths run through the tie-break cell that took its loads, so the report also gives the worst path through that
# cell's output.
source flow/setup.tcl
set ::clock_tree_built 1

read_libraries
read_db $::env(SITE_DATABASE)
read_constraints $sdc_func
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SITE_SPEF)
}

set block [ord::get_db_block]
set sites {
  insertion_select u_insert.u_new_vs_carry*
  ordering_window u_window.u_in_vs_lo
  ordering_window u_window.u_in_vs_hi
  sort_merge u_sort.u_merge.u_heads
  descent u_descent
}

proc worst_through {pin corner} {
  set ends [find_timing_paths -through $pin -path_delay max -scenes $corner -group_path_count 1]
  if {![llength $ends]} { return [list "" ""] }
  set end [lindex $ends 0]
  set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
  return [list [sta::time_sta_ui [$end slack]] $path]
}

set report [open $::env(SITE_REPORT) w]
puts $report "# $::env(SITE_DATABASE)"
puts $report [format "%-6s %-5s %-17s %-26s %10s %10s  %s" corner lane recurrence site "arrival" "tie" "worst path"]
set found 0
foreach corner $corners {
  for {set lane 0} {$lane < 4} {incr lane} {
    set prefix "u_back_end.g_lane\\\[$lane\\\].u_lane"
    foreach {recurrence site} $sites {
      # The kept arrival part, or where layout repair renamed it, the input of the site's gate beside x_equal and
      # x_first. The two carry compares share one arrival part.
      set arrival_net ""
      foreach name [list [string map {* 0} $site] [string map {* 1} $site]] {
        set net [$block findNet "$prefix.$name.arrival_first"]
        if {$net ne "NULL"} { set arrival_net $net }
      }
      foreach name [list [string map {* 0} $site] [string map {* 1} $site]] {
        if {$arrival_net ne ""} break
        set x_equal [$block findNet "$prefix.$name.x_equal"]
        set x_first [$block findNet "$prefix.$name.x_first"]
        if {$x_equal eq "NULL" || $x_first eq "NULL"} continue
        foreach iterm [$x_equal getITerms] {
          set inputs {}
          set reads_first 0
          foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} continue
            if {[$pin getNet] eq $x_first} {
              set reads_first 1
            } elseif {[$pin getNet] ne $x_equal} {
              lappend inputs [$pin getNet]
            }
          }
          if {$reads_first && [llength $inputs] == 1} { set arrival_net [lindex $inputs 0] }
        }
      }
      if {$arrival_net eq ""} { fail "no arrival part of $prefix.$site" }
      # On an ECO layout the tie-break cell reads the arrival part on C, or stands where the gate found it. On the
      # metal-only ECO it is a spare majority cell.
      set tie ""
      foreach iterm [$arrival_net getITerms] {
        set inst [$iterm getInst]
        set spare_majority [expr {[string match spare_* [$inst getName]] && [string match MAJ* [[$inst getMaster] getName]]}]
        if {![string match eco_tie_first_* [$inst getName]] && !$spare_majority} continue
        set tie "[$inst getName]/Y"
        if {[$iterm isOutputSignal]} { set arrival_net [[$inst findITerm C] getNet] }
      }
      incr found
      set driver ""
      foreach iterm [$arrival_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
      }
      lassign [worst_through [get_pins $driver] $corner] arrival path
      set tie_slack ""
      if {$tie ne ""} {
        lassign [worst_through [get_pins $tie] $corner] tie_slack path
        set tie_slack [format %.1f $tie_slack]
      }
      set timing_prefix [string map {\\ {}} $prefix]
      puts $report [format "%-6s %-5d %-17s %-26s %10.1f %10s  %s" $corner $lane $recurrence $site $arrival $tie_slack \
        [string map [list "$timing_prefix." ""] $path]]
    }
  }
}

# Clock gates of the lanes
# On the power-recovered layouts several gate enables in a lane decode registers of the insertion select, the
# ordering window or the sort merge (the tables', the event and held registers' and the merge output's), so the
# worst path into every lane gate's enable is judged with the compare sites.
set gate_pins [get_pins -quiet {u_back_end.g_lane*.u_lane.*u_icg/ENA}]
foreach corner $corners {
  foreach pin $gate_pins {
    set name [get_full_name $pin]
    regexp {g_lane\[([0-9])\]\.u_lane\.(.*)\.u_icg/ENA} $name -> lane gate
    set ends [find_timing_paths -to $pin -path_delay max -scenes $corner -group_path_count 1]
    if {![llength $ends]} { fail "no timed path into $name" }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set path "[get_full_name [get_property $end startpoint]] -> $name"
    puts $report [format "%-6s %-5d %-17s %-26s %10.1f %10s  %s" $corner $lane gate_enable $gate $slack "" \
      [string map [list "u_back_end.g_lane\[$lane\].u_lane." ""] $path]]
  }
}
close $report
if {$found != 2 * 20} { fail "found $found compare sites at two corners, expected 40" }
if {[llength $gate_pins] && [llength $gate_pins] % 4} { fail "found [llength $gate_pins] lane clock gates, not the same in every lane" }
puts [exec cat $::env(SITE_REPORT)]
