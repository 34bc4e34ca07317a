// Two forms of a saturating counter, for the equivalence checker's own test
module sec_test_first (
  input  logic clk,
  input  logic rst,
  input  logic step,
  output logic [3:0] count
);
  always_ff @(posedge clk) begin
    if (rst) count <= 4'd0;
    else if (step && count != 4'd15) count <= count + 4'd1;
  end
endmodule

module sec_test_good (
  input  logic clk,
  input  logic rst,
  input  logic step,
  output logic [3:0] count
);
  logic full;

  assign full = &count;

  always_ff @(posedge clk) begin
    if (rst) count <= 4'd0;
    else count <= count + {3'd0, step & ~full};
  end
endmodule

// Wraps at 15 instead of saturating
module sec_test_bad (
  input  logic clk,
  input  logic rst,
  input  logic step,
  output logic [3:0] count
);
  always_ff @(posedge clk) begin
    if (rst) count <= 4'd0;
    else if (step) count <= count + 4'd1;
  end
endmodule
