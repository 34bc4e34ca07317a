# SLVT share of the standard cells in a placed or routed DEF
source flow/config
set slvt_limit 0.28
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

# Count
# Taps, decaps and fillers have no function and are left out, as the netlist leaves them out.
set physical {TAPCELL_* DECAP* FILLER*}
set cells 0
set slvt 0
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} continue
  incr cells
  if {![regexp {_ASAP7_75t_(\w+)$} $name -> flavor]} {
    puts "MISS threshold flavour: $name has none"
    exit 1
  }
  dict incr flavors $flavor
  if {$flavor eq "SL"} { incr slvt }
}
if {!$cells} {
  puts "MISS cells: none found in $::env(CHECK_DEF)"
  exit 1
}

set share [expr {double($slvt) / $cells}]
puts "Cells by flavour: [join [lmap {flavor count} $flavors { format "%s %d" $flavor $count }] {, }]"
set detail [format "%.1f%% (%d of %d cells), limit %.0f%%" [expr {100.0 * $share}] $slvt $cells [expr {100.0 * $slvt_limit}]]
if {$share > $slvt_limit} {
  puts "MISS SLVT share: $detail"
  puts "VT CHECK FAIL"
  exit 1
}
puts "PASS SLVT share: $detail"
puts "VT CHECK PASS"
