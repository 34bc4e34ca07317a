// Swath control: phases, lane sequencing, errors and counters
//
// A swath runs through load, sort and sweep, and ends with the end record
// queued behind every lane record. In the sweep we run one row at a time in
// all lanes and work out the next row in the cycle in which the last lane
// finishes, so the next row_start follows one cycle later. The first error of
// the swath in beat order is kept, and the swath then goes to its end record.
module frc_swath_ctrl #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    cfg_enable,
  input  logic                    cfg_edge_order,

  input  logic                    swath_start,
  input  logic [15:0]             swath_number,
  input  logic                    load_done,
  input  logic                    load_error,
  input  logic [3:0]              load_error_code,
  input  logic [15:0]             load_error_where,
  output logic                    header_enable,
  output logic                    abort,
  output logic                    edge_order,
  output logic                    edge_ready,

  input  logic [LANES-1:0]        load_valid,
  input  logic [LANES-1:0]        load_overflow,
  input  logic [15:0]             load_beat,
  output logic                    load_enable,

  output logic                    swath_clear,
  output logic                    sort_start,
  input  logic [LANES-1:0]        sort_done,
  output logic                    row_start,
  output logic [12:0]             row_y,
  output logic [LANES-1:0][11:0]  row_winding,
  input  logic [LANES-1:0]        row_done,
  input  logic [LANES-1:0][11:0]  row_strip_sum,
  input  logic [LANES-1:0]        row_table_empty,
  input  logic [LANES-1:0]        row_bucket_empty,
  input  logic [LANES-1:0][12:0]  row_next_start,
  input  logic [LANES-1:0][7:0]   row_extra_passes,
  input  logic [LANES-1:0]        row_error,

  output logic                    end_request,
  input  logic                    end_accept,
  output logic [15:0]             end_number,
  output logic [3:0]              end_code,
  output logic [15:0]             end_where,
  input  logic                    sent_trapezoid,
  input  logic                    sent_end,
  input  logic [3:0]              sent_code,
  input  logic [15:0]             sent_where,

  output logic [2:0]              stat_phase,
  output logic [31:0]             stat_swaths,
  output logic [31:0]             stat_edges,
  output logic [31:0]             stat_trapezoids,
  output logic [31:0]             stat_extra_passes,
  output logic [31:0]             stat_longest_scanline,
  output logic                    stat_end_valid,
  output logic [3:0]              stat_end_code,
  output logic [15:0]             stat_end_where
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETTLE,
    SORT,
    SWEEP,
    FINISH
  } state_t;

  localparam logic [3:0] EDGE_OVERFLOW = 4'd4;
  localparam logic [3:0] CROSSING_OVERFLOW = 4'd6;

  state_t state;
  logic   load_done_q;
  logic   load_done_seen;

  // Enable seen for four cycles
  logic [1:0] enable_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_run <= '0;
      header_enable <= 1'b0;
    end else begin
      if (!cfg_enable) begin
        enable_run <= '0;
      end else if (enable_run != 2'd3) begin
        enable_run <= enable_run + 2'd1;
      end
      header_enable <= (state == IDLE) && !swath_start && !headerless && cfg_enable && (enable_run == 2'd3);
    end
  end

  // Load errors
  // A lane reports an overflow in the cycle after it was offered the piece,
  // so the beat index is delayed to match. Pieces trail the input, so an
  // overflow can arrive after a front-end error at a later beat. We keep the
  // lower beat, and the overflow on a tie, because the front end stops at a
  // long edge before it sends the pieces of later edges.
  logic [15:0] overflow_beat;
  logic        loading;
  logic        overflow_any;
  logic        overflow_first;
  logic        error_held;
  logic        overflow_wins;
  logic        front_wins;

  assign loading = (state == LOAD) || (state == SETTLE);
  assign overflow_any = loading && (|load_overflow);
  assign error_held = end_code != 4'd0;
  assign overflow_first = overflow_any && (end_code != EDGE_OVERFLOW);
  assign overflow_wins = overflow_first
                         && (!error_held || (overflow_beat <= end_where))
                         && (!load_error || (state != LOAD) || (overflow_beat <= load_error_where));
  assign front_wins = (state == LOAD) && load_error && !error_held && !overflow_wins;

  // A stream whose first beat is not a header is a swath of its own, numbered 0.
  logic headerless;

  assign headerless = (state == IDLE) && load_error && !swath_start;

  // Lane reports
  logic [LANES-1:0] lane_seen;
  logic [LANES-1:0] lane_pulse;
  logic             lanes_reported;
  logic             row_error_seen;

  assign lane_pulse = (state == SORT) ? sort_done : row_done;
  assign lanes_reported = ((state == SORT) || (state == SWEEP)) && (&(lane_seen | lane_pulse));

  // Next row
  logic             tables_empty;
  logic             buckets_empty;
  logic             row_failed;
  logic             sweep_stop;
  logic             jump;
  logic [12:0]      first_start;
  logic [12:0]      start_key [LANES];
  logic [LANES-1:0][11:0] winding_below;

  assign tables_empty = (state == SORT) || (&row_table_empty);
  assign buckets_empty = &row_bucket_empty;
  assign row_failed = (state == SWEEP) && (row_error_seen || (|row_error));
  assign sweep_stop = row_failed || (tables_empty && buckets_empty);
  assign jump = tables_empty;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start_key[lane] = row_bucket_empty[lane] ? 13'h1fff : row_next_start[lane];
    end
    first_start = start_key[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (start_key[lane] < first_start) begin
        first_start = start_key[lane];
      end
    end
  end

  logic [11:0] running_sum;

  always_comb begin
    running_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      winding_below[lane] = running_sum;
      running_sum = running_sum + row_strip_sum[lane];
    end
  end

  // Phase sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      load_done_q <= 1'b0;
      load_done_seen <= 1'b0;
      load_enable <= 1'b0;
      abort <= 1'b0;
      sort_start <= 1'b0;
      row_start <= 1'b0;
      swath_clear <= 1'b0;
      lane_seen <= '0;
      row_error_seen <= 1'b0;
      end_code <= '0;
    end else begin
      load_done_q <= load_done;
      abort <= 1'b0;
      sort_start <= 1'b0;
      row_start <= 1'b0;
      swath_clear <= 1'b0;

      if (lanes_reported) begin
        lane_seen <= '0;
      end else begin
        lane_seen <= lane_seen | lane_pulse;
      end

      if (row_start) begin
        row_error_seen <= 1'b0;
      end else if (state == SWEEP) begin
        row_error_seen <= row_error_seen || (|row_error);
      end

      if (overflow_any) begin
        load_enable <= 1'b0;
      end

      if (load_done) begin
        load_done_seen <= 1'b1;
      end

      if (overflow_wins) begin
        end_code <= EDGE_OVERFLOW;
        abort <= !error_held && !load_error && !load_done_seen && !load_done;
      end else if (front_wins) begin
        end_code <= load_error_code;
      end

      case (state)
        IDLE: begin
          if (swath_start) begin
            state <= LOAD;
            load_done_seen <= 1'b0;
            load_enable <= 1'b1;
            end_code <= '0;
          end else if (headerless) begin
            state <= LOAD;
            load_done_seen <= 1'b0;
            load_enable <= 1'b0;
            end_code <= load_error_code;
          end
        end

        LOAD: begin
          if (load_done_q) begin
            state <= SETTLE;
          end
        end

        // One more cycle for an overflow of the last piece to arrive
        SETTLE: begin
          if (error_held || overflow_any) begin
            state <= FINISH;
          end else begin
            state <= SORT;
            sort_start <= 1'b1;
          end
        end

        SORT: begin
          if (lanes_reported) begin
            if (buckets_empty) begin
              state <= FINISH;
            end else begin
              state <= SWEEP;
              row_start <= 1'b1;
            end
          end
        end

        SWEEP: begin
          if (lanes_reported) begin
            if (sweep_stop) begin
              state <= FINISH;
              if (row_failed) begin
                end_code <= CROSSING_OVERFLOW;
              end
            end else begin
              row_start <= 1'b1;
            end
          end
        end

        FINISH: begin
          if (end_accept) begin
            state <= IDLE;
            swath_clear <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Swath settings and error location
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_order <= 1'b0;
    end else if (swath_start && (state == IDLE)) begin
      edge_order <= cfg_edge_order;
    end
  end

  always_ff @(posedge clk) begin
    if (swath_start && (state == IDLE)) begin
      end_number <= swath_number;
    end else if (headerless) begin
      end_number <= '0;
    end
    overflow_beat <= load_beat;
    if (overflow_wins) begin
      end_where <= overflow_beat;
    end else if (front_wins || headerless) begin
      end_where <= load_error_where;
    end else if (lanes_reported && row_failed) begin
      end_where <= {3'd0, row_y - 13'd1};
    end else if (swath_start && (state == IDLE)) begin
      end_where <= '0;
    end
  end

  // Row registers
  // Lane 0 has nothing below it, so its winding is a constant and not a register.
  logic [LANES-1:1][11:0] winding_q;

  always_ff @(posedge clk) begin
    if (lanes_reported && !sweep_stop) begin
      if (jump) begin
        row_y <= first_start;
        winding_q <= '0;
      end else begin
        row_y <= row_y + 13'd1;
        winding_q <= winding_below[LANES-1:1];
      end
    end
  end

  assign row_winding = {winding_q, 12'd0};

  assign edge_ready = state == LOAD;
  assign end_request = state == FINISH;

  always_comb begin
    case (state)
      IDLE: stat_phase = 3'd0;
      LOAD: stat_phase = error_held ? 3'd4 : 3'd1;
      SETTLE: stat_phase = error_held ? 3'd4 : 3'd1;
      SORT: stat_phase = 3'd2;
      SWEEP: stat_phase = 3'd3;
      default: stat_phase = 3'd4;
    endcase
  end

  // Bucket writes
  // A piece offered in the cycle in which an overflow is reported was
  // written by the lanes, but it follows the failing piece, so it is not
  // counted. Counting stops with load_enable.
  logic [2:0] written;
  logic [2:0] refused;
  logic [2:0] written_q;

  always_comb begin
    written = '0;
    refused = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      written = written + {2'd0, load_valid[lane]};
      refused = refused + {2'd0, load_overflow[lane]};
    end
  end

  // Extra passes of the row
  logic [9:0] extra_sum;
  logic [9:0] extra_q;

  always_comb begin
    extra_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      extra_sum = extra_sum + {2'd0, row_extra_passes[lane]};
    end
  end

  // Scanline timing
  logic        timing;
  logic        sweep_end_q;
  logic [31:0] scanline_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= '0;
      extra_q <= '0;
      timing <= 1'b0;
      sweep_end_q <= 1'b0;
      scanline_cycles <= '0;
    end else begin
      written_q <= written;
      extra_q <= (lanes_reported && (state == SWEEP)) ? extra_sum : 10'd0;
      sweep_end_q <= lanes_reported && (state == SWEEP) && sweep_stop;
      if (row_start) begin
        timing <= 1'b1;
      end else if (sweep_end_q) begin
        timing <= 1'b0;
      end
      if (row_start) begin
        scanline_cycles <= 32'd1;
      end else if (state == SWEEP) begin
        scanline_cycles <= scanline_cycles + 32'd1;
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_swaths <= '0;
      stat_edges <= '0;
      stat_trapezoids <= '0;
      stat_extra_passes <= '0;
      stat_longest_scanline <= '0;
    end else begin
      if (load_enable) begin
        stat_edges <= stat_edges + {29'd0, written_q} - {29'd0, refused};
      end
      stat_extra_passes <= stat_extra_passes + {22'd0, extra_q};
      if (sent_end) begin
        stat_swaths <= stat_swaths + 32'd1;
      end
      if (sent_trapezoid) begin
        stat_trapezoids <= stat_trapezoids + 32'd1;
      end
      if ((row_start || sweep_end_q) && timing && (scanline_cycles > stat_longest_scanline)) begin
        stat_longest_scanline <= scanline_cycles;
      end
    end
  end

  assign stat_end_valid = sent_end;
  assign stat_end_code = sent_code;
  assign stat_end_where = sent_where;

  // Sequencing checks
  rows_only_in_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    row_start |-> (state == SWEEP));

  lanes_loaded_only_in_load: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (|load_valid) |-> loading);

  no_abort_after_load_done: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    abort |-> !load_done_seen);

  edge_order_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state != IDLE) |=> $stable(edge_order));

  end_code_known_at_finish: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == FINISH) |-> ((end_code == 4'd0) || ((end_code >= 4'd1) && (end_code <= 4'd6))));

endmodule
