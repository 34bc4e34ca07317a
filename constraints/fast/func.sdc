# Ocarina-FRC 1 GHz grade, functional mode (ps, fF)
# The 800 MHz file (constraints/func.sdc) with the core clock at 1000 ps and the bounds that count one core_clk period: the
# core reset and the crossings. The port budgets, the scan inputs' too, stay in ps as at 800 MHz, since the
# wires to the neighbours and the tester set them, not the period.

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift and test logic are idle in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they carry 10% each way in place of a slow and a fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# Port budgets count from the mean clock arrival at the registers, since neighbours are clocked from one
# balanced tree at the top.
source /opt/signoff/sdc.tcl

# Shape input, core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 625 [get_ports {shape_tdata[*] shape_tvalid shape_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {shape_tdata[*] shape_tvalid shape_tlast}]
set_output_delay {*}$outside -max 625 [get_ports shape_tready]
set_output_delay {*}$outside -min 0 [get_ports shape_tready]

# Trapezoid output, core_clk
set_input_delay {*}$outside -max 500 [get_ports trap_ready]
set_input_delay {*}$outside -min 0 [get_ports trap_ready]
set_output_delay {*}$outside -max 500 [get_ports {trap_data[*] trap_valid trap_last}]
set_output_delay {*}$outside -min 0 [get_ports {trap_data[*] trap_valid trap_last}]

# AHB-Lite and its reset, fabric_clk
set outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$outside -max 2000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Core reset
# core_rst_n is asserted asynchronously and is read only by the first stages of two-flop synchronizers, one
# in each domain. The bound keeps those wires within one core_clk period.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on an asynchronous input, whose synchronizer takes the metastability.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and fabric_clk
# The clocks are asynchronous, and every path between them ends at a two-flop synchronizer or at data held
# still under a synchronized handshake. One core_clk period bounds each path, so the data has settled before
# its qualifier leaves the synchronizer in the other domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold is meaningless between asynchronous clocks. The synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# fabric_rst_n also enters the core domain through a synchronizer, 2000 ps after the fabric_clk edge at the
# pin. Its bound is that budget plus one core_clk period on chip.
set_max_delay 3000 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk]

# Scan inputs
# scan_in reaches only the scan data pins of the first register in each chain, which scan_en deselects here.
# It is timed all the same, so that every endpoint has a check, with the 625 ps that the tester has at 800 MHz.
set core_scan_in {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 625 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 625 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
