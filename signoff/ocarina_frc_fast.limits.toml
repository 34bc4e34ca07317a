# Ocarina-FRC 1 GHz grade limits, from the specification
# The same block, RTL and outline as the 800 MHz grade, with the core clock at 1.0 ns.
kind = "block"
kit = "asap7"
cells = 93000                   # planned size at four lanes, as the 800 MHz grade

[limits]
ir_drop_pct = 2                 # static drop, each rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_128x64 = 4.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets in functional mode, in ns as at 800 MHz: they are set by the wires to the neighbours
[[timing.port]]
name = "shape_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "trap_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Throughput: longest scanline of a lane holding 256 active edges, in core cycles
[[goal]]
figure = "bench_lane_scanline_cycles"
max = 270

# Same outline as the 800 MHz grade: die 330.966 x 222.48 um
[[goal]]
figure = "die_area_um2"
min = 73600
max = 73700
