// Lane key order: key x, then arrival
/* verilator lint_off UNUSEDSIGNAL */
module frc_key_compare (
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic        edge_order,
  output logic        a_first
);
/* verilator lint_on UNUSEDSIGNAL */

  // Compare parts
  // The three parts stay as named nets in the netlist, because the ECO revision puts the leaving bit [8]
  // between the x and arrival parts and must find them there. The leaving bit takes no part in the base.
  (* keep *) logic x_first;
  (* keep *) logic x_equal;
  (* keep *) logic arrival_first;

  assign x_first = a[23:9] < b[23:9];
  assign x_equal = a[23:9] == b[23:9];
  assign arrival_first = a[7:0] < b[7:0];
  assign a_first = x_first | (x_equal & arrival_first);

endmodule
