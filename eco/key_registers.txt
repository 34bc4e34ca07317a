u_back_end.g_lane[0].u_lane.previous_key[8]
u_back_end.g_lane[0].u_lane.stage_key[8]
u_back_end.g_lane[0].u_lane.u_new.key[0][8]
u_back_end.g_lane[0].u_lane.u_new.key[1][8]
u_back_end.g_lane[0].u_lane.u_new.key[2][8]
u_back_end.g_lane[0].u_lane.u_new.key[3][8]
u_back_end.g_lane[0].u_lane.u_sort.u_merge.a_key[44]
u_back_end.g_lane[0].u_lane.u_sort.u_merge.a_key[80]
u_back_end.g_lane[0].u_lane.u_sort.u_merge.a_key[8]
u_back_end.g_lane[0].u_lane.u_sort.u_merge.b_key[44]
u_back_end.g_lane[0].u_lane.u_sort.u_merge.b_key[80]
u_back_end.g_lane[0].u_lane.u_sort.u_merge.b_key[8]
u_back_end.g_lane[0].u_lane.u_window.hi_key[8]
u_back_end.g_lane[0].u_lane.u_window.lo_key[8]
u_back_end.g_lane[0].u_lane.written_key[8]
u_back_end.g_lane[1].u_lane.previous_key[8]
u_back_end.g_lane[1].u_lane.stage_key[8]
u_back_end.g_lane[1].u_lane.u_new.key[0][8]
u_back_end.g_lane[1].u_lane.u_new.key[1][8]
u_back_end.g_lane[1].u_lane.u_new.key[2][8]
u_back_end.g_lane[1].u_lane.u_new.key[3][8]
u_back_end.g_lane[1].u_lane.u_sort.u_merge.a_key[44]
u_back_end.g_lane[1].u_lane.u_sort.u_merge.a_key[80]
u_back_end.g_lane[1].u_lane.u_sort.u_merge.a_key[8]
u_back_end.g_lane[1].u_lane.u_sort.u_merge.b_key[44]
u_back_end.g_lane[1].u_lane.u_sort.u_merge.b_key[80]
u_back_end.g_lane[1].u_lane.u_sort.u_merge.b_key[8]
u_back_end.g_lane[1].u_lane.u_window.hi_key[8]
u_back_end.g_lane[1].u_lane.u_window.lo_key[8]
u_back_end.g_lane[1].u_lane.written_key[8]
u_back_end.g_lane[2].u_lane.previous_key[8]
u_back_end.g_lane[2].u_lane.stage_key[8]
u_back_end.g_lane[2].u_lane.u_new.key[0][8]
u_back_end.g_lane[2].u_lane.u_new.key[1][8]
u_back_end.g_lane[2].u_lane.u_new.key[2][8]
u_back_end.g_lane[2].u_lane.u_new.key[3][8]
u_back_end.g_lane[2].u_lane.u_sort.u_merge.a_key[44]
u_back_end.g_lane[2].u_lane.u_sort.u_merge.a_key[80]
u_back_end.g_lane[2].u_lane.u_sort.u_merge.a_key[8]
u_back_end.g_lane[2].u_lane.u_sort.u_merge.b_key[44]
u_back_end.g_lane[2].u_lane.u_sort.u_merge.b_key[80]
u_back_end.g_lane[2].u_lane.u_sort.u_merge.b_key[8]
u_back_end.g_lane[2].u_lane.u_window.hi_key[8]
u_back_end.g_lane[2].u_lane.u_window.lo_key[8]
u_back_end.g_lane[2].u_lane.written_key[8]
u_back_end.g_lane[3].u_lane.previous_key[8]
u_back_end.g_lane[3].u_lane.stage_key[8]
u_back_end.g_lane[3].u_lane.u_new.key[0][8]
u_back_end.g_lane[3].u_lane.u_new.key[1][8]
u_back_end.g_lane[3].u_lane.u_new.key[2][8]
u_back_end.g_lane[3].u_lane.u_new.key[3][8]
u_back_end.g_lane[3].u_lane.u_sort.u_merge.a_key[44]
u_back_end.g_lane[3].u_lane.u_sort.u_merge.a_key[80]
u_back_end.g_lane[3].u_lane.u_sort.u_merge.a_key[8]
u_back_end.g_lane[3].u_lane.u_sort.u_merge.b_key[44]
u_back_end.g_lane[3].u_lane.u_sort.u_merge.b_key[80]
u_back_end.g_lane[3].u_lane.u_sort.u_merge.b_key[8]
u_back_end.g_lane[3].u_lane.u_window.hi_key[8]
u_back_end.g_lane[3].u_lane.u_window.lo_key[8]
u_back_end.g_lane[3].u_lane.written_key[8]
