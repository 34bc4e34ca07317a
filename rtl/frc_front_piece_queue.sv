// Jobs wait here in edge order while the divider works on their operands.
// A job leaves from the head, a main piece once its last result is in, and
// the next stage adds the results to the edge's x, finds the lanes and
// formats the table entry. The edge bus leaves from a two-entry buffer whose
// room is the advance signal of the whole edge builder, and a token becomes
// load_error or load_end there once every piece before it has been taken.
module frc_front_piece_queue #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             data_clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             abort,
  output logic             advance,

  input  logic             job_push,
  output logic             job_full,
  input  logic [1:0]       job_kind,
  input  logic [11:0]      job_start,
  input  logic [11:0]      job_last,
  input  logic             job_winding,
  input  logic [14:0]      job_dy,
  input  logic [14:0]      job_x,
  input  logic [15:0]      job_beat,
  input  logic [2:0]       job_code,

  input  logic             result_valid,
  input  logic [2:0]       result_tag,
  input  logic [15:0]      result_quotient,
  input  logic [15:0]      result_remainder,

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

  localparam logic [2:0] OP_Q  = 3'd0;
  localparam logic [2:0] OP_XS = 3'd1;
  localparam logic [2:0] OP_XL = 3'd2;

  localparam int DEPTH     = 6;
  localparam int JOB_WIDTH = 76;

  // Job queue
  logic [JOB_WIDTH-1:0] jobs [DEPTH];
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           job_count;
  logic                 head_ready;
  logic                 pop;

  logic [1:0]  head_kind;
  logic [11:0] head_start;
  logic [11:0] head_last;
  logic        head_winding;
  logic [14:0] head_dy;
  logic [14:0] head_x;
  logic [15:0] head_beat;
  logic [2:0]  head_code;

  // The read is written out so that no pointer value falls outside the queue
  logic [JOB_WIDTH-1:0] head_job;

  always_comb begin
    head_job = jobs[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_pointer == 3'(k)) begin
        head_job = jobs[k];
      end
    end
  end

  assign {head_kind, head_start, head_last, head_winding, head_dy, head_x, head_beat, head_code} = head_job;

  assign job_full = job_count == 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      job_count     <= 4'd0;
    end else begin
      if (job_push) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      job_count <= job_count + {3'd0, job_push} - {3'd0, pop};
    end
  end

  always_ff @(posedge data_clk) begin
    if (job_push) begin
      jobs[write_pointer] <= {job_kind, job_start, job_last, job_winding, job_dy, job_x, job_beat, job_code};
    end
  end

  // Divider results of the oldest main piece
  logic        collected;
  logic [15:0] slope_quotient;
  logic [14:0] slope_step;
  logic [14:0] start_offset;
  logic [14:0] start_remainder;
  logic [14:0] last_offset;
  logic        take_result;

  assign take_result = advance && result_valid;
  assign head_ready  = job_count != 4'd0 && (head_kind != JOB_MAIN || collected);
  assign pop         = advance && head_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      collected <= 1'b0;
    end else if (take_result && result_tag == OP_XL) begin
      collected <= 1'b1;
    end else if (pop && head_kind == JOB_MAIN) begin
      collected <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (take_result && result_tag == OP_Q) begin
      slope_quotient <= result_quotient;
      slope_step     <= result_remainder[14:0];
    end
    if (take_result && result_tag == OP_XS) begin
      start_offset    <= result_quotient[14:0];
      start_remainder <= result_remainder[15:1];
    end
    if (take_result && result_tag == OP_XL) begin
      last_offset <= result_quotient[14:0];
    end
  end

  // Ops are issued in job order and each main job has three, so the next
  // job's first result comes no earlier than the cycle in which this job
  // leaves
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || clear)
                   !(take_result && result_tag == OP_Q && collected && !pop));

  // Format the entry. x is taken modulo 2^15, which is exact because a main
  // piece lies in [0, 16384).
  logic [14:0] x_start;
  logic [14:0] x_last;
  logic [LANES-1:0] main_lanes;

  assign x_start = head_x + start_offset;
  assign x_last  = head_x + last_offset;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int LOW  = k * 16384 / LANES;
    localparam int HIGH = (k + 1) * 16384 / LANES;

    logic reaches_low;
    logic below_high;

    assign reaches_low   = k == 0 || x_start >= 15'(LOW) || x_last >= 15'(LOW);
    assign below_high    = k == LANES - 1 || x_start < 15'(HIGH) || x_last < 15'(HIGH);
    assign main_lanes[k] = reaches_low && below_high;
  end

  logic             p_valid;
  logic             p_piece;
  logic             p_end;
  logic             p_error;
  logic [14:0]      p_x;
  logic [15:0]      p_q;
  logic [14:0]      p_r;
  logic [14:0]      p_s;
  logic [14:0]      p_dy;
  logic [11:0]      p_last;
  logic             p_winding;
  logic [11:0]      p_link;
  logic [LANES-1:0] p_lanes;
  logic [15:0]      p_beat;
  logic [2:0]       p_code;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      p_valid <= 1'b0;
    end else if (advance) begin
      p_valid <= pop;
    end
  end

  // The west piece is a vertical edge at x = -1 in lane 0
  always_ff @(posedge data_clk) begin
    if (advance) begin
      p_piece   <= head_kind == JOB_MAIN || head_kind == JOB_WEST;
      p_end     <= head_kind == JOB_END;
      p_error   <= head_kind == JOB_ERROR;
      p_last    <= head_last;
      p_winding <= head_winding;
      p_link    <= head_start;
      p_beat    <= head_beat;
      p_code    <= head_code;
      if (head_kind == JOB_MAIN) begin
        p_x     <= x_start;
        p_q     <= slope_quotient;
        p_r     <= start_remainder;
        p_s     <= slope_step;
        p_dy    <= head_dy;
        p_lanes <= main_lanes;
      end else begin
        p_x     <= 15'h7fff;
        p_q     <= 16'd0;
        p_r     <= 15'd0;
        p_s     <= 15'd0;
        p_dy    <= 15'd1;
        p_lanes <= LANES'(1);
      end
    end
  end

  // Edge bus buffer, entry 0 at the head
  localparam int OUT_WIDTH = 3 + 15 + 16 + 15 + 15 + 15 + 12 + 1 + 12 + LANES + 16 + 3;

  logic [OUT_WIDTH-1:0] staged;
  logic [OUT_WIDTH-1:0] out_word [2];
  logic                 out_valid [2];
  logic                 out_pop;
  logic                 out_push;
  logic                 head_piece;
  logic                 head_end;
  logic                 head_error;
  logic [14:0]          out_x;
  logic [15:0]          out_q;
  logic [14:0]          out_r;
  logic [14:0]          out_s;
  logic [14:0]          out_dy;
  logic [11:0]          out_last;
  logic                 out_winding;
  logic [11:0]          out_link;
  logic [2:0]           out_code;

  assign staged = {p_piece, p_end, p_error, p_x, p_q, p_r, p_s, p_dy, p_last, p_winding, p_link,
                   p_lanes, p_beat, p_code};

  assign {head_piece, head_end, head_error, out_x, out_q, out_r, out_s, out_dy, out_last, out_winding,
          out_link, edge_lanes, edge_beat, out_code} = out_word[0];

  assign advance  = !(out_valid[0] && out_valid[1]);
  assign out_push = advance && p_valid;
  assign out_pop  = out_valid[0] && (!head_piece || edge_ready);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      out_valid[0] <= 1'b0;
      out_valid[1] <= 1'b0;
      edge_valid   <= 1'b0;
    end else begin
      if (out_pop) begin
        out_valid[0] <= out_valid[1] || out_push;
        out_valid[1] <= out_valid[1] && out_push;
        edge_valid   <= out_valid[1] ? out_word[1][OUT_WIDTH-1] : out_push && p_piece;
      end else if (out_push) begin
        out_valid[0] <= 1'b1;
        out_valid[1] <= out_valid[0];
        edge_valid   <= out_valid[0] ? edge_valid : p_piece;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (out_pop) begin
      out_word[0] <= out_valid[1] ? out_word[1] : staged;
      out_word[1] <= staged;
    end else if (out_push && !out_valid[0]) begin
      out_word[0] <= staged;
    end else if (out_push) begin
      out_word[1] <= staged;
    end
  end

  // Entry with xlim, arrival, role and top_x zero, link at the start and x sign-extended to 17 bits
  assign edge_entry = {1'b0, {2{out_x[14]}}, out_link, 13'd0, 2'd0, 8'd0, out_winding, out_last, out_dy, out_s,
                       out_r, out_q, 1'b0, out_x};

  // Tokens
  logic [2:0] error_code;

  assign load_error_code = {1'b0, error_code};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      load_error <= 1'b0;
      load_end   <= 1'b0;
    end else begin
      load_error <= out_pop && head_error && !abort;
      load_end   <= out_pop && head_end && !abort;
    end
  end

  always_ff @(posedge data_clk) begin
    if (out_pop && head_error) begin
      error_code       <= out_code;
      load_error_where <= edge_beat;
    end
  end

endmodule
