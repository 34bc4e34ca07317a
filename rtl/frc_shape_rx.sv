// We take beats into a two-entry skid buffer behind a registered
// shape_tready and decode them one at a time into items for the expander. A
// malformed beat becomes an error item, and we then discard beats up to
// shape_tlast. The receiver also follows each load from its first beat to
// load_done, and its swath_clear empties the other units after an error and
// at the end.
module frc_shape_rx (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst,

  input  logic [127:0] shape_tdata,
  input  logic         shape_tvalid,
  input  logic         shape_tlast,
  output logic         shape_tready,

  input  logic         header_enable,
  input  logic         abort,
  input  logic         load_error,
  input  logic         load_end,

  output logic         swath_start,
  output logic [15:0]  swath_number,
  output logic [12:0]  swath_height,
  output logic [29:0]  origin_x,
  output logic [29:0]  origin_y,
  output logic         load_done,
  output logic         swath_clear,
  output logic         busy,

  output logic         item_valid,
  input  logic         item_ready,
  output logic [2:0]   item_kind,
  output logic [29:0]  item_x0,
  output logic [29:0]  item_y0,
  output logic [29:0]  item_x1,
  output logic [29:0]  item_y1,
  output logic         item_pair,
  output logic         item_last,
  output logic [15:0]  item_beat
);

  localparam logic [2:0] ITEM_PLACE   = 3'd0;
  localparam logic [2:0] ITEM_POP     = 3'd1;
  localparam logic [2:0] ITEM_POLYGON = 3'd2;
  localparam logic [2:0] ITEM_VERTEX  = 3'd3;
  localparam logic [2:0] ITEM_END     = 3'd4;
  localparam logic [2:0] ITEM_ERROR   = 3'd5;

  localparam logic [3:0] TYPE_HEADER  = 4'd1;
  localparam logic [3:0] TYPE_PLACE   = 4'd2;
  localparam logic [3:0] TYPE_POP     = 4'd3;
  localparam logic [3:0] TYPE_POLYGON = 4'd4;
  localparam logic [3:0] TYPE_END     = 4'd5;

  // Skid buffer
  logic [127:0] skid_data [2];
  logic         skid_last [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         at_header;
  logic         at_header_next;
  logic         accept;
  logic         take;

  // Decoder and load state
  logic         expect_header;
  logic         draining;
  logic [15:0]  beat_index;
  logic [7:0]   vertex_beats;
  logic         odd_count;
  logic         load_active;
  logic         load_active_next;
  logic         closed;
  logic         failed;
  logic         finished;
  logic         flush;

  assign accept = shape_tvalid && shape_tready;

  always_ff @(posedge data_clk) begin
    if (take && skid_count == 2'd2) begin
      skid_data[0] <= skid_data[1];
      skid_last[0] <= skid_last[1];
    end else if (accept && (skid_count == 2'd0 || take)) begin
      skid_data[0] <= shape_tdata;
      skid_last[0] <= shape_tlast;
    end
    if (accept && skid_count == 2'd1 && !take) begin
      skid_data[1] <= shape_tdata;
      skid_last[1] <= shape_tlast;
    end
  end

  always_comb begin
    skid_count_next = skid_count;
    if (accept && !take) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!accept && take) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_comb begin
    at_header_next = at_header;
    if (accept) begin
      at_header_next = shape_tlast;
    end
  end

  // A header is let in only into an empty buffer, after the previous load has
  // ended and while the back end allows it
  logic ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      at_header  <= 1'b1;
      ready      <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      at_header  <= at_header_next;
      ready      <= skid_count_next != 2'd2
                    && (!at_header_next || (header_enable && !load_active_next && skid_count_next == 2'd0));
    end
  end

  // The reset is itself a register, so this adds no path from an input. It
  // keeps a beat from being taken at the edge that clears the buffer.
  assign shape_tready = ready && !rst;

  // Field checks
  function automatic logic coordinate_ok(input logic [31:0] field);
    return field[31:29] == 3'b000 || field[31:29] == 3'b111;
  endfunction

  logic [127:0] head;
  logic         head_last;
  logic [3:0]   head_type;
  logic [12:0]  head_height;
  logic [8:0]   head_count;
  logic         height_ok;
  logic         count_ok;
  logic         last_vertex_beat;
  logic         head_pair;
  logic         vertices_ok;

  assign head             = skid_data[0];
  assign head_last        = skid_last[0];
  assign head_type        = head[127:124];
  assign head_height      = head[107:95];
  assign head_count       = head[8:0];
  assign height_ok        = head_height != 13'd0 && (!head_height[12] || head_height[11:0] == 12'd0);
  assign count_ok         = head_count >= 9'd3 && head_count <= 9'd256;
  assign last_vertex_beat = vertex_beats == 8'd1;
  assign head_pair        = !(last_vertex_beat && odd_count);
  assign vertices_ok      = coordinate_ok(head[31:0]) && coordinate_ok(head[63:32])
                            && (!head_pair || (coordinate_ok(head[95:64]) && coordinate_ok(head[127:96])));

  // Decode
  logic       emit;
  logic       emit_error;
  logic [2:0] emit_kind;
  logic       header_ok;
  logic       start_header;

  assign header_ok    = head_type == TYPE_HEADER && height_ok && !head_last
                        && coordinate_ok(head[31:0]) && coordinate_ok(head[63:32]);
  assign start_header = expect_header && head_type == TYPE_HEADER;

  always_comb begin
    emit_kind  = ITEM_ERROR;
    emit_error = 1'b0;
    if (expect_header) begin
      emit_error = !header_ok;
    end else if (vertex_beats != 8'd0) begin
      emit_kind  = ITEM_VERTEX;
      emit_error = !vertices_ok || head_last;
    end else begin
      case (head_type)
        TYPE_PLACE: begin
          emit_kind  = ITEM_PLACE;
          emit_error = !coordinate_ok(head[31:0]) || !coordinate_ok(head[63:32]) || head_last;
        end
        TYPE_POP: begin
          emit_kind  = ITEM_POP;
          emit_error = head_last;
        end
        TYPE_POLYGON: begin
          emit_kind  = ITEM_POLYGON;
          emit_error = !count_ok || head_last;
        end
        TYPE_END: begin
          emit_kind  = ITEM_END;
          emit_error = !head_last;
        end
        default: begin
          emit_error = 1'b1;
        end
      endcase
    end
  end

  // Take and emit
  assign emit = !draining && (emit_error || !expect_header);
  assign take = skid_count != 2'd0 && (draining || !item_valid || item_ready);

  // Load state
  assign flush            = load_error || (abort && load_active && !failed);
  assign swath_clear      = flush || load_done;
  assign load_active_next = (load_active && !load_done) || (take && expect_header);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header <= 1'b1;
      draining      <= 1'b0;
      beat_index    <= 16'd0;
      vertex_beats  <= 8'd0;
      odd_count     <= 1'b0;
      load_active   <= 1'b0;
      closed        <= 1'b0;
      failed        <= 1'b0;
      finished      <= 1'b0;
      load_done     <= 1'b0;
      swath_start   <= 1'b0;
    end else begin
      load_done   <= load_active && !load_done && closed && (failed || finished);
      swath_start <= take && start_header;
      load_active <= load_active_next;

      if (take) begin
        beat_index    <= head_last ? 16'd0 : beat_index + 16'd1;
        expect_header <= head_last;
        if (head_last) begin
          draining <= 1'b0;
          closed   <= 1'b1;
        end else if (emit && emit_error) begin
          draining <= 1'b1;
        end
        if (emit && !emit_error && emit_kind == ITEM_POLYGON) begin
          vertex_beats <= head_count[8:1] + {7'd0, head_count[0]};
          odd_count    <= head_count[0];
        end else if (emit && !emit_error && emit_kind == ITEM_VERTEX) begin
          vertex_beats <= vertex_beats - 8'd1;
        end
      end

      if (flush) begin
        failed <= 1'b1;
        if (!closed && !(take && head_last)) begin
          draining <= 1'b1;
        end
      end

      if (load_end) begin
        finished <= 1'b1;
      end

      if (load_done) begin
        closed       <= 1'b0;
        failed       <= 1'b0;
        finished     <= 1'b0;
        vertex_beats <= 8'd0;
      end
    end
  end

  // Header fields
  always_ff @(posedge data_clk) begin
    if (take && start_header) begin
      swath_number <= head[123:108];
      swath_height <= head_height;
      origin_x     <= head[29:0];
      origin_y     <= head[61:32];
    end
  end

  // Item register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      item_valid <= 1'b0;
    end else if (take && emit) begin
      item_valid <= 1'b1;
    end else if (item_ready) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (take && emit) begin
      item_kind <= emit_error ? ITEM_ERROR : emit_kind;
      item_x0   <= head[29:0];
      item_y0   <= head[61:32];
      item_x1   <= head[93:64];
      item_y1   <= head[125:96];
      item_pair <= head_pair;
      item_last <= last_vertex_beat;
      item_beat <= beat_index;
    end
  end

  assign busy = shape_tready || skid_count != 2'd0 || load_active;

endmodule
