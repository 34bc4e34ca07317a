# Ocarina-FRC, scan shift mode (ps, fF)

# Clocks
# The tester drives both clock ports at 10 ns.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en selects the scan data of every register and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl

# Scan chains
# Chains 0 to 14 shift on core_clk and chain 15 on fabric_clk. The tester takes a quarter of the period on
# each side.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2500 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Functional ports
# They keep their functional budgets, counted on the shift clocks, so that every endpoint has a check.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 625 [get_ports {shape_tdata[*] shape_tvalid shape_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {shape_tdata[*] shape_tvalid shape_tlast}]
set_output_delay {*}$outside -max 625 [get_ports shape_tready]
set_output_delay {*}$outside -min 0 [get_ports shape_tready]
set_input_delay {*}$outside -max 500 [get_ports trap_ready]
set_input_delay {*}$outside -min 0 [get_ports trap_ready]
set_output_delay {*}$outside -max 500 [get_ports {trap_data[*] trap_valid trap_last}]
set_output_delay {*}$outside -min 0 [get_ports {trap_data[*] trap_valid trap_last}]
set outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$outside -max 2000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Core reset
# core_rst_n is asynchronous and is read only by the first stages of two-flop synchronizers. The tester
# holds it released while shifting, and one shift period bounds its wires.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on an asynchronous input, whose synchronizers take the metastability.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and fabric_clk
# No chain crosses a domain, and the functional crossings end at synchronizers or at data held under a
# synchronized handshake, as in functional mode. One shift period bounds each path.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold is meaningless between asynchronous clocks. The synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# fabric_rst_n enters the core domain through a synchronizer, 2000 ps after the fabric_clk edge at the pin.
set_max_delay 12000 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
