// Vertices come back from staging in order and are paired into edges, the
// last closing to the first, and four stages measure each edge: length,
// winding, the clipped scanline range and the swath sides that it crosses.
// The sequencer turns an edge into jobs for the piece queue and operations
// for the shared multiplier and divider, which give the slope and x on the
// first and last scanline of the main piece. An edge that crosses a swath
// side first has its crossing scanlines divided out and waits for them.
module frc_edge_builder #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             data_clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             abort,
  input  logic [12:0]      swath_height,

  input  logic [1:0]       slot_full,
  input  logic [1:0]       slot_token,
  input  logic [1:0][7:0]  slot_count,
  input  logic [1:0][15:0] slot_beat,
  input  logic [1:0][1:0]  slot_code,
  input  logic [1:0]       slot_negate,
  output logic             slot_release,
  output logic             slot_release_index,

  output logic             read_enable,
  output logic             read_buffer,
  output logic [7:0]       read_address,
  input  logic [1:0][63:0] stage_rdata,

  output logic             edge_valid,
  input  logic             edge_ready,
  output logic [127:0]     edge_entry,
  output logic [LANES-1:0] edge_lanes,
  output logic [15:0]      edge_beat,

  output logic             load_error,
  output logic [3:0]       load_error_code,
  output logic [15:0]      load_error_where,
  output logic             load_end
);

  localparam logic [1:0] JOB_MAIN  = 2'd0;
  localparam logic [1:0] JOB_WEST  = 2'd1;
  localparam logic [1:0] JOB_END   = 2'd2;
  localparam logic [1:0] JOB_ERROR = 2'd3;

  localparam logic [2:0] OP_Q     = 3'd0;
  localparam logic [2:0] OP_XS    = 3'd1;
  localparam logic [2:0] OP_XL    = 3'd2;
  localparam logic [2:0] OP_ENTER = 3'd3;
  localparam logic [2:0] OP_LEAVE = 3'd4;

  localparam logic [2:0] ERROR_LONG_EDGE = 3'd5;

  logic advance;

  // Staging reader
  logic        vertex_valid;
  logic        vertex_ready;
  logic        vertex_token;
  logic        vertex_first;
  logic        vertex_last;
  logic        vertex_negate;
  logic [15:0] vertex_beat;
  logic [1:0]  vertex_code;
  logic [30:0] vertex_x;
  logic [30:0] vertex_y;

  frc_front_vertex_reader u_reader (
    .clk                (clk),
    .data_clk           (data_clk),
    .rst                (rst),
    .clear              (clear),
    .slot_full          (slot_full),
    .slot_token         (slot_token),
    .slot_count         (slot_count),
    .slot_beat          (slot_beat),
    .slot_code          (slot_code),
    .slot_negate        (slot_negate),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .read_enable        (read_enable),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .stage_rdata        (stage_rdata),
    .out_valid          (vertex_valid),
    .out_ready          (vertex_ready),
    .out_token          (vertex_token),
    .out_first          (vertex_first),
    .out_last           (vertex_last),
    .out_negate         (vertex_negate),
    .out_beat           (vertex_beat),
    .out_code           (vertex_code),
    .out_x              (vertex_x),
    .out_y              (vertex_y)
  );

  // Pair vertices into edges
  logic        f1_valid;
  logic        f1_token;
  logic        f1_negate;
  logic [15:0] f1_beat;
  logic [1:0]  f1_code;
  logic [30:0] f1_from_x;
  logic [30:0] f1_from_y;
  logic [30:0] f1_to_x;
  logic [30:0] f1_to_y;
  logic        f2_ready;
  logic        f1_free;
  logic        closing;
  logic [30:0] first_x;
  logic [30:0] first_y;
  logic [30:0] previous_x;
  logic [30:0] previous_y;
  logic        polygon_negate;
  logic [15:0] polygon_beat;
  logic        vertex_take;
  logic        f1_load;

  assign f1_free      = !f1_valid || f2_ready;
  assign vertex_ready = f1_free && !closing;
  assign vertex_take  = vertex_valid && vertex_ready;
  assign f1_load      = (f1_free && closing) || (vertex_take && !vertex_first);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      f1_valid <= 1'b0;
      closing  <= 1'b0;
    end else begin
      if (f1_load) begin
        f1_valid <= 1'b1;
      end else if (f2_ready) begin
        f1_valid <= 1'b0;
      end
      if (f1_free && closing) begin
        closing <= 1'b0;
      end else if (vertex_take && !vertex_token && vertex_last) begin
        closing <= 1'b1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (vertex_take && !vertex_token) begin
      previous_x <= vertex_x;
      previous_y <= vertex_y;
    end
    if (vertex_take && vertex_first) begin
      first_x        <= vertex_x;
      first_y        <= vertex_y;
      polygon_negate <= vertex_negate;
      polygon_beat   <= vertex_beat;
    end

    if (f1_free && closing) begin
      f1_token  <= 1'b0;
      f1_negate <= polygon_negate;
      f1_beat   <= polygon_beat;
      f1_from_x <= previous_x;
      f1_from_y <= previous_y;
      f1_to_x   <= first_x;
      f1_to_y   <= first_y;
    end else if (vertex_take) begin
      f1_token  <= vertex_token;
      f1_negate <= polygon_negate;
      f1_beat   <= vertex_token ? vertex_beat : polygon_beat;
      f1_code   <= vertex_code;
      f1_from_x <= previous_x;
      f1_from_y <= previous_y;
      f1_to_x   <= vertex_x;
      f1_to_y   <= vertex_y;
    end
  end

  // Direction and lower end
  logic        f2_valid;
  logic        f2_token;
  logic        f2_negate;
  logic [15:0] f2_beat;
  logic [1:0]  f2_code;
  logic [31:0] f2_dx;
  logic [31:0] f2_dy;
  logic [30:0] f2_low_x;
  logic [30:0] f2_low_y;
  logic        f2_high_west;
  logic        f2_high_east;
  logic        f3_ready;
  logic [31:0] delta_x;
  logic [31:0] delta_y;
  logic        down;
  logic [30:0] high_x;

  assign f2_ready = !f2_valid || f3_ready;
  assign delta_x  = {f1_to_x[30], f1_to_x} - {f1_from_x[30], f1_from_x};
  assign delta_y  = {f1_to_y[30], f1_to_y} - {f1_from_y[30], f1_from_y};
  assign down     = delta_y[31];
  assign high_x   = down ? f1_from_x : f1_to_x;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      f2_valid <= 1'b0;
    end else if (f2_ready) begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (f2_ready) begin
      f2_token     <= f1_token;
      f2_negate    <= f1_negate;
      f2_beat      <= f1_beat;
      f2_code      <= f1_code;
      f2_dx        <= delta_x;
      f2_dy        <= delta_y;
      f2_low_x     <= down ? f1_to_x : f1_from_x;
      f2_low_y     <= down ? f1_to_y : f1_from_y;
      f2_high_west <= high_x[30];
      f2_high_east <= !high_x[30] && |high_x[29:14];
    end
  end

  // Length, winding and clipping terms
  logic        f3_valid;
  logic        f3_token;
  logic [15:0] f3_beat;
  logic [1:0]  f3_code;
  logic        f3_long;
  logic        f3_flat;
  logic        f3_rising;
  logic        f3_winding;
  logic [14:0] f3_run;
  logic [14:0] f3_rise;
  logic        f3_low_west;
  logic        f3_low_east;
  logic        f3_high_west;
  logic        f3_high_east;
  logic        f3_below;
  logic        f3_below_far;
  logic [15:0] f3_headroom;
  logic        f3_headroom_none;
  logic        f3_headroom_far;
  logic [14:0] f3_low_x;
  logic [15:0] f3_low_y;
  logic [14:1] f3_distance;
  logic        f4_ready;
  logic        short_x;
  logic        short_y;
  logic        rising;
  logic [31:0] below_count;
  logic [31:0] headroom;

  assign f3_ready    = !f3_valid || f4_ready;
  assign short_x     = f2_dx[31:15] == 17'd0 || (&f2_dx[31:15] && |f2_dx[14:0]);
  assign short_y     = f2_dy[31:15] == 17'd0 || (&f2_dy[31:15] && |f2_dy[14:0]);
  assign rising      = f2_dx == 32'd0 || f2_dx[31] == f2_dy[31];
  assign below_count = -{f2_low_y[30], f2_low_y};
  assign headroom    = {19'd0, swath_height} - {f2_low_y[30], f2_low_y};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      f3_valid <= 1'b0;
    end else if (f3_ready) begin
      f3_valid <= f2_valid;
    end
  end

  // The distance from the lower end to the swath side that the edge enters is
  // wanted only when that side lies between the two ends, and then it fits 15
  // bits. The distance to the other side differs from it by 16384, which is
  // bit 14, and both share bit 0 with x.
  always_ff @(posedge data_clk) begin
    if (f3_ready) begin
      f3_token          <= f2_token;
      f3_beat           <= f2_beat;
      f3_code           <= f2_code;
      f3_long           <= !short_x || !short_y;
      f3_flat           <= f2_dy == 32'd0;
      f3_rising         <= rising;
      f3_winding        <= f2_dy[31] == f2_negate;
      f3_run            <= f2_dx[31] ? 15'(-f2_dx[14:0]) : f2_dx[14:0];
      f3_rise           <= f2_dy[31] ? 15'(-f2_dy[14:0]) : f2_dy[14:0];
      f3_low_west       <= f2_low_x[30];
      f3_low_east       <= !f2_low_x[30] && |f2_low_x[29:14];
      f3_high_west      <= f2_high_west;
      f3_high_east      <= f2_high_east;
      f3_below          <= f2_low_y[30];
      f3_below_far      <= |below_count[31:15];
      f3_headroom       <= headroom[15:0];
      f3_headroom_none  <= headroom[31] || headroom == 32'd0;
      f3_headroom_far   <= !headroom[31] && |headroom[31:15];
      f3_low_x          <= f2_low_x[14:0];
      f3_low_y          <= f2_low_y[15:0];
      f3_distance       <= rising ? 14'(-f2_low_x[14:1] - {13'd0, f2_low_x[0]})
                                  : f2_low_x[14:1] ^ 14'h2000;
    end
  end

  // Scanline range [t0, t1) from the lower end, and class
  logic        f4_valid;
  logic        f4_token;
  logic [15:0] f4_beat;
  logic [1:0]  f4_code;
  logic        f4_long;
  logic        f4_drop;
  logic        f4_west;
  logic        f4_need_enter;
  logic        f4_need_leave;
  logic        f4_rising;
  logic        f4_winding;
  logic [14:0] f4_run;
  logic [14:0] f4_rise;
  logic [14:0] f4_begin;
  logic [14:0] f4_end;
  logic [14:0] f4_low_x;
  logic [11:0] f4_low_y;
  logic [14:1] f4_distance;
  logic [15:0] f4_cross_addend;
  logic        f4_take;
  logic [15:0] range_begin;
  logic        rise_fits;
  logic [15:0] range_end;
  logic        empty;

  assign f4_ready            = !f4_valid || f4_take;
  assign range_begin         = f3_below ? -f3_low_y : 16'd0;
  assign rise_fits           = f3_headroom_far || {1'b0, f3_rise} <= f3_headroom;
  assign range_end           = rise_fits ? {1'b0, f3_rise} : f3_headroom;
  assign empty               = f3_headroom_none || (f3_below && f3_below_far) || range_begin >= range_end;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      f4_valid <= 1'b0;
    end else if (f4_ready) begin
      f4_valid <= f3_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (f4_ready) begin
      f4_token          <= f3_token;
      f4_beat           <= f3_beat;
      f4_code           <= f3_code;
      f4_long           <= f3_long;
      f4_drop           <= f3_flat || empty || (f3_rising ? f3_low_east : f3_high_east);
      f4_west           <= f3_rising ? f3_high_west : f3_low_west;
      f4_need_enter     <= f3_rising ? f3_low_west : f3_low_east;
      f4_need_leave     <= f3_rising ? f3_high_east : f3_high_west;
      f4_rising         <= f3_rising;
      f4_winding        <= f3_winding;
      f4_run            <= f3_run;
      f4_rise           <= f3_rise;
      f4_begin          <= range_begin[14:0];
      f4_end            <= range_end[14:0];
      f4_low_x          <= f3_low_x;
      f4_low_y          <= f3_low_y[11:0];
      f4_distance       <= f3_distance;
      f4_cross_addend   <= f3_rising ? {1'b0, f3_run} - 16'd1 : {1'b0, f3_run};
    end
  end

  // Sequencer
  typedef enum logic [3:0] {
    IDLE,
    LEAVE,
    WAIT,
    CLAMP,
    ROUTE,
    WEST_FIRST,
    MAIN_Q,
    MAIN_XS,
    MAIN_XL,
    WEST_LAST,
    HALT
  } sequencer_state_t;

  sequencer_state_t state;
  sequencer_state_t state_next;

  logic        job_full;
  logic        go;
  logic        edge_crossing;
  logic        edge_kept;
  logic        edge_west_only;
  logic        edge_main_only;
  logic        edge_split;

  logic        edge_rising;
  logic        edge_winding;
  logic [14:0] run;
  logic [14:0] rise;
  logic [14:0] range_first;
  logic [14:0] range_stop;
  logic [14:0] low_x;
  logic [11:0] low_y;
  logic [14:1] distance;
  logic [15:0] cross_addend;
  logic [15:0] edge_beat_held;
  logic        need_enter;
  logic        need_leave;
  logic        enter_known;
  logic        leave_known;
  logic [15:0] enter_line;
  logic [15:0] leave_line;
  logic [14:0] main_first;
  logic [14:0] main_stop;
  logic [14:0] main_last;
  logic [11:0] west_last;
  logic        has_main;
  logic        has_west_last;

  assign go             = advance && !job_full;
  assign f4_take        = state == IDLE && go && f4_valid;
  assign edge_crossing  = f4_need_enter || f4_need_leave;
  assign edge_kept      = !f4_token && !f4_long && !f4_drop;
  assign edge_west_only = edge_kept && f4_west;
  assign edge_main_only = edge_kept && !f4_west && !edge_crossing;
  assign edge_split     = edge_kept && !f4_west && edge_crossing;

  // Clamp a crossing scanline into the clipped range
  function automatic logic [14:0] clamp(input logic [15:0] line, input logic [14:0] low,
                                        input logic [14:0] high);
    if (line < {1'b0, low}) begin
      return low;
    end else if (line > {1'b0, high}) begin
      return high;
    end
    return line[14:0];
  endfunction

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (f4_take) begin
          if (f4_token || f4_long) begin
            state_next = HALT;
          end else if (edge_main_only) begin
            state_next = MAIN_XS;
          end else if (edge_split) begin
            state_next = f4_need_enter && f4_need_leave ? LEAVE : WAIT;
          end
        end
      end
      LEAVE: begin
        if (advance) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if ((!need_enter || enter_known) && (!need_leave || leave_known)) begin
          state_next = CLAMP;
        end
      end
      CLAMP: begin
        state_next = ROUTE;
      end
      ROUTE: begin
        if (edge_rising && main_first > range_first) begin
          state_next = WEST_FIRST;
        end else if (main_stop > main_first) begin
          state_next = MAIN_Q;
        end else if (!edge_rising && range_stop > main_stop) begin
          state_next = WEST_LAST;
        end else begin
          state_next = IDLE;
        end
      end
      WEST_FIRST: begin
        if (go) begin
          state_next = has_main ? MAIN_Q : IDLE;
        end
      end
      MAIN_Q: begin
        if (go) begin
          state_next = MAIN_XS;
        end
      end
      MAIN_XS: begin
        if (advance) begin
          state_next = MAIN_XL;
        end
      end
      MAIN_XL: begin
        if (advance) begin
          state_next = has_west_last ? WEST_LAST : IDLE;
        end
      end
      WEST_LAST: begin
        if (go) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = HALT;
      end
    endcase
  end

  logic        result_valid;
  logic [2:0]  result_tag;
  logic [15:0] result_quotient;
  logic [15:0] result_remainder;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state       <= IDLE;
      enter_known <= 1'b0;
      leave_known <= 1'b0;
    end else begin
      state <= state_next;
      if (f4_take) begin
        enter_known <= 1'b0;
        leave_known <= 1'b0;
      end else if (advance && result_valid && result_tag == OP_ENTER) begin
        enter_known <= 1'b1;
      end else if (advance && result_valid && result_tag == OP_LEAVE) begin
        leave_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (f4_take) begin
      edge_rising    <= f4_rising;
      edge_winding   <= f4_winding;
      run            <= f4_run;
      rise           <= f4_rise;
      range_first    <= f4_begin;
      range_stop     <= f4_end;
      low_x          <= f4_low_x;
      low_y          <= f4_low_y;
      distance       <= f4_distance;
      cross_addend   <= f4_cross_addend;
      edge_beat_held <= f4_beat;
      need_enter     <= f4_need_enter;
      need_leave     <= f4_need_leave;
      main_first     <= f4_begin;
      main_last      <= f4_end - 15'd1;
      has_west_last  <= 1'b0;
    end

    if (advance && result_valid && result_tag == OP_ENTER) begin
      enter_line <= result_quotient;
    end
    if (advance && result_valid && result_tag == OP_LEAVE) begin
      leave_line <= result_quotient;
    end

    if (state == CLAMP) begin
      main_first <= need_enter ? clamp(enter_line, range_first, range_stop) : range_first;
      main_stop  <= need_leave ? clamp(leave_line, range_first, range_stop) : range_stop;
    end

    if (state == ROUTE) begin
      main_last     <= main_stop - 15'd1;
      west_last     <= 12'(main_first) - 12'd1;
      has_main      <= main_stop > main_first;
      has_west_last <= !edge_rising && range_stop > main_stop;
    end
  end

  // Jobs
  logic        job_push;
  logic [1:0]  job_kind;
  logic [11:0] job_start;
  logic [11:0] job_last;

  always_comb begin
    job_push  = 1'b0;
    job_kind  = JOB_MAIN;
    job_start = low_y + 12'(main_first);
    job_last  = low_y + 12'(main_last);
    case (state)
      IDLE: begin
        job_push  = f4_take && (f4_token || f4_long || edge_west_only || edge_main_only);
        job_start = f4_low_y + 12'(f4_begin);
        job_last  = f4_low_y + 12'(f4_end) - 12'd1;
        if (f4_token) begin
          job_kind = f4_code == 2'd0 ? JOB_END : JOB_ERROR;
        end else if (f4_long) begin
          job_kind = JOB_ERROR;
        end else if (f4_west) begin
          job_kind = JOB_WEST;
        end
      end
      WEST_FIRST: begin
        job_push  = go;
        job_kind  = JOB_WEST;
        job_start = low_y + 12'(range_first);
        job_last  = low_y + west_last;
      end
      MAIN_Q: begin
        job_push = go;
      end
      WEST_LAST: begin
        job_push  = go;
        job_kind  = JOB_WEST;
        job_start = low_y + 12'(main_stop);
        job_last  = low_y + 12'(range_stop) - 12'd1;
      end
      default: begin
      end
    endcase
  end

  // Each operation divides a * b + c. The slope is |dx| / dy, the x offset
  // |dx| (2t + 1) / 2dy, and a crossing (2dy K + |dx| - 1) / 2|dx| where x
  // rises, with + |dx| where it falls.
  // |dx|, dy and K below 2^15 and t below dy bound every dividend by 2^31, divisor by 2^16, quotient by 2^15
  logic        op_valid;
  logic [2:0]  op_tag;
  logic [15:0] op_a;
  logic [15:0] op_b;
  logic [15:0] op_c;
  logic [15:0] op_divisor;
  logic        op_negative;

  always_comb begin
    op_valid    = 1'b0;
    op_tag      = OP_Q;
    op_a        = {1'b0, run};
    op_b        = 16'd1;
    op_c        = 16'd0;
    op_divisor  = {1'b0, rise};
    op_negative = !edge_rising;
    case (state)
      IDLE: begin
        op_valid    = f4_take && (edge_main_only || edge_split);
        op_negative = !f4_rising;
        if (edge_crossing) begin
          op_tag     = f4_need_enter ? OP_ENTER : OP_LEAVE;
          op_a       = {f4_rise, 1'b0};
          op_b       = {1'b0, f4_distance[14] ^ !f4_need_enter, f4_distance[13:1], f4_low_x[0]};
          op_c       = f4_cross_addend;
          op_divisor = {f4_run, 1'b0};
          op_negative = 1'b0;
        end else begin
          op_a       = {1'b0, f4_run};
          op_divisor = {1'b0, f4_rise};
        end
      end
      LEAVE: begin
        op_valid    = advance;
        op_tag      = OP_LEAVE;
        op_a        = {rise, 1'b0};
        op_b        = {1'b0, !distance[14], distance[13:1], low_x[0]};
        op_c        = cross_addend;
        op_divisor  = {run, 1'b0};
        op_negative = 1'b0;
      end
      MAIN_Q: begin
        op_valid = go;
      end
      MAIN_XS: begin
        op_valid   = advance;
        op_tag     = OP_XS;
        op_b       = {main_first, 1'b1};
        op_divisor = {rise, 1'b0};
      end
      MAIN_XL: begin
        op_valid   = advance;
        op_tag     = OP_XL;
        op_b       = {main_last, 1'b1};
        op_divisor = {rise, 1'b0};
      end
      default: begin
      end
    endcase
  end

  // Shared multiplier and divider
  logic        product_valid;
  logic [30:0] product;
  logic [19:0] product_tag;

  frc_front_multiplier #(
    .A_WIDTH     (16),
    .P_WIDTH     (31),
    .WITH_ADDEND (1'b1),
    .TAG_WIDTH   (20)
  ) u_multiplier (
    .clk         (clk),
    .data_clk    (data_clk),
    .rst         (rst),
    .clear       (clear),
    .enable      (advance),
    .in_valid    (op_valid),
    .in_a        (op_a),
    .in_b        (op_b),
    .in_c        (op_c),
    .in_tag      ({op_tag, op_negative, op_divisor}),
    .out_valid   (product_valid),
    .out_product (product),
    .out_tag     (product_tag)
  );

  frc_divider #(
    .TAG_WIDTH (3)
  ) u_divider (
    .clk           (clk),
    .data_clk      (data_clk),
    .rst           (rst),
    .clear         (clear),
    .enable        (advance),
    .in_valid      (product_valid),
    .in_negative   (product_tag[16]),
    .in_magnitude  (product),
    .in_divisor    (product_tag[15:0]),
    .in_tag        (product_tag[19:17]),
    .out_valid     (result_valid),
    .out_quotient  (result_quotient),
    .out_remainder (result_remainder),
    .out_tag       (result_tag)
  );

  // Piece queue and edge bus
  frc_front_piece_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk              (clk),
    .data_clk         (data_clk),
    .rst              (rst),
    .clear            (clear),
    .abort            (abort),
    .advance          (advance),
    .job_push         (job_push),
    .job_full         (job_full),
    .job_kind         (job_kind),
    .job_start        (job_start),
    .job_last         (job_last),
    .job_winding      (state == IDLE ? f4_winding : edge_winding),
    .job_dy           (state == IDLE ? f4_rise : rise),
    .job_x            (state == IDLE ? f4_low_x : low_x),
    .job_beat         (state == IDLE ? f4_beat : edge_beat_held),
    .job_code         (f4_token ? {1'b0, f4_code} : ERROR_LONG_EDGE),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_quotient  (result_quotient),
    .result_remainder (result_remainder),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_entry       (edge_entry),
    .edge_lanes       (edge_lanes),
    .edge_beat        (edge_beat),
    .load_error       (load_error),
    .load_error_code  (load_error_code),
    .load_error_where (load_error_where),
    .load_end         (load_end)
  );

endmodule
