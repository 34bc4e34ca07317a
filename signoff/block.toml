# What both grades share: macro models, inserted scan ports, the port budgets that the locked limits leave to
# the specification, structure allowances, crossings and re-encoded registers

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Port budgets that the locked limits leave to the specification: the
# fabric reset in func mode, the scan ports, every port in shift mode, and
# the drivers and loads of all ports.
[[timing.port]]
name = "fabric_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "shape_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "trap_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Structure
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has zero wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access at haddr[11:2] whatever its size, htrans[0] does not tell a transfer from none, and writable register bits are CONTROL 0 to 2 and IRQ 0 and 1; CONTROL 8 is listed for each revision"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control[0]", "u_status_cdc.acknowledge", "u_status_cdc.request"]
reason = "CONTROL.enable into the core, and the request and acknowledge of the status handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.meta", "u_status_cdc.u_core_reset_sync.meta"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and reaches only the two-flop synchronizers of the core reset and of its copy in the fabric domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_status_cdc.u_fabric_reset_sync.meta"]
modes = ["func"]
reason = "the AHB reset reaches the core domain only through a two-flop synchronizer, which resets the core side of the status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.hold", "u_status_cdc.hold_done", "u_status_cdc.hold_error", "u_status_cdc.hold_code", "u_status_cdc.hold_where"]
reason = "the status bundle and the end-record events are held in the core while the request is open, and the fabric loads them only when its synchronized request toggles"

# Synthesis with the recurrences' margin rebuilds the divider's stage registers in other encodings, which
# the register-by-register comparison with the RTL cannot follow.
[[retimed]]
registers = ["u_front_end.u_builder.u_divider.*"]
reason = "synthesis re-encodes the shared divider's pipeline registers; the placed netlist is proved equal to the RTL as a whole by the equivalence run in CI (2,339 compare points)"

# Every run within 270 cycles a scanline, the insertion case's included, since the locked goal reads the workload's run alone
[[goal]]
figure = "bench_max_lane_scanline_cycles"
max = 270

# Seed repeats of two tests, which still count for coverage and mutants
# They left the design's bench to make room for the corners and insertion runs, since a bench has twelve runs at most.
[[extra_bench]]
top = "ocarina_frc_tb"
files = ["tb/frc_tb_if.sv", "tb/frc_tb_pkg.sv", "tb/ocarina_frc_tb.sv"]
plusargs = ["+test=backpressure +seed=3", "+test=core_reset +seed=2"]
