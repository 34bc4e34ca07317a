// Shared signed floor divider of the edge builder, one division a cycle. We
// divide the magnitudes in eight restoring radix-4 steps and then turn the
// result into a floor quotient and a remainder in [0, divisor). The dividend
// comes as sign and magnitude, its quotient must stay below 2^15 in
// magnitude, and a result leaves ten enabled cycles after its operands.
module frc_divider #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 data_clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 enable,

  input  logic                 in_valid,
  input  logic                 in_negative,
  input  logic [30:0]          in_magnitude,
  input  logic [15:0]          in_divisor,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [15:0]          out_quotient,
  output logic [15:0]          out_remainder,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STEPS = 8;

  // Stage k holds the partial remainder and the dividend bits not yet used,
  // with the quotient digits shifted in behind them. Three times the divisor
  // is formed once, and its lowest bit is that of the divisor.
  logic                 valid     [STEPS+1];
  logic                 negative  [STEPS+1];
  logic [15:0]          remainder [1:STEPS];
  logic [15:0]          low       [STEPS+1];
  logic [15:0]          divisor   [STEPS+1];
  logic [17:1]          divisor3  [STEPS];
  logic [TAG_WIDTH-1:0] tag       [STEPS+1];
  logic [14:0]          top;

  // Input stage
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid[0] <= 1'b0;
    end else if (enable) begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (enable) begin
      negative[0] <= in_negative;
      top         <= in_magnitude[30:16];
      low[0]      <= in_magnitude[15:0];
      divisor[0]  <= in_divisor;
      divisor3[0] <= {1'b0, in_divisor} + {2'b00, in_divisor[15:1]};
      tag[0]      <= in_tag;
    end
  end

  // Radix-4 steps
  for (genvar k = 0; k < STEPS; k++) begin : g_step
    logic [15:0] current;
    logic [17:0] shifted;
    logic [18:0] minus1;
    logic [18:0] minus2;
    logic [18:0] minus3;
    logic [1:0]  digit;
    logic [15:0] next_remainder;

    if (k == 0) begin : g_first
      assign current = {1'b0, top};
    end else begin : g_next
      assign current = remainder[k];
    end

    assign shifted = {current, low[k][15:14]};
    assign minus1  = {1'b0, shifted} - {3'b000, divisor[k]};
    assign minus2  = {1'b0, shifted} - {2'b00, divisor[k], 1'b0};
    assign minus3  = {1'b0, shifted} - {1'b0, divisor3[k], divisor[k][0]};

    always_comb begin
      if (!minus3[18]) begin
        digit          = 2'd3;
        next_remainder = minus3[15:0];
      end else if (!minus2[18]) begin
        digit          = 2'd2;
        next_remainder = minus2[15:0];
      end else if (!minus1[18]) begin
        digit          = 2'd1;
        next_remainder = minus1[15:0];
      end else begin
        digit          = 2'd0;
        next_remainder = shifted[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        valid[k+1] <= 1'b0;
      end else if (enable) begin
        valid[k+1] <= valid[k];
      end
    end

    always_ff @(posedge data_clk) begin
      if (enable) begin
        negative[k+1]  <= negative[k];
        remainder[k+1] <= next_remainder;
        low[k+1]       <= {low[k][13:0], digit};
        divisor[k+1]   <= divisor[k];
        tag[k+1]       <= tag[k];
      end
    end

    if (k + 1 < STEPS) begin : g_carry
      always_ff @(posedge data_clk) begin
        if (enable) begin
          divisor3[k+1] <= divisor3[k];
        end
      end
    end
  end

  // Floor correction
  logic        has_remainder;
  logic [15:0] floor_quotient;
  logic [15:0] floor_remainder;

  assign has_remainder = |remainder[STEPS];

  always_comb begin
    if (!negative[STEPS]) begin
      floor_quotient  = low[STEPS];
      floor_remainder = remainder[STEPS];
    end else if (has_remainder) begin
      floor_quotient  = ~low[STEPS];
      floor_remainder = divisor[STEPS] - remainder[STEPS];
    end else begin
      floor_quotient  = ~low[STEPS] + 16'd1;
      floor_remainder = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= valid[STEPS];
    end
  end

  always_ff @(posedge data_clk) begin
    if (enable) begin
      out_quotient  <= floor_quotient;
      out_remainder <= floor_remainder;
      out_tag       <= tag[STEPS];
    end
  end

endmodule
