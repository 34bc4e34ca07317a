# One mode's constraints for hand-off, with the port budgets tied to pins of the routed clock tree
source flow/setup.tcl
set ::clock_tree_built 1

set mode $::env(HANDOFF_MODE)
set sdc [expr {$mode eq "func" ? $sdc_func : "constraints/$mode.sdc"}]
set handoff_dir $::env(HANDOFF_DIR)

# Routed block at both corners
read_libraries
read_db $::env(HANDOFF_DATABASE)
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/${top}_$corner.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]

# Reference pins
# The port budgets count from the mean clock arrival at the registers, which the SDC finds with the
# sign-off's own procedures when it is read. An integrator has no such procedures, so the hand-off copy
# names the register clock pin that they pick here, the one nearest the mean at both corners.
set channel [open $sdc]
set text [read $channel]
close $channel
set calls [lsort -unique [regexp -all -inline -- {\[at_mean_arrival [^\]\s]+\]} $text]]

set notes {}
set replacements {}
foreach call $calls {
  regexp {\[at_mean_arrival ([^\]\s]+)\]} $call -> clock
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} { fail "at_mean_arrival $clock gave no reference pin: $words" }
  set pin [lindex $words end]
  set pin_name [get_full_name $pin]

  set times {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set at ""
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $report \n] {
      if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
        set at [expr {($early + $late) / 2}]
      }
    }
    if {$at eq ""} { fail "no arrival of $clock at $pin_name at $corner" }
    lappend times [format "%.1f ps at %s (mean %.1f)" $at $corner $mean]
  }
  lappend notes "#   $clock: $pin_name, [join $times {, }]"
  lappend replacements $call "\[list -clock $clock -reference_pin \[get_pins [list $pin_name]\]\]"
  puts "$mode $clock reference pin $pin_name: [join $times {, }]"
}

# Hand-off copy
set signoff_procedures /opt/signoff/sdc.tcl
set lines [split [string trimright [string map $replacements $text] \n] \n]
set source_line [lsearch -regexp $lines "^\\s*source\\s+$signoff_procedures\\s*$"]
if {$source_line >= 0} {
  set resolved [list \
    "# Each clock's budgets count from the clock pin of the register nearest its mean arrival in the routed" \
    "# block. The pins and their arrivals:" \
    {*}$notes]
  set lines [lreplace $lines $source_line $source_line {*}$resolved]
}
set lines [linsert $lines 1 "# Written by flow/handoff_mode.tcl from $sdc and the routed block"]
set handoff_text "[join $lines \n]\n"
if {[string match *at_mean_arrival* $handoff_text] || [string match *$signoff_procedures* $handoff_text]} {
  fail "the hand-off copy of $sdc still needs $signoff_procedures"
}
set channel [open $handoff_dir/${top}_$mode.sdc w]
puts -nonewline $channel $handoff_text
close $channel
puts "Constraints of $mode: ${top}_$mode.sdc"
