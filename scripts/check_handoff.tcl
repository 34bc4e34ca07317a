# One hand-off SDC read on the hand-off netlist with the kit's Liberty, as an integrator reads it
source flow/setup.tcl
read_libraries
read_verilog $::env(CHECK_NETLIST)
link_design $top

# read_constraints stops on any query that matches nothing. Warnings between the markers count as misses too.
puts "SDC READ BEGIN"
read_constraints $::env(CHECK_SDC)
puts "SDC READ END"
puts "Clocks: [lmap clock [all_clocks] { get_name $clock }]"
