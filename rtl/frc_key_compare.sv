// Lane key order: key x, then arrival
/* verilator lint_off UNUSEDSIGNAL */
module frc_key_compare (
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic        edge_order,
  output logic        a_first
);
/* verilator lint_on UNUSEDSIGNAL */

  // The leaving bit [8] rides in every key but takes no part in the base revision.
  assign a_first = {a[23:9], a[7:0]} < {b[23:9], b[7:0]};

endmodule
