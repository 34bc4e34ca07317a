# Parasitics and timing model of the routed block at one corner
source flow/setup.tcl
set ::clock_tree_built 1

# A session loads one corner only, so that the fast model cannot take the slow clock-to-output times.
set corner $::env(HANDOFF_CORNER)
if {$corner ni $corners} { fail "HANDOFF_CORNER is $corner, not one of $corners" }
set corners [list $corner]
set handoff_dir $::env(HANDOFF_DIR)

read_libraries
read_db $::env(HANDOFF_DATABASE)
set_parasitics

# Parasitics
# The kit's rules hold a single model, so both corners extract the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $handoff_dir/${top}_$corner.spef
write_spef $spef
read_spef -corner $corner $spef

# Constraints for the model
# The copy leaves out the input drivers. A model writer that counts a driver into every arc, the clock
# ports' included, makes the block's hold look better at the top than it is.
set model_sdc $build_dir/func_model_$corner.sdc
set source [open $sdc_func]
set copy [open $model_sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {!$dropped} { fail "$sdc_func has no set_driving_cell line to leave out" }
read_constraints $model_sdc
set_propagated_clock [all_clocks]

# Timing model
report_corner_timing handoff_$corner
write_timing_model -corner $corner -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
puts "Views at $corner: ${top}_$corner.spef, ${top}_$corner.lib"
