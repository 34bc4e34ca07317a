diff -ruN a/rtl/frc_ahb_regs.sv b/rtl/frc_ahb_regs.sv
--- a/rtl/frc_ahb_regs.sv
+++ b/rtl/frc_ahb_regs.sv
@@ -19,6 +19,7 @@
   output logic        irq,
 
   output logic        control_enable,
+  output logic        control_edge_order,
 
   input  logic        status_core_reset,
   input  logic [2:0]  status_phase,
@@ -97,6 +98,19 @@
 
   assign control_enable = control[0];
 
+  // Edge order, CONTROL bit 8
+  logic edge_order_next;
+
+  assign edge_order_next = write_control ? hwdata[8] : control_edge_order;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      control_edge_order <= 1'b0;
+    end else begin
+      control_edge_order <= edge_order_next;
+    end
+  end
+
   // Interrupt flags
   // A W1C write and an event in the same cycle leave the flag set.
   assign irq_clear = write_irq ? hwdata[1:0] : 2'b00;
@@ -139,14 +153,13 @@
   end
 
   // Read data
-  // CONTROL bit 8 (edge_order) reads 0 in this revision.
   logic [31:0] read_value;
   logic [31:0] read_data;
 
   always_comb begin
     case (haddr[11:2])
       WORD_ID: read_value = ID_VALUE;
-      WORD_CONTROL: read_value = {23'd0, 1'b0, 5'd0, control_next};
+      WORD_CONTROL: read_value = {23'd0, edge_order_next, 5'd0, control_next};
       WORD_STATUS: read_value = {27'd0, status_error_seen, status_phase, status_core_reset};
       WORD_IRQ: read_value = {30'd0, irq_cleared};
       WORD_ERROR: read_value = {error_where, 12'd0, error_code};
diff -ruN a/rtl/frc_key_compare.sv b/rtl/frc_key_compare.sv
--- a/rtl/frc_key_compare.sv
+++ b/rtl/frc_key_compare.sv
@@ -1,16 +1,14 @@
-// Lane key order: key x, then arrival
-/* verilator lint_off UNUSEDSIGNAL */
+// Lane key order: key x, then leaving when edge_order is set, then arrival
 module frc_key_compare (
   input  logic [23:0] a,
   input  logic [23:0] b,
   input  logic        edge_order,
   output logic        a_first
 );
-/* verilator lint_on UNUSEDSIGNAL */
 
   // Compare parts
   // The three parts stay as named nets in the netlist, because the ECO revision puts the leaving bit [8]
-  // between the x and arrival parts and must find them there. The leaving bit takes no part in the base.
+  // between the x and arrival parts and must find them there.
   (* keep *) logic x_first;
   (* keep *) logic x_equal;
   (* keep *) logic arrival_first;
@@ -18,6 +16,16 @@
   assign x_first = a[23:9] < b[23:9];
   assign x_equal = a[23:9] == b[23:9];
   assign arrival_first = a[7:0] < b[7:0];
-  assign a_first = x_first | (x_equal & arrival_first);
+
+  // Leaving bit
+  // With edge_order set, an entering edge (leaving bit 0) goes first at equal x.
+  logic a_leaving;
+  logic b_leaving;
+  logic tie_first;
+
+  assign a_leaving = a[8] & edge_order;
+  assign b_leaving = b[8] & edge_order;
+  assign tie_first = (a_leaving == b_leaving) ? arrival_first : b_leaving;
+  assign a_first = x_first | (x_equal & tie_first);
 
 endmodule
diff -ruN a/rtl/frc_status_cdc.sv b/rtl/frc_status_cdc.sv
--- a/rtl/frc_status_cdc.sv
+++ b/rtl/frc_status_cdc.sv
@@ -18,11 +18,13 @@
   input  logic [3:0]  stat_end_code,
   input  logic [15:0] stat_end_where,
   output logic        cfg_enable,
+  output logic        cfg_edge_order,
 
   input  logic        fabric_clk,
   input  logic        fabric_rst_n,
   input  logic        core_rst_n,
   input  logic        control_enable,
+  input  logic        control_edge_order,
   output logic        status_core_reset,
   output logic [2:0]  status_phase,
   output logic        status_error_seen,
@@ -72,6 +74,17 @@
     .q   (cfg_enable)
   );
 
+  // Edge order into the core; the header copies it only after the enable has
+  // settled for 4 cycles, so one written with the enable has arrived too
+  frc_sync #(
+    .WIDTH (1)
+  ) u_edge_order_sync (
+    .clk (core_clk),
+    .rst (core_rst),
+    .d   (control_edge_order),
+    .q   (cfg_edge_order)
+  );
+
   // Core reset into the fabric domain
   logic core_rst_n_fabric;
 
diff -ruN a/rtl/ocarina_frc.sv b/rtl/ocarina_frc.sv
--- a/rtl/ocarina_frc.sv
+++ b/rtl/ocarina_frc.sv
@@ -74,9 +74,6 @@
   logic [3:0]  stat_end_code;
   logic [15:0] stat_end_where;
 
-  // Edge ordering by winding belongs to the ECO revision.
-  assign cfg_edge_order = 1'b0;
-
   frc_front_end #(
     .LANES (LANES)
   ) u_front_end (
@@ -144,6 +141,7 @@
 
   // Register copies in the fabric domain
   logic        control_enable;
+  logic        control_edge_order;
   logic        status_core_reset;
   logic [2:0]  status_phase;
   logic        status_error_seen;
@@ -170,10 +168,12 @@
     .stat_end_code          (stat_end_code),
     .stat_end_where         (stat_end_where),
     .cfg_enable             (cfg_enable),
+    .cfg_edge_order         (cfg_edge_order),
     .fabric_clk             (fabric_clk),
     .fabric_rst_n           (fabric_rst_n),
     .core_rst_n             (core_rst_n),
     .control_enable         (control_enable),
+    .control_edge_order     (control_edge_order),
     .status_core_reset      (status_core_reset),
     .status_phase           (status_phase),
     .status_error_seen      (status_error_seen),
@@ -202,6 +202,7 @@
     .hresp                  (ahb_hresp),
     .irq                    (ahb_irq),
     .control_enable         (control_enable),
+    .control_edge_order     (control_edge_order),
     .status_core_reset      (status_core_reset),
     .status_phase           (status_phase),
     .status_error_seen      (status_error_seen),
