// Pipelined unsigned multiply-add a * b + c, in four stages cut by nibbles of b
module frc_front_multiplier #(
  parameter int A_WIDTH     = 16,
  parameter int P_WIDTH     = 31,
  parameter bit WITH_ADDEND = 1'b1,
  parameter int TAG_WIDTH   = 1
) (
  input  logic                 clk,
  input  logic                 data_clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 enable,

  input  logic                 in_valid,
  input  logic [A_WIDTH-1:0]   in_a,
  input  logic [15:0]          in_b,
  input  logic [A_WIDTH-1:0]   in_c,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [P_WIDTH-1:0]   out_product,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LOW_WIDTH  = A_WIDTH + 9 < P_WIDTH ? A_WIDTH + 9 : P_WIDTH;
  localparam int WIDTH0     = A_WIDTH + 4 < P_WIDTH ? A_WIDTH + 4 : P_WIDTH;
  localparam int WIDTH1     = A_WIDTH + 4 < P_WIDTH - 4 ? A_WIDTH + 4 : P_WIDTH - 4;
  localparam int WIDTH2     = A_WIDTH + 4 < P_WIDTH - 8 ? A_WIDTH + 4 : P_WIDTH - 8;
  localparam int WIDTH3     = A_WIDTH + 4 < P_WIDTH - 12 ? A_WIDTH + 4 : P_WIDTH - 12;
  localparam int HIGH_WIDTH = A_WIDTH + 9 < P_WIDTH - 8 ? A_WIDTH + 9 : P_WIDTH - 8;

  logic                   operand_valid;
  logic [A_WIDTH-1:0]     operand_a;
  logic [15:0]            operand_b;
  logic [TAG_WIDTH-1:0]   operand_tag;
  logic [LOW_WIDTH-1:0]   addend;

  logic                   part_valid;
  logic [WIDTH0-1:0]      part0;
  logic [WIDTH1-1:0]      part1;
  logic [WIDTH2-1:0]      part2;
  logic [WIDTH3-1:0]      part3;
  logic [TAG_WIDTH-1:0]   part_tag;

  logic                   pair_valid;
  logic [LOW_WIDTH-1:0]   pair_low;
  logic [HIGH_WIDTH-1:0]  pair_high;
  logic [TAG_WIDTH-1:0]   pair_tag;

  // Operands
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      operand_valid <= 1'b0;
      part_valid    <= 1'b0;
      pair_valid    <= 1'b0;
      out_valid     <= 1'b0;
    end else if (enable) begin
      operand_valid <= in_valid;
      part_valid    <= operand_valid;
      pair_valid    <= part_valid;
      out_valid     <= pair_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (enable) begin
      operand_a   <= in_a;
      operand_b   <= in_b;
      operand_tag <= in_tag;
    end
  end

  if (WITH_ADDEND) begin : g_addend
    logic [A_WIDTH-1:0] operand_c;
    logic [A_WIDTH-1:0] part_addend;

    always_ff @(posedge data_clk) begin
      if (enable) begin
        operand_c   <= in_c;
        part_addend <= operand_c;
      end
    end

    assign addend = LOW_WIDTH'(part_addend);
  end else begin : g_no_addend
    assign addend = '0;
  end

  // Nibble products, each cut to the bits that reach the product
  always_ff @(posedge data_clk) begin
    if (enable) begin
      part0    <= WIDTH0'({4'd0, operand_a} * operand_b[3:0]);
      part1    <= WIDTH1'({4'd0, operand_a} * operand_b[7:4]);
      part2    <= WIDTH2'({4'd0, operand_a} * operand_b[11:8]);
      part3    <= WIDTH3'({4'd0, operand_a} * operand_b[15:12]);
      part_tag <= operand_tag;
    end
  end

  // Pair sums
  always_ff @(posedge data_clk) begin
    if (enable) begin
      pair_low  <= LOW_WIDTH'(part0) + (LOW_WIDTH'(part1) << 4) + addend;
      pair_high <= HIGH_WIDTH'(part2) + (HIGH_WIDTH'(part3) << 4);
      pair_tag  <= part_tag;
    end
  end

  // Final sum
  always_ff @(posedge data_clk) begin
    if (enable) begin
      out_product <= P_WIDTH'(pair_low) + (P_WIDTH'(pair_high) << 8);
      out_tag     <= pair_tag;
    end
  end

endmodule
