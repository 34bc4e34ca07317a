diff -ruN a/rtl/frc_ahb_regs.sv b/rtl/frc_ahb_regs.sv
--- a/rtl/frc_ahb_regs.sv
+++ b/rtl/frc_ahb_regs.sv
@@ -6,6 +6,7 @@
 module frc_ahb_regs (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        hsel,
   input  logic [11:0] haddr,
@@ -159,7 +160,16 @@
     endcase
   end
 
-  always_ff @(posedge clk) begin
+  logic read_clock;
+
+  frc_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (!rst_n || read_start),
+    .test_enable (scan_en),
+    .gclk        (read_clock)
+  );
+
+  always_ff @(posedge read_clock) begin
     if (!rst_n) begin
       read_data <= '0;
     end else if (read_start) begin
diff -ruN a/rtl/frc_back_end.sv b/rtl/frc_back_end.sv
--- a/rtl/frc_back_end.sv
+++ b/rtl/frc_back_end.sv
@@ -100,6 +100,7 @@
   ) u_swath_ctrl (
     .clk                   (clk),
     .rst                   (rst),
+    .scan_en               (scan_en),
     .cfg_enable            (cfg_enable),
     .cfg_edge_order        (cfg_edge_order),
     .swath_start           (swath_start),
@@ -185,6 +186,7 @@
   ) u_trap_merge (
     .clk            (clk),
     .rst            (rst),
+    .scan_en        (scan_en),
     .rec_valid      (rec_valid),
     .rec_ready      (rec_ready),
     .rec_data       (rec_data),
diff -ruN a/rtl/frc_front_end.sv b/rtl/frc_front_end.sv
--- a/rtl/frc_front_end.sv
+++ b/rtl/frc_front_end.sv
@@ -62,6 +62,7 @@
     .clk              (clk),
     .data_clk         (data_clk),
     .rst              (rst),
+    .scan_en          (scan_en),
     .shape_tdata      (shape_tdata),
     .shape_tvalid     (shape_tvalid),
     .shape_tlast      (shape_tlast),
@@ -110,6 +111,7 @@
     .clk              (clk),
     .data_clk         (data_clk),
     .rst              (rst),
+    .scan_en          (scan_en),
     .swath_clear      (swath_clear),
     .item_valid       (rx_valid),
     .item_ready       (rx_ready),
@@ -155,6 +157,7 @@
     .clk                (clk),
     .data_clk           (data_clk),
     .rst                (rst),
+    .scan_en            (scan_en),
     .swath_clear        (swath_clear),
     .origin_x           (origin_x),
     .origin_y           (origin_y),
diff -ruN a/rtl/frc_lane.sv b/rtl/frc_lane.sv
--- a/rtl/frc_lane.sv
+++ b/rtl/frc_lane.sv
@@ -12,9 +12,7 @@
 ) (
   input  logic                clk,
   input  logic                rst,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                scan_en,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic                swath_clear,
   input  logic                edge_order,
   input  logic                load_valid,
@@ -76,9 +74,14 @@
   logic [7:0] table_b_addr;
   logic [ENTRY_W-1:0] table_b_wdata;
   logic [ENTRY_W-1:0] table_b_rdata;
+  logic bucket_clock_enable;
+  logic table_a_clock_enable;
+  logic table_b_clock_enable;
 
   frc_sram_256x128 u_bucket (
     .clk(clk),
+    .clock_enable(bucket_clock_enable),
+    .test_enable(scan_en),
     .ce(bucket_ce),
     .we(bucket_we),
     .addr(bucket_addr),
@@ -88,6 +91,8 @@
 
   frc_sram_256x128 u_table_a (
     .clk(clk),
+    .clock_enable(table_a_clock_enable),
+    .test_enable(scan_en),
     .ce(table_a_ce),
     .we(table_a_we),
     .addr(table_a_addr),
@@ -97,6 +102,8 @@
 
   frc_sram_256x128 u_table_b (
     .clk(clk),
+    .clock_enable(table_b_clock_enable),
+    .test_enable(scan_en),
     .ce(table_b_ce),
     .we(table_b_we),
     .addr(table_b_addr),
@@ -145,6 +152,7 @@
   frc_lane_sort u_sort (
     .clk(clk),
     .rst(rst),
+    .scan_en(scan_en),
     .start(state == ST_LOAD && sort_start),
     .count(bucket_count),
     .edge_order(edge_order),
@@ -253,6 +261,7 @@
   ) u_emitter (
     .clk(clk),
     .rst(rst),
+    .scan_en(scan_en),
     .swath_clear(swath_clear),
     .pass_start(pass_start && sweep),
     .read_row(read_row),
@@ -363,11 +372,38 @@
   // compare. It is used only where written_valid marks it.
   always_ff @(posedge clk) begin
     written_key <= write_key;
+  end
+
+  logic previous_key_clock;
+
+  frc_clock_gate u_previous_key_gate (
+    .clk         (clk),
+    .enable      (written_valid),
+    .test_enable (scan_en),
+    .gclk        (previous_key_clock)
+  );
+
+  always_ff @(posedge previous_key_clock) begin
     if (written_valid) begin
       previous_key <= written_key;
     end
   end
 
+`ifndef SYNTHESIS
+  // ungated copy of the previous key
+  logic [KEY_W-1:0] previous_key_ungated;
+
+  always_ff @(posedge clk) begin
+    if (written_valid) begin
+      previous_key_ungated <= written_key;
+    end
+  end
+
+  previous_key_gate_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    previous_valid |-> previous_key == previous_key_ungated)
+    else $error("lane %0d: previous_key differs from its ungated copy", LANE);
+`endif
+
   // winding of the strip on the written scanline
   logic stage_live;
   logic stage_in_strip;
@@ -457,6 +493,24 @@
     end
   end
 
+  // Macro clock enables. They decode registers only, so that the ordering and merge compares end at
+  // the selects and never at a gate. In a pass the read table is open until the insertion select's
+  // stream is done, and the write table while the window's low slot is valid, since the window
+  // writes only what it holds and never holds its high slot alone. The bucket's prefetch read
+  // already decodes only the queue's registers.
+  logic read_open;
+  logic write_open;
+
+  assign read_open = passing && !table_done;
+  assign write_open = passing && !window_empty;
+  assign bucket_clock_enable = (state == ST_LOAD && load_valid)
+                               || (sorting && (sort_read_select[0] || sort_write_select[0]))
+                               || bucket_read_enable;
+  assign table_a_clock_enable = (read_b ? write_open : read_open)
+                                || (sorting && (sort_read_select[1] || sort_write_select[1]));
+  assign table_b_clock_enable = (read_b ? read_open : write_open)
+                                || (sorting && (sort_read_select[2] || sort_write_select[2]));
+
   // control
   logic pass_complete;
   logic [7:0] extra_passes;
@@ -536,12 +590,25 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Row registers
+  logic row_clock;
+
+  frc_clock_gate u_row_gate (
+    .clk         (clk),
+    .enable      (state == ST_IDLE && row_start),
+    .test_enable (scan_en),
+    .gclk        (row_clock)
+  );
+
+  always_ff @(posedge row_clock) begin
     if (state == ST_IDLE && row_start) begin
       row <= row_y;
       read_row <= row_y - 13'd1;
       winding <= row_winding;
     end
+  end
+
+  always_ff @(posedge clk) begin
     if (pass_start) begin
       write_count <= '0;
     end else if (write_valid) begin
diff -ruN a/rtl/frc_lane_emitter.sv b/rtl/frc_lane_emitter.sv
--- a/rtl/frc_lane_emitter.sv
+++ b/rtl/frc_lane_emitter.sv
@@ -12,6 +12,7 @@
 ) (
   input  logic               clk,
   input  logic               rst,
+  input  logic               scan_en,
   input  logic               swath_clear,
   input  logic               pass_start,
   input  logic [12:0]        read_row,
@@ -150,7 +151,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The enable is the insertion select's take, so the gate's enable pin ends an insertion
+  // recurrence path.
+  logic event_clock;
+
+  frc_clock_gate u_event_gate (
+    .clk         (clk),
+    .enable      (take),
+    .test_enable (scan_en),
+    .gclk        (event_clock)
+  );
+
+  always_ff @(posedge event_clock) begin
     if (take) begin
       event_left <= role_old == ROLE_LEFT;
       event_continues <= continues;
@@ -422,11 +434,6 @@
     if (take && is_right && span_left_boundary) begin
       left_boundary_top_next <= continues ? left_boundary_top : read_row[11:0];
     end
-    if (event_valid && right_boundary_pair) begin
-      partner_top_x <= event_top_x;
-      partner_bottom_x <= event_bottom_x;
-      partner_top_row <= event_link;
-    end
     if (end_step) begin
       right_boundary_with_left <= span_left_boundary;
       right_boundary_partner <= span_left;
@@ -434,6 +441,24 @@
     end
   end
 
+  // Right boundary partner
+  logic partner_clock;
+
+  frc_clock_gate u_partner_gate (
+    .clk         (clk),
+    .enable      (event_valid && right_boundary_pair),
+    .test_enable (scan_en),
+    .gclk        (partner_clock)
+  );
+
+  always_ff @(posedge partner_clock) begin
+    if (event_valid && right_boundary_pair) begin
+      partner_top_x <= event_top_x;
+      partner_bottom_x <= event_bottom_x;
+      partner_top_row <= event_link;
+    end
+  end
+
   assign finished = end_done;
   assign error = failed;
 
diff -ruN a/rtl/frc_lane_sort.sv b/rtl/frc_lane_sort.sv
--- a/rtl/frc_lane_sort.sv
+++ b/rtl/frc_lane_sort.sv
@@ -7,6 +7,7 @@
 (
   input  logic               clk,
   input  logic               rst,
+  input  logic               scan_en,
   input  logic               start,
   input  logic [8:0]         count,
   input  logic               edge_order,
@@ -96,6 +97,7 @@
   frc_sort_merge u_merge (
     .clk(clk),
     .rst(rst),
+    .scan_en(scan_en),
     .start(pass_start),
     .count(count),
     .width(width),
diff -ruN a/rtl/frc_ref_expander.sv b/rtl/frc_ref_expander.sv
--- a/rtl/frc_ref_expander.sv
+++ b/rtl/frc_ref_expander.sv
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        data_clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        swath_clear,
 
   input  logic        item_valid,
@@ -91,6 +92,7 @@
   assign item_ready = stopped || do_push || pop_load || forward || raise;
 
   // Placement stack
+  logic        stack_clock_enable;
   logic        stack_ce;
   logic [6:0]  stack_address;
   logic [63:0] stack_rdata;
@@ -98,13 +100,18 @@
   assign stack_ce      = do_push || pop_read;
   assign stack_address = do_push ? depth[6:0] : depth[6:0] - 7'd1;
 
+  // The gate leaves out the depth checks, which only narrow the select
+  assign stack_clock_enable = item_valid && !stopped && (is_place || (is_pop && pop_step == 2'd0));
+
   frc_sram_128x64 u_stack (
-    .clk   (clk),
-    .ce    (stack_ce),
-    .we    (do_push),
-    .addr  (stack_address),
-    .wdata ({1'b0, orientation, offset_y, offset_x}),
-    .rdata (stack_rdata)
+    .clk          (clk),
+    .clock_enable (stack_clock_enable),
+    .test_enable  (scan_en),
+    .ce           (stack_ce),
+    .we           (do_push),
+    .addr         (stack_address),
+    .wdata        ({1'b0, orientation, offset_y, offset_x}),
+    .rdata        (stack_rdata)
   );
 
   always_ff @(posedge data_clk) begin
@@ -163,23 +170,17 @@
   always_ff @(posedge clk) begin
     if (rst || swath_clear) begin
       orientation <= 3'd0;
-      offset_x    <= 30'd0;
-      offset_y    <= 30'd0;
       depth       <= 8'd0;
       stopped     <= 1'b0;
       pop_step    <= 2'd0;
     end else begin
       if (do_push) begin
         orientation <= {current_mirror ^ place_mirror, composed_turn};
-        offset_x    <= offset_x + (negate_x ? ~turned_x : turned_x) + {29'd0, negate_x};
-        offset_y    <= offset_y + (negate_y ? ~turned_y : turned_y) + {29'd0, negate_y};
         depth       <= depth + 8'd1;
       end
 
       if (pop_load) begin
         orientation <= stack_word[62:60];
-        offset_y    <= stack_word[59:30];
-        offset_x    <= stack_word[29:0];
         depth       <= depth - 8'd1;
       end
 
@@ -192,6 +193,33 @@
       end
     end
   end
+
+  // Placement offsets
+  logic offset_clock;
+
+  frc_clock_gate u_offset_gate (
+    .clk         (clk),
+    .enable      (rst || swath_clear || do_push || pop_load),
+    .test_enable (scan_en),
+    .gclk        (offset_clock)
+  );
+
+  always_ff @(posedge offset_clock) begin
+    if (rst || swath_clear) begin
+      offset_x    <= 30'd0;
+      offset_y    <= 30'd0;
+    end else begin
+      if (do_push) begin
+        offset_x    <= offset_x + (negate_x ? ~turned_x : turned_x) + {29'd0, negate_x};
+        offset_y    <= offset_y + (negate_y ? ~turned_y : turned_y) + {29'd0, negate_y};
+      end
+
+      if (pop_load) begin
+        offset_y    <= stack_word[59:30];
+        offset_x    <= stack_word[29:0];
+      end
+    end
+  end
 
   // Output register
   always_ff @(posedge clk) begin
diff -ruN a/rtl/frc_shape_rx.sv b/rtl/frc_shape_rx.sv
--- a/rtl/frc_shape_rx.sv
+++ b/rtl/frc_shape_rx.sv
@@ -8,6 +8,7 @@
   input  logic         clk,
   input  logic         data_clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   input  logic [127:0] shape_tdata,
   input  logic         shape_tvalid,
@@ -214,7 +215,6 @@
     if (rst) begin
       expect_header <= 1'b1;
       draining      <= 1'b0;
-      beat_index    <= 16'd0;
       vertex_beats  <= 8'd0;
       odd_count     <= 1'b0;
       load_active   <= 1'b0;
@@ -229,7 +229,6 @@
       load_active <= load_active_next;
 
       if (take) begin
-        beat_index    <= head_last ? 16'd0 : beat_index + 16'd1;
         expect_header <= head_last;
         if (head_last) begin
           draining <= 1'b0;
@@ -264,6 +263,26 @@
       end
     end
   end
+
+  // Beat index
+  logic beat_clock;
+
+  frc_clock_gate u_beat_gate (
+    .clk         (clk),
+    .enable      (rst || take),
+    .test_enable (scan_en),
+    .gclk        (beat_clock)
+  );
+
+  always_ff @(posedge beat_clock) begin
+    if (rst) begin
+      beat_index    <= 16'd0;
+    end else begin
+      if (take) begin
+        beat_index    <= head_last ? 16'd0 : beat_index + 16'd1;
+      end
+    end
+  end
 
   // Header fields
   always_ff @(posedge data_clk) begin
diff -ruN a/rtl/frc_sort_merge.sv b/rtl/frc_sort_merge.sv
--- a/rtl/frc_sort_merge.sv
+++ b/rtl/frc_sort_merge.sv
@@ -7,6 +7,7 @@
 (
   input  logic               clk,
   input  logic               rst,
+  input  logic               scan_en,
   input  logic               start,
   input  logic [8:0]         count,
   input  logic [8:0]         width,
@@ -163,6 +164,20 @@
         b_key[i] <= ({SORT_KEY_W{b_load[i]}} & in_key) | ({SORT_KEY_W{b_shift[i]}} & b_key[(i + 1) % SORT_DEPTH]) | ({SORT_KEY_W{b_keep[i]}} & b_key[i]);
       end
     end
+  end
+
+  // The enable decodes the head compare, so the gate's enable pin ends a merge recurrence
+  // path.
+  logic out_entry_clock;
+
+  frc_clock_gate u_out_entry_gate (
+    .clk         (clk),
+    .enable      (take_a || take_b),
+    .test_enable (scan_en),
+    .gclk        (out_entry_clock)
+  );
+
+  always_ff @(posedge out_entry_clock) begin
     if (take_a || take_b) begin
       out_entry <= ({ENTRY_W{take_a}} & a_data[0]) | ({ENTRY_W{take_b}} & b_data[0]);
     end
diff -ruN a/rtl/frc_sram_128x64.sv b/rtl/frc_sram_128x64.sv
--- a/rtl/frc_sram_128x64.sv
+++ b/rtl/frc_sram_128x64.sv
@@ -1,6 +1,8 @@
-// 128 x 64 single-port SRAM
+// 128 x 64 single-port SRAM behind its own clock gate
 module frc_sram_128x64 (
   input  logic        clk,
+  input  logic        clock_enable,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -8,8 +10,17 @@
   output logic [63:0] rdata
 );
 
+  logic macro_clock;
+
+  frc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gclk        (macro_clock)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +28,10 @@
     .rd_out  (rdata)
   );
 
+`ifndef SYNTHESIS
+  // The gate must be open on every selected edge, or the access is lost
+  selected_edge_clocked: assert property (@(posedge clk) ce |-> (clock_enable || test_enable))
+    else $error("%m: selected edge with the macro clock gated");
+`endif
+
 endmodule
diff -ruN a/rtl/frc_sram_256x128.sv b/rtl/frc_sram_256x128.sv
--- a/rtl/frc_sram_256x128.sv
+++ b/rtl/frc_sram_256x128.sv
@@ -1,6 +1,8 @@
-// 256 x 128 single-port SRAM
+// 256 x 128 single-port SRAM behind its own clock gate
 module frc_sram_256x128 (
   input  logic         clk,
+  input  logic         clock_enable,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +10,17 @@
   output logic [127:0] rdata
 );
 
+  logic macro_clock;
+
+  frc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gclk        (macro_clock)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +28,10 @@
     .rd_out  (rdata)
   );
 
+`ifndef SYNTHESIS
+  // The gate must be open on every selected edge, or the access is lost
+  selected_edge_clocked: assert property (@(posedge clk) ce |-> (clock_enable || test_enable))
+    else $error("%m: selected edge with the macro clock gated");
+`endif
+
 endmodule
diff -ruN a/rtl/frc_sram_256x64.sv b/rtl/frc_sram_256x64.sv
--- a/rtl/frc_sram_256x64.sv
+++ b/rtl/frc_sram_256x64.sv
@@ -1,6 +1,8 @@
-// 256 x 64 single-port SRAM
+// 256 x 64 single-port SRAM behind its own clock gate
 module frc_sram_256x64 (
   input  logic        clk,
+  input  logic        clock_enable,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,8 +10,17 @@
   output logic [63:0] rdata
 );
 
+  logic macro_clock;
+
+  frc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gclk        (macro_clock)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,4 +28,10 @@
     .rd_out  (rdata)
   );
 
+`ifndef SYNTHESIS
+  // The gate must be open on every selected edge, or the access is lost
+  selected_edge_clocked: assert property (@(posedge clk) ce |-> (clock_enable || test_enable))
+    else $error("%m: selected edge with the macro clock gated");
+`endif
+
 endmodule
diff -ruN a/rtl/frc_status_cdc.sv b/rtl/frc_status_cdc.sv
--- a/rtl/frc_status_cdc.sv
+++ b/rtl/frc_status_cdc.sv
@@ -8,6 +8,7 @@
 module frc_status_cdc (
   input  logic        core_clk,
   input  logic        core_rst,
+  input  logic        scan_en,
   input  logic [2:0]  stat_phase,
   input  logic [31:0] stat_swaths,
   input  logic [31:0] stat_edges,
@@ -141,7 +142,16 @@
   assign live.extra_passes = stat_extra_passes;
   assign live.longest_scanline = stat_longest_scanline;
 
-  always_ff @(posedge core_clk) begin
+  logic hold_clock;
+
+  frc_clock_gate u_hold_gate (
+    .clk         (core_clk),
+    .enable      (link_rst | (launch & ~core_rst)),
+    .test_enable (scan_en),
+    .gclk        (hold_clock)
+  );
+
+  always_ff @(posedge hold_clock) begin
     if (link_rst) begin
       hold <= '0;
     end else if (launch & ~core_rst) begin
@@ -149,6 +159,23 @@
     end
   end
 
+`ifndef SYNTHESIS
+  // ungated copy of the hold register
+  status_bundle_t hold_ungated;
+
+  always_ff @(posedge core_clk) begin
+    if (link_rst) begin
+      hold_ungated <= '0;
+    end else if (launch & ~core_rst) begin
+      hold_ungated <= live;
+    end
+  end
+
+  hold_gate_exact: assert property (@(posedge core_clk) disable iff (link_rst !== 1'b0)
+    hold == hold_ungated)
+    else $error("%m: hold differs from its ungated copy");
+`endif
+
   // End records in flight and pending
   // An end record that arrives while a transfer is open waits in the pending
   // flags for the next one. We carry only the first error of a transfer,
@@ -173,7 +200,16 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  logic end_hold_clock;
+
+  frc_clock_gate u_end_hold_gate (
+    .clk         (core_clk),
+    .enable      (launch),
+    .test_enable (scan_en),
+    .gclk        (end_hold_clock)
+  );
+
+  always_ff @(posedge end_hold_clock) begin
     if (launch) begin
       if (pending_error) begin
         hold_code <= pending_code;
@@ -207,7 +243,16 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  logic end_pending_clock;
+
+  frc_clock_gate u_end_pending_gate (
+    .clk         (core_clk),
+    .enable      ((reclaim & hold_error) | (~launch & ~pending_error & end_error)),
+    .test_enable (scan_en),
+    .gclk        (end_pending_clock)
+  );
+
+  always_ff @(posedge end_pending_clock) begin
     if (reclaim & hold_error) begin
       pending_code <= hold_code;
       pending_where <= hold_where;
@@ -246,7 +291,16 @@
 
   // The hold register is stable from the request toggle to the acknowledge,
   // so these loads are multicycle paths from core_clk.
-  always_ff @(posedge fabric_clk) begin
+  logic snapshot_clock;
+
+  frc_clock_gate u_snapshot_gate (
+    .clk         (fabric_clk),
+    .enable      (fabric_rst | capture),
+    .test_enable (scan_en),
+    .gclk        (snapshot_clock)
+  );
+
+  always_ff @(posedge snapshot_clock) begin
     if (fabric_rst) begin
       snapshot <= '0;
     end else if (capture) begin
diff -ruN a/rtl/frc_swath_ctrl.sv b/rtl/frc_swath_ctrl.sv
--- a/rtl/frc_swath_ctrl.sv
+++ b/rtl/frc_swath_ctrl.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic                    clk,
   input  logic                    rst,
+  input  logic                    scan_en,
 
   input  logic                    cfg_enable,
   input  logic                    cfg_edge_order,
@@ -299,13 +300,38 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic end_number_clock;
+
+  frc_clock_gate u_end_number_gate (
+    .clk         (clk),
+    .enable      ((swath_start && (state == IDLE)) || headerless),
+    .test_enable (scan_en),
+    .gclk        (end_number_clock)
+  );
+
+  always_ff @(posedge end_number_clock) begin
     if (swath_start && (state == IDLE)) begin
       end_number <= swath_number;
     end else if (headerless) begin
       end_number <= '0;
     end
+  end
+
+  always_ff @(posedge clk) begin
     overflow_beat <= load_beat;
+  end
+
+  logic end_where_clock;
+
+  frc_clock_gate u_end_where_gate (
+    .clk         (clk),
+    .enable      (overflow_wins || front_wins || headerless || (lanes_reported && row_failed)
+                  || (swath_start && (state == IDLE))),
+    .test_enable (scan_en),
+    .gclk        (end_where_clock)
+  );
+
+  always_ff @(posedge end_where_clock) begin
     if (overflow_wins) begin
       end_where <= overflow_beat;
     end else if (front_wins || headerless) begin
@@ -321,7 +347,16 @@
   // Lane 0 has nothing below it, so its winding is a constant and not a register.
   logic [LANES-1:1][11:0] winding_q;
 
-  always_ff @(posedge clk) begin
+  logic row_clock;
+
+  frc_clock_gate u_row_gate (
+    .clk         (clk),
+    .enable      (lanes_reported && !sweep_stop),
+    .test_enable (scan_en),
+    .gclk        (row_clock)
+  );
+
+  always_ff @(posedge row_clock) begin
     if (lanes_reported && !sweep_stop) begin
       if (jump) begin
         row_y <= first_start;
@@ -388,7 +423,6 @@
       extra_q <= '0;
       timing <= 1'b0;
       sweep_end_q <= 1'b0;
-      scanline_cycles <= '0;
     end else begin
       written_q <= written;
       extra_q <= (lanes_reported && (state == SWEEP)) ? extra_sum : 10'd0;
@@ -398,6 +432,22 @@
       end else if (sweep_end_q) begin
         timing <= 1'b0;
       end
+    end
+  end
+
+  logic scanline_clock;
+
+  frc_clock_gate u_scanline_gate (
+    .clk         (clk),
+    .enable      (rst || row_start || (state == SWEEP)),
+    .test_enable (scan_en),
+    .gclk        (scanline_clock)
+  );
+
+  always_ff @(posedge scanline_clock) begin
+    if (rst) begin
+      scanline_cycles <= '0;
+    end else begin
       if (row_start) begin
         scanline_cycles <= 32'd1;
       end else if (state == SWEEP) begin
@@ -409,22 +459,67 @@
   // Counters
   always_ff @(posedge clk) begin
     if (rst) begin
-      stat_swaths <= '0;
       stat_edges <= '0;
-      stat_trapezoids <= '0;
       stat_extra_passes <= '0;
-      stat_longest_scanline <= '0;
     end else begin
       if (load_enable) begin
         stat_edges <= stat_edges + {29'd0, written_q} - {29'd0, refused};
       end
       stat_extra_passes <= stat_extra_passes + {22'd0, extra_q};
+    end
+  end
+
+  logic swaths_clock;
+
+  frc_clock_gate u_swaths_gate (
+    .clk         (clk),
+    .enable      (rst || sent_end),
+    .test_enable (scan_en),
+    .gclk        (swaths_clock)
+  );
+
+  always_ff @(posedge swaths_clock) begin
+    if (rst) begin
+      stat_swaths <= '0;
+    end else begin
       if (sent_end) begin
         stat_swaths <= stat_swaths + 32'd1;
       end
+    end
+  end
+
+  logic trapezoids_clock;
+
+  frc_clock_gate u_trapezoids_gate (
+    .clk         (clk),
+    .enable      (rst || sent_trapezoid),
+    .test_enable (scan_en),
+    .gclk        (trapezoids_clock)
+  );
+
+  always_ff @(posedge trapezoids_clock) begin
+    if (rst) begin
+      stat_trapezoids <= '0;
+    end else begin
       if (sent_trapezoid) begin
         stat_trapezoids <= stat_trapezoids + 32'd1;
       end
+    end
+  end
+
+  logic longest_clock;
+
+  frc_clock_gate u_longest_gate (
+    .clk         (clk),
+    .enable      (rst || ((row_start || sweep_end_q) && timing && (scanline_cycles > stat_longest_scanline))),
+    .test_enable (scan_en),
+    .gclk        (longest_clock)
+  );
+
+  always_ff @(posedge longest_clock) begin
+    if (rst) begin
+      stat_longest_scanline <= '0;
+    end else begin
       if ((row_start || sweep_end_q) && timing && (scanline_cycles > stat_longest_scanline)) begin
         stat_longest_scanline <= scanline_cycles;
       end
diff -ruN a/rtl/frc_trap_merge.sv b/rtl/frc_trap_merge.sv
--- a/rtl/frc_trap_merge.sv
+++ b/rtl/frc_trap_merge.sv
@@ -11,6 +11,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   scan_en,
 
   input  logic [LANES-1:0]       rec_valid,
   output logic [LANES-1:0]       rec_ready,
@@ -124,11 +125,28 @@
     if (rst) begin
       stage_valid <= 1'b0;
       last_grant <= LANES'(1);
-      swath_records <= '0;
     end else begin
       stage_valid <= take_lane || take_end || (stage_valid && !stage_write);
       if (take_lane) begin
         last_grant <= grant;
+      end
+    end
+  end
+
+  logic records_clock;
+
+  frc_clock_gate u_records_gate (
+    .clk         (clk),
+    .enable      (rst || take_lane || take_end),
+    .test_enable (scan_en),
+    .gclk        (records_clock)
+  );
+
+  always_ff @(posedge records_clock) begin
+    if (rst) begin
+      swath_records <= '0;
+    end else begin
+      if (take_lane) begin
         swath_records <= swath_records + 16'd1;
       end
       if (take_end) begin
@@ -137,7 +155,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic stage_clock;
+
+  frc_clock_gate u_stage_gate (
+    .clk         (clk),
+    .enable      (take_lane || take_end),
+    .test_enable (scan_en),
+    .gclk        (stage_clock)
+  );
+
+  always_ff @(posedge stage_clock) begin
     if (take_lane) begin
       stage_data <= lane_record;
     end else if (take_end) begin
@@ -149,18 +176,22 @@
   logic [1:0]         bank_select;
   logic [1:0]         bank_write;
   logic [1:0][127:0]  bank_rdata;
+  logic [1:0]         bank_clock_enable;
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     assign bank_write[bank] = stage_write && (write_pointer[0] == bank);
     assign bank_select[bank] = bank_write[bank] || (read_issue && (read_pointer[0] == bank));
+    assign bank_clock_enable[bank] = (stage_valid && (write_pointer[0] == bank)) || (!queue_empty && (read_pointer[0] == bank));
 
     frc_sram_256x128 u_buffer (
-      .clk   (clk),
-      .ce    (bank_select[bank]),
-      .we    (bank_write[bank]),
-      .addr  (bank_write[bank] ? write_pointer[8:1] : read_pointer[8:1]),
-      .wdata (stage_data),
-      .rdata (bank_rdata[bank])
+      .clk          (clk),
+      .clock_enable (bank_clock_enable[bank]),
+      .test_enable  (scan_en),
+      .ce           (bank_select[bank]),
+      .we           (bank_write[bank]),
+      .addr         (bank_write[bank] ? write_pointer[8:1] : read_pointer[8:1]),
+      .wdata        (stage_data),
+      .rdata        (bank_rdata[bank])
     );
   end
 
@@ -203,10 +234,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic capture_clock;
+
+  frc_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (read_pending),
+    .test_enable (scan_en),
+    .gclk        (capture_clock)
+  );
+
+  always_ff @(posedge capture_clock) begin
     if (read_pending) begin
       capture_data <= bank_rdata[read_bank_q];
     end
+  end
+
+  always_ff @(posedge clk) begin
     if (read_pending && capture_held) begin
       skid_data[skid_tail] <= capture_data;
     end
@@ -263,7 +306,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic sent_clock;
+
+  frc_clock_gate u_sent_gate (
+    .clk         (clk),
+    .enable      (trap_last),
+    .test_enable (scan_en),
+    .gclk        (sent_clock)
+  );
+
+  always_ff @(posedge sent_clock) begin
     if (trap_last) begin
       sent_code <= trap_data[107:104];
       sent_where <= trap_data[103:88];
@@ -273,6 +325,28 @@
   assign sent_trapezoid = output_load_q && valid_q && !last_q;
   assign sent_end = output_load_q && valid_q && last_q;
 
+`ifndef SYNTHESIS
+  // ungated copy of the record count
+  logic [15:0] swath_records_ungated;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      swath_records_ungated <= '0;
+    end else begin
+      if (take_lane) begin
+        swath_records_ungated <= swath_records_ungated + 16'd1;
+      end
+      if (take_end) begin
+        swath_records_ungated <= '0;
+      end
+    end
+  end
+
+  records_gate_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    swath_records == swath_records_ungated)
+    else $error("%m: swath_records differs from its ungated copy");
+`endif
+
   // Protocol and queue checks
   no_bank_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     !(stage_write && read_issue && (read_pointer[0] == write_pointer[0])));
diff -ruN a/rtl/frc_vertex_xform.sv b/rtl/frc_vertex_xform.sv
--- a/rtl/frc_vertex_xform.sv
+++ b/rtl/frc_vertex_xform.sv
@@ -8,6 +8,7 @@
   input  logic             clk,
   input  logic             data_clk,
   input  logic             rst,
+  input  logic             scan_en,
   input  logic             swath_clear,
 
   input  logic [29:0]      origin_x,
@@ -270,19 +271,26 @@
   for (genvar k = 0; k < 2; k++) begin : g_stage
     logic       write;
     logic       read;
+    logic       select;
     logic [7:0] address;
 
     assign write   = t2_valid && !t2_close && t2_slot == k[0];
     assign read    = read_enable && read_buffer == k[0];
     assign address = write ? t2_index : read_address;
 
+    // The write and the read both decode registers only (the read those of the edge builder's
+    // slot reader), so the select itself can enable the gate
+    assign select  = write || read;
+
     frc_sram_256x64 u_stage (
-      .clk   (clk),
-      .ce    (write || read),
-      .we    (write),
-      .addr  (address),
-      .wdata ({t2_y[30], t2_y, t2_x[30], t2_x}),
-      .rdata (stage_rdata[k])
+      .clk          (clk),
+      .clock_enable (select),
+      .test_enable  (scan_en),
+      .ce           (select),
+      .we           (write),
+      .addr         (address),
+      .wdata        ({t2_y[30], t2_y, t2_x[30], t2_x}),
+      .rdata        (stage_rdata[k])
     );
 
     // The edge builder reads a slot only once it is full, and the last
diff -ruN a/rtl/ocarina_frc.sv b/rtl/ocarina_frc.sv
--- a/rtl/ocarina_frc.sv
+++ b/rtl/ocarina_frc.sv
@@ -160,6 +160,7 @@
   frc_status_cdc u_status_cdc (
     .core_clk               (core_clk),
     .core_rst               (core_rst),
+    .scan_en                (scan_en),
     .stat_phase             (stat_phase),
     .stat_swaths            (stat_swaths),
     .stat_edges             (stat_edges),
@@ -191,6 +192,7 @@
   frc_ahb_regs u_regs (
     .clk                    (fabric_clk),
     .rst_n                  (fabric_rst_n),
+    .scan_en                (scan_en),
     .hsel                   (ahb_hsel),
     .haddr                  (ahb_haddr),
     .htrans                 (ahb_htrans),
