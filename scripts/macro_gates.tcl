# Every macro clock pin behind its own wrapper's clock gate, from a DEF
source flow/config
set listed 5
set misses 0

proc report {ok item detail} {
  puts [format "%-4s %s: %s" [expr {$ok ? "PASS" : "MISS"}] $item $detail]
  if {!$ok} { incr ::misses }
}

proc listing {faults} {
  set text [join [lrange $faults 0 [expr {$::listed - 1}]] "; "]
  if {[llength $faults] > $::listed} { append text "; and [expr {[llength $faults] - $::listed}] more" }
  return $text
}

# Views
# Liberty tells buffers from other cells, and marks the integrated clock gates. One corner is enough for that.
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $lef_dir/$master.lef
}
set corner [lindex $corners 0]
set clock_gates {}
foreach flavor $threshold_flavors {
  foreach group {INVBUF SEQ} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*] {
      read_liberty $file
      set channel [open $file rb]
      set text [read $channel]
      close $channel
      if {[string match *.gz $file]} { set text [zlib gunzip $text] }
      set cell ""
      foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
          set cell $name
        } elseif {$cell ne "" && [string match *clock_gating_integrated_cell* $line]} {
          lappend clock_gates $cell
        }
      }
    }
  }
}
if {![llength $clock_gates]} { report 0 "clock gates in Liberty" "none marked" }
read_def $::env(MACRO_GATES_DEF)
set block [ord::get_db_block]

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {$master in $::clock_gates} { return gate }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne "" && [get_property $cell is_buffer]} { return buffer }
  return other
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Trace from each macro clock pin
# The walk goes up through buffers and stops at the first other cell, a port or an undriven net.
set macros 0
set unconnected {}
set not_gated {}
set foreign {}
set undriven_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    lappend unconnected $name
    continue
  }
  set net [$pin getNet]
  set path {}
  set reached ""
  while {$reached eq ""} {
    if {[llength [$net getBTerms]]} {
      set reached "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set reached "undriven net [$net getName]"
      break
    }
    set cell [$driver getInst]
    set kind [cell_kind $cell]
    if {$kind ne "buffer"} {
      set reached $kind
      break
    }
    lappend path [$cell getName]
    if {[llength $path] > 64} {
      set reached "a loop of buffers"
      break
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      set reached "unconnected input of [$cell getName]"
      break
    }
  }
  if {$reached eq "other"} {
    set reached "[$cell getName] ([[$cell getMaster] getName])"
  }
  set through [expr {[llength $path] ? " through [join $path {, }]" : ""}]
  if {$reached ne "gate"} {
    lappend not_gated "$name reaches $reached$through"
    continue
  }

  # Own gate: the macro's wrapper is the gate's wrapper
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  if {![string equal -length [string length $wrapper.] $wrapper. [$cell getName]]} {
    lappend foreign "$name reaches [$cell getName]$through"
  }
  set clock [$cell findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ([driver_of [$clock getNet]] eq "NULL" \
      && ![llength [[$clock getNet] getBTerms]])} {
    lappend undriven_gates "[$cell getName] of $name"
  }
}

report [expr {$macros > 0 && ![llength $unconnected]}] "macro clock pins" \
  [expr {[llength $unconnected] ? "[llength $unconnected] of $macros unconnected: [listing $unconnected]" : "$macros connected"}]
report [expr {![llength $not_gated]}] "gated through buffers only" \
  [expr {[llength $not_gated] ? "[llength $not_gated] of $macros not: [listing $not_gated]" : "$macros of $macros"}]
report [expr {![llength $foreign]}] "own wrapper's gate" \
  [expr {[llength $foreign] ? "[llength $foreign] on another wrapper's gate: [listing $foreign]" : "every gate reached shares its macro's wrapper"}]
report [expr {![llength $undriven_gates]}] "gate clocks driven" \
  [expr {[llength $undriven_gates] ? "[llength $undriven_gates] gates with an open clock input: [listing $undriven_gates]" : "every gate reached has a driven clock input"}]

if {$misses} {
  puts "MACRO GATES FAIL: $misses misses, $macros macros"
  exit 1
}
puts "MACRO GATES PASS: $macros macros, each behind its own wrapper's gate"
