// Core reset, synchronized to core_clk and active high
module frc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;

  // The pin goes through the synchronizer as it is and is inverted after it,
  // to keep logic off the first stage.
  frc_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
