// Each vertex is turned and moved by its polygon's transform, made
// swath-relative and written into the staging memory of its slot, while we
// sum twice the signed area on coordinates relative to the first vertex. Once
// the closing term is in, the slot is marked full with the area sign, and the
// edge builder reads it back while we fill the other slot. End and error
// items take a slot of their own, so the edge builder meets them in order.
module frc_vertex_xform (
  input  logic             clk,
  input  logic             data_clk,
  input  logic             rst,
  input  logic             swath_clear,

  input  logic [29:0]      origin_x,
  input  logic [29:0]      origin_y,
  input  logic [2:0]       orientation,
  input  logic [29:0]      offset_x,
  input  logic [29:0]      offset_y,

  input  logic             item_valid,
  output logic             item_ready,
  input  logic [2:0]       item_kind,
  input  logic [29:0]      item_x0,
  input  logic [29:0]      item_y0,
  input  logic [29:0]      item_x1,
  input  logic [29:0]      item_y1,
  input  logic             item_pair,
  input  logic             item_last,
  input  logic [15:0]      item_beat,
  input  logic [1:0]       item_code,

  input  logic             read_enable,
  input  logic             read_buffer,
  input  logic [7:0]       read_address,
  output logic [1:0][63:0] stage_rdata,

  output logic [1:0]       slot_full,
  output logic [1:0]       slot_token,
  output logic [1:0][7:0]  slot_count,
  output logic [1:0][15:0] slot_beat,
  output logic [1:0][1:0]  slot_code,
  output logic [1:0]       slot_negate,
  input  logic             slot_release,
  input  logic             slot_release_index
);

  localparam logic [2:0] ITEM_POLYGON = 3'd2;
  localparam logic [2:0] ITEM_VERTEX  = 3'd3;
  localparam logic [2:0] ITEM_END     = 3'd4;
  localparam logic [2:0] ITEM_ERROR   = 3'd5;

  // Input control
  logic        in_polygon;
  logic        second_half;
  logic        close_pending;
  logic        stopped;
  logic        fill_slot;
  logic        next_slot;
  logic [7:0]  vertex_index;
  logic [1:0]  slot_busy;

  logic [2:0]  polygon_orientation;
  logic [29:0] polygon_offset_x;
  logic [29:0] polygon_offset_y;

  logic        is_vertex;
  logic        is_polygon;
  logic        is_token;
  logic        between;
  logic        accept_polygon;
  logic        accept_token;
  logic        abandon;
  logic        vertex_step;
  logic        vertex_done;

  assign is_vertex      = item_kind == ITEM_VERTEX;
  assign is_polygon     = item_kind == ITEM_POLYGON;
  assign is_token       = item_kind == ITEM_END || item_kind == ITEM_ERROR;
  assign between        = item_valid && !stopped && !in_polygon && !close_pending && !slot_busy[next_slot];
  assign accept_polygon = between && is_polygon;
  assign accept_token   = between && is_token;
  assign abandon        = item_valid && !stopped && in_polygon && item_kind == ITEM_ERROR;
  assign vertex_step    = item_valid && !stopped && in_polygon && is_vertex;
  assign vertex_done    = vertex_step && (second_half || !item_pair);
  assign item_ready     = stopped || accept_polygon || accept_token || abandon || vertex_done;

  // Area finalize, from the end of the area pipeline
  logic        finalize;
  logic        finalize_slot;
  logic [47:0] area;

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      in_polygon    <= 1'b0;
      second_half   <= 1'b0;
      close_pending <= 1'b0;
      stopped       <= 1'b0;
      fill_slot     <= 1'b0;
      next_slot     <= 1'b0;
      vertex_index  <= 8'd0;
      slot_busy     <= 2'b00;
      slot_full     <= 2'b00;
    end else begin
      close_pending <= vertex_done && item_last;

      if (accept_polygon) begin
        in_polygon   <= 1'b1;
        fill_slot    <= next_slot;
        next_slot    <= !next_slot;
        vertex_index <= 8'd0;
      end

      if (vertex_step) begin
        second_half  <= !vertex_done;
        vertex_index <= vertex_index + 8'd1;
        if (vertex_done && item_last) begin
          in_polygon <= 1'b0;
        end
      end

      if (accept_token) begin
        next_slot <= !next_slot;
      end

      if (abandon) begin
        in_polygon <= 1'b0;
      end

      if (abandon || (accept_token && item_kind == ITEM_ERROR)) begin
        stopped <= 1'b1;
      end

      // Slot flags
      if (slot_release) begin
        slot_busy[slot_release_index] <= 1'b0;
        slot_full[slot_release_index] <= 1'b0;
      end
      if (accept_polygon || accept_token) begin
        slot_busy[next_slot] <= 1'b1;
      end
      if (accept_token) begin
        slot_full[next_slot] <= 1'b1;
      end
      if (abandon) begin
        slot_full[fill_slot] <= 1'b1;
      end
      if (finalize) begin
        slot_full[finalize_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (accept_polygon) begin
      polygon_orientation <= orientation;
      polygon_offset_x    <= offset_x;
      polygon_offset_y    <= offset_y;
    end

    // The vertex count of a polygon record lies in the x0 field, kept modulo
    // 256, and code 0 marks the end token
    if (accept_polygon || accept_token) begin
      slot_token[next_slot] <= accept_token;
      slot_count[next_slot] <= item_x0[7:0];
      slot_beat[next_slot]  <= item_beat;
      slot_code[next_slot]  <= item_kind == ITEM_END ? 2'd0 : item_code;
    end
    if (abandon) begin
      slot_token[fill_slot] <= 1'b1;
      slot_beat[fill_slot]  <= item_beat;
      slot_code[fill_slot]  <= item_code;
    end

    if (finalize) begin
      slot_negate[finalize_slot] <= area[47];
    end
  end

  // Orientation and offset, wrapping at 30 bits
  logic [29:0] source_x;
  logic [29:0] source_y;
  logic [29:0] turned_x;
  logic [29:0] turned_y;
  logic        negate_x;
  logic        negate_y;

  assign source_x = second_half ? item_x1 : item_x0;
  assign source_y = second_half ? item_y1 : item_y0;

  always_comb begin
    case (polygon_orientation[1:0])
      2'd0: begin
        turned_x = source_x;
        turned_y = source_y;
        negate_x = 1'b0;
        negate_y = polygon_orientation[2];
      end
      2'd1: begin
        turned_x = source_y;
        turned_y = source_x;
        negate_x = !polygon_orientation[2];
        negate_y = 1'b0;
      end
      2'd2: begin
        turned_x = source_x;
        turned_y = source_y;
        negate_x = 1'b1;
        negate_y = !polygon_orientation[2];
      end
      default: begin
        turned_x = source_y;
        turned_y = source_x;
        negate_x = polygon_orientation[2];
        negate_y = 1'b1;
      end
    endcase
  end

  logic        t1_valid;
  logic        t1_close;
  logic        t1_first;
  logic        t1_slot;
  logic [7:0]  t1_index;
  logic [29:0] t1_x;
  logic [29:0] t1_y;

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= vertex_step || close_pending;
    end
  end

  always_ff @(posedge data_clk) begin
    t1_close <= close_pending;
    t1_first <= vertex_index == 8'd0 && !close_pending;
    t1_slot  <= fill_slot;
    t1_index <= vertex_index;
    t1_x     <= polygon_offset_x + (negate_x ? ~turned_x : turned_x) + {29'd0, negate_x};
    t1_y     <= polygon_offset_y + (negate_y ? ~turned_y : turned_y) + {29'd0, negate_y};
  end

  // Swath-relative, exact in 31 bits
  logic        t2_valid;
  logic        t2_close;
  logic        t2_first;
  logic        t2_slot;
  logic [7:0]  t2_index;
  logic [30:0] t2_x;
  logic [30:0] t2_y;

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    t2_close <= t1_close;
    t2_first <= t1_first;
    t2_slot  <= t1_slot;
    t2_index <= t1_index;
    t2_x     <= {t1_x[29], t1_x} - {origin_x[29], origin_x};
    t2_y     <= {t1_y[29], t1_y} - {origin_y[29], origin_y};
  end

  // Staging memories
  for (genvar k = 0; k < 2; k++) begin : g_stage
    logic       write;
    logic       read;
    logic [7:0] address;

    assign write   = t2_valid && !t2_close && t2_slot == k[0];
    assign read    = read_enable && read_buffer == k[0];
    assign address = write ? t2_index : read_address;

    frc_sram_256x64 u_stage (
      .clk   (clk),
      .ce    (write || read),
      .we    (write),
      .addr  (address),
      .wdata ({t2_y[30], t2_y, t2_x[30], t2_x}),
      .rdata (stage_rdata[k])
    );

    // The edge builder reads a slot only once it is full, and the last
    // vertex is written long before that
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write && read));
  end

  // Relative to the first vertex. Edges shorter than 2^15 keep these within
  // 2^23, so 25 bits are enough for y. Only differences of x are used, and
  // they fit 16 bits.
  logic        t3_valid;
  logic        t3_close;
  logic        t3_first;
  logic        t3_slot;
  logic [15:0] t3_x;
  logic [24:0] t3_y;
  logic [15:0] first_x;
  logic [24:0] first_y;

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (t2_valid && t2_first) begin
      first_x <= t2_x[15:0];
      first_y <= t2_y[24:0];
    end
    t3_close <= t2_close;
    t3_first <= t2_first;
    t3_slot  <= t2_slot;
    t3_x     <= t2_first || t2_close ? 16'd0 : t2_x[15:0] - first_x;
    t3_y     <= t2_first || t2_close ? 25'd0 : t2_y[24:0] - first_y;
  end

  // Area term (x_prev - x) * (y_prev + y), as magnitudes and sign
  logic [15:0] previous_x;
  logic [24:0] previous_y;
  logic        term_first;
  logic [15:0] dx_forward;
  logic [15:0] dx_backward;
  logic [24:0] y_sum;
  logic [24:0] y_sum_negated;
  logic        dx_negative;
  logic        sum_negative;
  logic        term_valid;

  assign dx_forward    = previous_x - t3_x;
  assign dx_backward   = t3_x - previous_x;
  assign y_sum         = previous_y + t3_y;
  assign y_sum_negated = ~previous_y + ~t3_y + 25'd2;
  assign dx_negative   = dx_forward[15];
  assign sum_negative  = y_sum[24];
  assign term_valid    = t3_valid && !t3_first;

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      term_first <= 1'b0;
    end else if (t3_valid) begin
      term_first <= t3_first;
    end
  end

  always_ff @(posedge data_clk) begin
    if (t3_valid) begin
      previous_x <= t3_x;
      previous_y <= t3_y;
    end
  end

  logic        product_valid;
  logic [38:0] product;
  logic [3:0]  product_tag;

  frc_front_multiplier #(
    .A_WIDTH     (25),
    .P_WIDTH     (39),
    .WITH_ADDEND (1'b0),
    .TAG_WIDTH   (4)
  ) u_area_multiplier (
    .clk         (clk),
    .data_clk    (data_clk),
    .rst         (rst),
    .clear       (swath_clear),
    .enable      (1'b1),
    .in_valid    (term_valid),
    .in_a        (sum_negative ? y_sum_negated : y_sum),
    .in_b        (dx_negative ? dx_backward : dx_forward),
    .in_c        (25'd0),
    .in_tag      ({t3_close, term_first, dx_negative ^ sum_negative, t3_slot}),
    .out_valid   (product_valid),
    .out_product (product),
    .out_tag     (product_tag)
  );

  // Accumulate. With 256 terms below 2^39 the sum stays within 48 bits.
  logic [47:0] signed_product;
  logic [47:0] area_base;

  assign signed_product = product_tag[1] ? -{9'd0, product} : {9'd0, product};
  assign area_base      = product_tag[2] ? 48'd0 : area;

  always_ff @(posedge data_clk) begin
    if (product_valid) begin
      area <= area_base + signed_product;
    end
    finalize_slot <= product_tag[0];
  end

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      finalize <= 1'b0;
    end else begin
      finalize <= product_valid && product_tag[3];
    end
  end

endmodule
