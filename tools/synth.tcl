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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Keep every register of the RTL under its own name and polarity, so that the sign-off RTL check and the
# equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set includes {}
foreach dir [setting DESIGN_INC] { lappend includes -include $dir }
set defines {}
foreach define [setting DESIGN_DEFINES] { lappend defines -define $define }
read_rtl -top [setting DESIGN_TOP] {*}$includes {*}$defines {*}[setting DESIGN_FILES]
read_sdc -read_dir [setting SIGNOFF_SDC_DIR] [setting SDC]

synthesize -effort high -stages $out_dir/stages

# Results
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
