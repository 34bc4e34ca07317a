// We keep the current transform in registers and the saved ones in the
// placement stack. A place pushes the current transform and composes the new
// one in the same cycle, and a pop reads the stack, captures the word and
// loads it two cycles later. Every other item goes on to the vertex
// transformer, which copies the current transform when it takes a polygon.
module frc_ref_expander (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst,
  input  logic        swath_clear,

  input  logic        item_valid,
  output logic        item_ready,
  input  logic [2:0]  item_kind,
  input  logic [29:0] item_x0,
  input  logic [29:0] item_y0,
  input  logic [29:0] item_x1,
  input  logic [29:0] item_y1,
  input  logic        item_pair,
  input  logic        item_last,
  input  logic [15:0] item_beat,

  output logic [2:0]  orientation,
  output logic [29:0] offset_x,
  output logic [29:0] offset_y,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [2:0]  out_kind,
  output logic [29:0] out_x0,
  output logic [29:0] out_y0,
  output logic [29:0] out_x1,
  output logic [29:0] out_y1,
  output logic        out_pair,
  output logic        out_last,
  output logic [15:0] out_beat,
  output logic [1:0]  out_code
);

  localparam logic [2:0] ITEM_PLACE = 3'd0;
  localparam logic [2:0] ITEM_POP   = 3'd1;
  localparam logic [2:0] ITEM_ERROR = 3'd5;

  localparam logic [1:0] ERROR_MALFORMED = 2'd1;
  localparam logic [1:0] ERROR_OVERFLOW  = 2'd2;
  localparam logic [1:0] ERROR_UNDERFLOW = 2'd3;

  logic [7:0]  depth;
  logic        stopped;
  logic [1:0]  pop_step;
  logic [62:0] stack_word;

  logic        out_free;
  logic        is_place;
  logic        is_pop;
  logic        overflow;
  logic        underflow;
  logic        do_push;
  logic        pop_read;
  logic        pop_load;
  logic        forward;
  logic        raise;

  assign out_free  = !out_valid || out_ready;
  assign is_place  = item_kind == ITEM_PLACE;
  assign is_pop    = item_kind == ITEM_POP;
  assign overflow  = is_place && depth[7];
  assign underflow = is_pop && depth == 8'd0;

  // Place and pop stop here, the rest goes on in order
  always_comb begin
    do_push  = 1'b0;
    pop_read = 1'b0;
    pop_load = 1'b0;
    forward  = 1'b0;
    raise    = 1'b0;
    if (item_valid && !stopped) begin
      if (overflow || underflow) begin
        raise = out_free;
      end else if (is_place) begin
        do_push = 1'b1;
      end else if (is_pop) begin
        pop_read = pop_step == 2'd0;
        pop_load = pop_step == 2'd2;
      end else begin
        forward = out_free;
      end
    end
  end

  assign item_ready = stopped || do_push || pop_load || forward || raise;

  // Placement stack
  logic        stack_ce;
  logic [6:0]  stack_address;
  logic [63:0] stack_rdata;

  assign stack_ce      = do_push || pop_read;
  assign stack_address = do_push ? depth[6:0] : depth[6:0] - 7'd1;

  frc_sram_128x64 u_stack (
    .clk   (clk),
    .ce    (stack_ce),
    .we    (do_push),
    .addr  (stack_address),
    .wdata ({1'b0, orientation, offset_y, offset_x}),
    .rdata (stack_rdata)
  );

  always_ff @(posedge data_clk) begin
    if (pop_step == 2'd1) begin
      stack_word <= stack_rdata[62:0];
    end
  end

  // Composition
  logic        current_mirror;
  logic [1:0]  current_turn;
  logic        place_mirror;
  logic [1:0]  place_turn;
  logic [1:0]  composed_turn;
  logic [29:0] turned_x;
  logic [29:0] turned_y;
  logic        negate_x;
  logic        negate_y;

  assign current_mirror = orientation[2];
  assign current_turn   = orientation[1:0];
  // The orientation of a place record lies in the x1 field
  assign place_mirror   = item_x1[2];
  assign place_turn     = item_x1[1:0];
  assign composed_turn  = current_mirror ? current_turn - place_turn : current_turn + place_turn;

  always_comb begin
    case (current_turn)
      2'd0: begin
        turned_x = item_x0;
        turned_y = item_y0;
        negate_x = 1'b0;
        negate_y = current_mirror;
      end
      2'd1: begin
        turned_x = item_y0;
        turned_y = item_x0;
        negate_x = !current_mirror;
        negate_y = 1'b0;
      end
      2'd2: begin
        turned_x = item_x0;
        turned_y = item_y0;
        negate_x = 1'b1;
        negate_y = !current_mirror;
      end
      default: begin
        turned_x = item_y0;
        turned_y = item_x0;
        negate_x = current_mirror;
        negate_y = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      orientation <= 3'd0;
      offset_x    <= 30'd0;
      offset_y    <= 30'd0;
      depth       <= 8'd0;
      stopped     <= 1'b0;
      pop_step    <= 2'd0;
    end else begin
      if (do_push) begin
        orientation <= {current_mirror ^ place_mirror, composed_turn};
        offset_x    <= offset_x + (negate_x ? ~turned_x : turned_x) + {29'd0, negate_x};
        offset_y    <= offset_y + (negate_y ? ~turned_y : turned_y) + {29'd0, negate_y};
        depth       <= depth + 8'd1;
      end

      if (pop_load) begin
        orientation <= stack_word[62:60];
        offset_y    <= stack_word[59:30];
        offset_x    <= stack_word[29:0];
        depth       <= depth - 8'd1;
      end

      if (item_valid && !stopped && is_pop && !underflow) begin
        pop_step <= pop_step == 2'd2 ? 2'd0 : pop_step + 2'd1;
      end

      if (raise || (forward && item_kind == ITEM_ERROR)) begin
        stopped <= 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      out_valid <= 1'b0;
    end else if (forward || raise) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (forward || raise) begin
      out_kind  <= raise ? ITEM_ERROR : item_kind;
      out_x0    <= item_x0;
      out_y0    <= item_y0;
      out_x1    <= item_x1;
      out_y1    <= item_y1;
      out_pair  <= item_pair;
      out_last  <= item_last;
      out_beat  <= item_beat;
      out_code  <= overflow ? ERROR_OVERFLOW : underflow ? ERROR_UNDERFLOW : ERROR_MALFORMED;
    end
  end

endmodule
