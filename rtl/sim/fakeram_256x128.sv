// Behavioural model of the fakeram_256x128 macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // A write returns the old word. An unknown control or address corrupts
  // whatever the access might have written, and a deselected cycle drives X.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || $isunknown(addr_in)) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
    end else begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= 'x;
      end
    end
  end

endmodule
