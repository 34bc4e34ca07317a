# ECO revision: the edge-order patch applied by make to a copy of the RTL,
# implemented as a script on the routed base database
design = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["pins", "outline", "clock_tree", "placement"]
# The ECO adds these 64 flops on existing clock leaves and takes out the four gates of the old read-back of
# CONTROL bit 8 (names from the routed base of run r36).
except = [
  "u_back_end.g_lane[0].u_lane.previous_key[8]$_DFFE_PP_",
  "u_back_end.g_lane[0].u_lane.stage_key[8]$_DFF_P_",
  "u_back_end.g_lane[0].u_lane.u_new.key[0][8]$_DFFE_PP_",
  "u_back_end.g_lane[0].u_lane.u_new.key[1][8]$_DFFE_PP_",
  "u_back_end.g_lane[0].u_lane.u_new.key[2][8]$_DFFE_PP_",
  "u_back_end.g_lane[0].u_lane.u_new.key[3][8]$_DFFE_PP_",
  "u_back_end.g_lane[0].u_lane.u_sort.u_merge.a_key[44]$_DFF_P_",
  "u_back_end.g_lane[0].u_lane.u_sort.u_merge.a_key[80]$_DFFE_PP_",
  "u_back_end.g_lane[0].u_lane.u_sort.u_merge.a_key[8]$_DFF_P_",
  "u_back_end.g_lane[0].u_lane.u_sort.u_merge.b_key[44]$_DFF_P_",
  "u_back_end.g_lane[0].u_lane.u_sort.u_merge.b_key[80]$_DFFE_PP_",
  "u_back_end.g_lane[0].u_lane.u_sort.u_merge.b_key[8]$_DFF_P_",
  "u_back_end.g_lane[0].u_lane.u_window.hi_key[8]$_DFF_P_",
  "u_back_end.g_lane[0].u_lane.u_window.lo_key[8]$_DFF_P_",
  "u_back_end.g_lane[0].u_lane.written_key[8]$_DFF_P_",
  "u_back_end.g_lane[1].u_lane.previous_key[8]$_DFFE_PP_",
  "u_back_end.g_lane[1].u_lane.stage_key[8]$_DFF_P_",
  "u_back_end.g_lane[1].u_lane.u_new.key[0][8]$_DFFE_PP_",
  "u_back_end.g_lane[1].u_lane.u_new.key[1][8]$_DFFE_PP_",
  "u_back_end.g_lane[1].u_lane.u_new.key[2][8]$_DFFE_PP_",
  "u_back_end.g_lane[1].u_lane.u_new.key[3][8]$_DFFE_PP_",
  "u_back_end.g_lane[1].u_lane.u_sort.u_merge.a_key[44]$_DFF_P_",
  "u_back_end.g_lane[1].u_lane.u_sort.u_merge.a_key[80]$_DFFE_PP_",
  "u_back_end.g_lane[1].u_lane.u_sort.u_merge.a_key[8]$_DFF_P_",
  "u_back_end.g_lane[1].u_lane.u_sort.u_merge.b_key[44]$_DFF_P_",
  "u_back_end.g_lane[1].u_lane.u_sort.u_merge.b_key[80]$_DFFE_PP_",
  "u_back_end.g_lane[1].u_lane.u_sort.u_merge.b_key[8]$_DFF_P_",
  "u_back_end.g_lane[1].u_lane.u_window.hi_key[8]$_DFF_P_",
  "u_back_end.g_lane[1].u_lane.u_window.lo_key[8]$_DFF_P_",
  "u_back_end.g_lane[1].u_lane.written_key[8]$_DFF_P_",
  "u_back_end.g_lane[2].u_lane.previous_key[8]$_DFFE_PP_",
  "u_back_end.g_lane[2].u_lane.stage_key[8]$_DFF_P_",
  "u_back_end.g_lane[2].u_lane.u_new.key[0][8]$_DFFE_PP_",
  "u_back_end.g_lane[2].u_lane.u_new.key[1][8]$_DFFE_PP_",
  "u_back_end.g_lane[2].u_lane.u_new.key[2][8]$_DFFE_PP_",
  "u_back_end.g_lane[2].u_lane.u_new.key[3][8]$_DFFE_PP_",
  "u_back_end.g_lane[2].u_lane.u_sort.u_merge.a_key[44]$_DFF_P_",
  "u_back_end.g_lane[2].u_lane.u_sort.u_merge.a_key[80]$_DFFE_PP_",
  "u_back_end.g_lane[2].u_lane.u_sort.u_merge.a_key[8]$_DFF_P_",
  "u_back_end.g_lane[2].u_lane.u_sort.u_merge.b_key[44]$_DFF_P_",
  "u_back_end.g_lane[2].u_lane.u_sort.u_merge.b_key[80]$_DFFE_PP_",
  "u_back_end.g_lane[2].u_lane.u_sort.u_merge.b_key[8]$_DFF_P_",
  "u_back_end.g_lane[2].u_lane.u_window.hi_key[8]$_DFF_P_",
  "u_back_end.g_lane[2].u_lane.u_window.lo_key[8]$_DFF_P_",
  "u_back_end.g_lane[2].u_lane.written_key[8]$_DFF_P_",
  "u_back_end.g_lane[3].u_lane.previous_key[8]$_DFFE_PP_",
  "u_back_end.g_lane[3].u_lane.stage_key[8]$_DFF_P_",
  "u_back_end.g_lane[3].u_lane.u_new.key[0][8]$_DFFE_PP_",
  "u_back_end.g_lane[3].u_lane.u_new.key[1][8]$_DFFE_PP_",
  "u_back_end.g_lane[3].u_lane.u_new.key[2][8]$_DFFE_PP_",
  "u_back_end.g_lane[3].u_lane.u_new.key[3][8]$_DFFE_PP_",
  "u_back_end.g_lane[3].u_lane.u_sort.u_merge.a_key[44]$_DFF_P_",
  "u_back_end.g_lane[3].u_lane.u_sort.u_merge.a_key[80]$_DFFE_PP_",
  "u_back_end.g_lane[3].u_lane.u_sort.u_merge.a_key[8]$_DFF_P_",
  "u_back_end.g_lane[3].u_lane.u_sort.u_merge.b_key[44]$_DFF_P_",
  "u_back_end.g_lane[3].u_lane.u_sort.u_merge.b_key[80]$_DFFE_PP_",
  "u_back_end.g_lane[3].u_lane.u_sort.u_merge.b_key[8]$_DFF_P_",
  "u_back_end.g_lane[3].u_lane.u_window.hi_key[8]$_DFF_P_",
  "u_back_end.g_lane[3].u_lane.u_window.lo_key[8]$_DFF_P_",
  "u_back_end.g_lane[3].u_lane.written_key[8]$_DFF_P_",
  "u_back_end.u_swath_ctrl.edge_order$_DFFE_PP_",
  "u_regs.control_edge_order$_SDFFE_PP0P_",
  "u_status_cdc.u_edge_order_sync.meta$_SDFF_PP0_",
  "u_status_cdc.u_edge_order_sync.stable$_SDFF_PP0_",
  "_105378_",
  "_105379_",
  "_135884_",
  "_135885_"
]
reason = "the ECO adds the edge-order compare and its control bit on the routed base; the clock tree and macros stay where they are"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control_edge_order"]
reason = "CONTROL.edge_order into the core through its own two-flop synchronizer; the header copies it only after the enable has settled"
