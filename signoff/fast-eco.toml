# ECO revision of the 1 GHz grade: the edge-order patch on the grade's routed database
design = "build/fast/eco/design.json"

[files]
synth = "build/fast/eco/synth.v"
def = "build/fast/eco/final.def"
gds = "build/fast/eco/final.gds"

[frozen]
start = "build/fast/final.def"
keep = ["pins", "outline", "clock_tree", "placement"]
# The ECO adds these 64 flops on existing clock leaves and takes out the four gates of the old read-back of
# CONTROL bit 8 (names from the grade's routed layout of run r36).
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
  "_099152_",
  "_099153_",
  "_124212_",
  "_124213_"
]
reason = "the ECO adds the edge-order compare and its control bit on the grade's routed layout; the clock tree and macros stay where they are"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control_edge_order"]
reason = "CONTROL.edge_order into the core through its own two-flop synchronizer; the header copies it only after the enable has settled"
