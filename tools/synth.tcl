# Flat synthesis of the block on the slow LVT library (gatesyn script)
proc setting {name} { return [string trim $::env($name)] }

set out_dir [setting SYNTH_OUT]
set report_dir [setting SYNTH_REPORTS]
file mkdir $out_dir $report_dir
set_thread_count [setting THREADS]

# Libraries
# The first library sets the time unit (ps), so the macros, which are in ns, come last.
set lib_dir [setting ASAP7_LIB_DIR]
set cell_libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty {*}$cell_libs
read_liberty {*}[setting MACRO_LIBS]
read_lef [setting TECH_LEF] [setting CELL_LEF] {*}[setting MACRO_LEFS]

# Cells left to later steps
# DFFHQx4 and the other plain flops without a scan twin stay out, so that every register can be swapped after
# the floorplan. Scan flops and clock gates come only from the swap and from the RTL's own instances.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
# A patch that goes onto spare cells may use only their types (SYNTH_CELLS) for its logic.
if {[info exists ::env(SYNTH_CELLS)] && [setting SYNTH_CELLS] ne ""} {
  set allowed [lmap type [setting SYNTH_CELLS] { string cat $type _ASAP7_75t_L }]
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name in $allowed || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|ASYNC)} $name]} continue
    lappend dont_use $name
  }
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Keep every register of the RTL under its own name and polarity, so that the sign-off RTL check and the
# equivalence proof can pair them.
# An ECO-ready layout also keeps the registers that only its ECO reads (SYNTH_KEEP_REGISTERS, a name a line).
if {[info exists ::env(SYNTH_KEEP_REGISTERS)] && [setting SYNTH_KEEP_REGISTERS] ne ""} {
  set_register_policy -also [setting SYNTH_KEEP_REGISTERS] keep
} else {
  set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

# Design
set includes {}
foreach dir [setting DESIGN_INC] { lappend includes -include $dir }
set defines {}
foreach define [setting DESIGN_DEFINES] { lappend defines -define $define }
read_rtl -top [setting DESIGN_TOP] {*}$includes {*}$defines {*}[setting DESIGN_FILES]
read_sdc -read_dir [setting SIGNOFF_SDC_DIR] [setting SDC]

# Ordering recurrences
# The ECO puts a tie-break level into every ordering compare, and the three recurrences of each lane must then
# still meet the clock, so they are built with a share of the period as extra margin (RECURRENCE_SHARE: a
# quarter at 800 MHz, none for the 1 GHz grade, which takes no ECO). Without it their
# compares and increments come out as ripple chains, because the paths meet the clock as they are. The
# insertion select also ends at the read address and enable of the lane's tables, and the ordering window runs
# from the lane's stage registers to the write port.
set recurrence_share [setting RECURRENCE_SHARE]
if {$recurrence_share > 0} {
  set recurrence_margin [expr {[get_property [get_clocks core_clk] period] * $recurrence_share}]
  set recurrences {}
  foreach module {u_insert u_window u_sort.u_merge} {
    lappend recurrences {*}[get_cells u_back_end.g_lane*.u_lane.$module.*]
  }
  set stages [get_cells u_back_end.g_lane*.u_lane.stage_*]
  set table_reads [get_pins {u_back_end.g_lane*.u_lane.u_table_*.u_macro/addr_in* u_back_end.g_lane*.u_lane.u_table_*.u_macro/ce_in}]
  set table_writes [get_pins {u_back_end.g_lane*.u_lane.u_table_*.u_macro/wd_in* u_back_end.g_lane*.u_lane.u_table_*.u_macro/we_in}]
  if {![llength $recurrences] || ![llength $stages] || ![llength $table_reads] || ![llength $table_writes]} {
    error "no recurrence registers or table pins found for the path margin"
  }
  set_path_margin -setup $recurrence_margin -from $recurrences
  set_path_margin -setup $recurrence_margin -to $recurrences
  set_path_margin -setup $recurrence_margin -to $table_reads
  set_path_margin -setup $recurrence_margin -from $stages -to $table_writes
}

synthesize -effort high -stages $out_dir/stages

# Results
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
