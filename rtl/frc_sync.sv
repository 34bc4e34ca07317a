// Two-flop synchronizer
module frc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // We keep both stages free of any other load so that crossing checks
  // recognise the pair and placement can keep the two flops close.
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
