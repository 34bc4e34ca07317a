// AHB-Lite control and status registers on fabric_clk.
// The slave has no wait states. The address phase is registered at its end,
// and the read data register is loaded from the decoded address at the same
// edge, so hrdata is ready for the whole data phase. A write lands at the end
// of its data phase, and a read in that same cycle is given the written value.
module frc_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        control_enable,

  input  logic        status_core_reset,
  input  logic [2:0]  status_phase,
  input  logic        status_error_seen,
  input  logic [31:0] count_swaths,
  input  logic [31:0] count_edges,
  input  logic [31:0] count_trapezoids,
  input  logic [31:0] count_extra_passes,
  input  logic [31:0] count_longest_scanline,
  input  logic        event_done,
  input  logic        event_error,
  input  logic [3:0]  event_code,
  input  logic [15:0] event_where
);

  localparam logic [31:0] ID_VALUE = 32'h4652_4301;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_IRQ = 10'd3;
  localparam logic [9:0] WORD_ERROR = 10'd4;
  localparam logic [9:0] WORD_SWATHS = 10'd5;
  localparam logic [9:0] WORD_EDGES = 10'd6;
  localparam logic [9:0] WORD_TRAPEZOIDS = 10'd7;
  localparam logic [9:0] WORD_EXTRA_PASSES = 10'd8;
  localparam logic [9:0] WORD_LONGEST_SCANLINE = 10'd9;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_ERROR = 1;

  // Address phase
  logic       transfer;
  logic       read_start;
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_word;

  assign transfer = hsel & htrans[1] & hready;
  assign read_start = transfer & ~hwrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_word <= '0;
    end else begin
      data_valid <= transfer;
      data_write <= hwrite;
      data_word <= haddr[11:2];
    end
  end

  // Data phase writes
  logic       write_control;
  logic       write_irq;
  logic [2:0] control;
  logic [2:0] control_next;
  logic [1:0] irq_status;
  logic [1:0] irq_clear;
  logic [1:0] irq_cleared;
  logic [1:0] irq_next;

  assign write_control = data_valid & data_write & (data_word == WORD_CONTROL);
  assign write_irq = data_valid & data_write & (data_word == WORD_IRQ);

  assign control_next = write_control ? hwdata[2:0] : control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= control_next;
    end
  end

  assign control_enable = control[0];

  // Interrupt flags
  // A W1C write and an event in the same cycle leave the flag set.
  assign irq_clear = write_irq ? hwdata[1:0] : 2'b00;
  assign irq_cleared = irq_status & ~irq_clear;
  assign irq_next = irq_cleared | {event_error, event_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= irq_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_next[IRQ_DONE] & control_next[1]) | (irq_next[IRQ_ERROR] & control_next[2]);
    end
  end

  // First error
  // An error that arrives with the clear of IRQ.error counts as the first
  // error after the clear, because the flag stays set for it.
  logic        error_load;
  logic [3:0]  error_code;
  logic [15:0] error_where;

  assign error_load = event_error & (~irq_status[IRQ_ERROR] | irq_clear[IRQ_ERROR]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_code <= '0;
      error_where <= '0;
    end else if (error_load) begin
      error_code <= event_code;
      error_where <= event_where;
    end
  end

  // Read data
  // CONTROL bit 8 (edge_order) reads 0 in this revision.
  logic [31:0] read_value;
  logic [31:0] read_data;

  always_comb begin
    case (haddr[11:2])
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {23'd0, 1'b0, 5'd0, control_next};
      WORD_STATUS: read_value = {27'd0, status_error_seen, status_phase, status_core_reset};
      WORD_IRQ: read_value = {30'd0, irq_cleared};
      WORD_ERROR: read_value = {error_where, 12'd0, error_code};
      WORD_SWATHS: read_value = count_swaths;
      WORD_EDGES: read_value = count_edges;
      WORD_TRAPEZOIDS: read_value = count_trapezoids;
      WORD_EXTRA_PASSES: read_value = count_extra_passes;
      WORD_LONGEST_SCANLINE: read_value = count_longest_scanline;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_start) begin
      read_data <= read_value;
    end
  end

  assign hrdata = read_data;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

endmodule
