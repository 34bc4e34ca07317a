# Power grid: M1/M2 rails, M5/M6/M7 straps, M8/M9 mesh, SRAM grids on their M4 pins
source flow/setup.tcl
load_stage floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 stays mostly free for signals: one pair of straps every 13.5 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the V6 and V8 spacing rules, so the cuts get wider pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The core M5 straps run over the SRAMs, which block only M1 to M4, and drop onto their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Checks
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.txt
}

save_stage pdn
