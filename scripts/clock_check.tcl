# Clock insertion delay and skew at every register and macro clock pin, per clock and corner, from a DEF
source flow/config
if {[info exists ::env(CLOCK_LIMITS)]} {
  source $::env(CLOCK_LIMITS)
}
set worst_listed 5
set misses 0

proc report {ok item detail} {
  puts [format "%-4s %s: %s" [expr {$ok ? "PASS" : "MISS"}] $item $detail]
  if {!$ok} { incr ::misses }
}

# Views at both corners
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $lef_dir/$master.lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach flavor $threshold_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Parasitics
# A routed DEF is extracted. A placed one gets estimates, with clock wires on M5 as the tree was built.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  set spef [file join [file dirname $::env(CLOCK_DEF)] clock_check.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "Parasitics: [expr {$routed ? {extracted} : {estimated from placement}}]"

# Arrivals
# A pin's arrival is taken midway between its early and late arrival, which takes the OCV derates out.
set sinks [all_registers -clock_pins]
if {![llength $sinks]} { report 0 "clock sinks" "none found" }
foreach pin $sinks {
  set name [get_full_name $pin]
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
        lappend arrivals($clock,$corner) [list [expr {($early + $late) / 2}] $name]
      }
    }
  }
}

# Insertion and skew
foreach clock [lsort [array names arrivals]] {
  lassign [split $clock ,] clock_name corner
  set sorted [lsort -real -index 0 $arrivals($clock)]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set skew [expr {$latest - $earliest}]
  puts [format "\n%s at %s: %d sinks, insertion %.1f ps, earliest %.1f ps, skew %.1f ps" \
    $clock_name $corner [llength $sorted] $latest $earliest $skew]
  puts "  latest pins"
  foreach entry [lrange [lreverse $sorted] 0 [expr {$worst_listed - 1}]] {
    puts [format "    %7.1f  %s" {*}$entry]
  }
  puts "  earliest pins"
  foreach entry [lrange $sorted 0 [expr {$worst_listed - 1}]] {
    puts [format "    %7.1f  %s" {*}$entry]
  }
  if {$clock_name eq "core_clk"} {
    report [expr {$latest <= $clock_max_insertion}] "core_clk insertion at $corner" \
      [format "%.1f ps, limit %.1f ps" $latest $clock_max_insertion]
    report [expr {$skew <= $clock_max_skew}] "core_clk skew at $corner" \
      [format "%.1f ps, limit %.1f ps" $skew $clock_max_skew]
  }
}

# Every sink must be clocked at every corner
foreach corner $corners {
  if {![info exists arrivals(core_clk,$corner)]} {
    report 0 "core_clk at $corner" "no sink has an arrival"
    continue
  }
  set clocked 0
  foreach name [array names arrivals *,$corner] {
    incr clocked [llength $arrivals($name)]
  }
  report [expr {$clocked >= [llength $sinks]}] "clocked sinks at $corner" "$clocked of [llength $sinks]"
}

if {$misses} {
  puts "CLOCK CHECK FAIL: $misses misses"
  exit 1
}
puts "CLOCK CHECK PASS"
