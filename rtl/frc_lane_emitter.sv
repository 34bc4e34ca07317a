// Span emitter of one lane, on the read stream of the scanline being walked.
// The first stage keeps the running winding and the current span's left side, and rewrites the role,
// top_x and link of each live in-strip piece before the entry goes on to the window. The second stage
// pairs the sides of the previous scanline's trapezoids, holding the first-met side of each pair in an
// eight-place pending list, and queues a record for every trapezoid that does not continue, those with
// a right boundary side at the end of the scanline.
module frc_lane_emitter
  import frc_lane_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               swath_clear,
  input  logic               pass_start,
  input  logic [12:0]        read_row,
  input  logic signed [11:0] winding,
  input  logic [ENTRY_W-1:0] entry,
  input  logic               take,
  input  logic               stream_done,
  output logic [1:0]         role,
  output logic [12:0]        top_x,
  output logic [11:0]        link,
  output logic               hold,
  output logic               finished,
  output logic               error,
  output logic               rec_valid,
  input  logic               rec_ready,
  output logic [ENTRY_W-1:0] rec_data
);

  // strip, in key x + 1
  localparam int STRIP_LO = LANE * 16384 / LANES;
  localparam int STRIP_HI = (LANE + 1) * 16384 / LANES;
  localparam int CLIP = LANE == 0 ? 0 : STRIP_LO;
  localparam logic [12:0] WIDTH = 13'(STRIP_HI - CLIP);
  localparam logic [14:0] KEY_X_CLIP = 15'(CLIP + 1);
  localparam logic [14:0] KEY_X_LO = 15'(STRIP_LO + 1);
  localparam logic [14:0] KEY_X_HI = 15'(STRIP_HI + 1);
  localparam logic [14:0] X_CLIP = 15'(CLIP);
  localparam logic [16:0] X_LEFT = 17'(CLIP);
  localparam logic [16:0] X_RIGHT = 17'(STRIP_HI);
  localparam int PENDING = 8;
  localparam int QUEUE = 4;

  function automatic logic [12:0] strip_x(input logic [14:0] key_now);
    logic [12:0] offset;
    offset = 13'(key_now - KEY_X_CLIP);
    if (key_now < KEY_X_CLIP) begin
      return 13'd0;
    end
    if (key_now > KEY_X_HI) begin
      return WIDTH;
    end
    return offset[12:0];
  endfunction

  // walk state
  logic signed [11:0] winding_now;
  logic span_left_boundary;
  logic [7:0] span_left;
  logic [255:0] restart;
  logic [11:0] left_boundary_top;
  logic [11:0] left_boundary_top_next;
  logic right_boundary_side;
  logic right_boundary_with_left;
  logic [7:0] right_boundary_partner;
  logic partner_met;
  logic [12:0] partner_top_x;
  logic [16:0] partner_bottom_x;
  logic [11:0] partner_top_row;
  logic failed;
  logic end_done;

  // first stage: sides of the walked scanline
  logic [14:0] key_now;
  logic [11:0] last;
  logic [7:0] arrival;
  logic live;
  logic in_strip;
  logic counted;
  logic side_ok;
  logic signed [11:0] step;
  logic signed [11:0] winding_next;
  logic is_left;
  logic is_right;
  logic [12:0] here_x;
  logic [16:0] bottom_x;

  assign key_now = key_x(entry);
  assign last = entry[LAST_LSB +: 12];
  assign arrival = entry[ARRIVAL_LSB +: 8];
  assign live = {1'b0, last} >= read_row;
  assign in_strip = (LANE == 0 || key_now >= KEY_X_LO) && key_now < KEY_X_HI;
  assign counted = live && in_strip;
  assign side_ok = counted && key_now >= KEY_X_CLIP;
  assign step = entry[W_BIT] ? -12'sd1 : 12'sd1;
  assign winding_next = counted ? winding_now + step : winding_now;
  assign is_left = side_ok && winding_now == 12'sd0;
  assign is_right = side_ok && winding_now + step == 12'sd0;
  assign here_x = strip_x(key_now);

  // A bottom corner off the strip, or limited at the swath's edge, is the piece's own x, so that the side
  // drawn between the corners follows its edge.
  assign bottom_x = in_strip && !entry[XLIM_BIT] ? X_LEFT + {4'd0, here_x}
                                                 : {entry[X_HIGH_LSB +: 2], entry[14:0]};

  // a left side whose trapezoid opened on the previous scanline gets its top back by one backward step
  logic restarting;
  logic [14:0] x_back;
  logic [12:0] top_x_old;
  logic [11:0] link_old;
  logic [11:0] link_back;
  logic [1:0] role_old;

  assign restarting = restart[arrival];
  assign x_back = entry[14:0] - entry[Q_LSB +: 15] - {14'd0, entry[R_LSB +: 15] < entry[S_LSB +: 15]};
  assign link_back = read_row[11:0] - 12'd1;
  assign top_x_old = restarting ? strip_x(x_back + 15'd1) : entry[TOP_X_LSB +: 13];
  assign link_old = restarting ? link_back : entry[LINK_LSB +: 12];
  assign role_old = entry[ROLE_LSB +: 2];

  logic partner_match;
  logic continues;
  logic renewed;

  assign partner_match = span_left_boundary ? link_old[11] : (!link_old[11] && link_old[7:0] == span_left);
  assign continues = is_right && role_old == ROLE_RIGHT && partner_match;
  assign renewed = is_right && !continues;

  assign role = is_left ? ROLE_LEFT : (is_right ? ROLE_RIGHT : ROLE_NONE);
  assign top_x = renewed ? here_x : top_x_old;
  assign link = renewed ? (span_left_boundary ? 12'h800 : {4'h0, span_left}) : link_old;

  // second stage event: a side of the previous scanline
  logic event_valid;
  logic event_left;
  logic event_continues;
  logic [7:0] event_arrival;
  logic [11:0] event_link;
  logic [12:0] event_top_x;
  logic [16:0] event_bottom_x;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= take && (role_old == ROLE_LEFT || role_old == ROLE_RIGHT);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      event_left <= role_old == ROLE_LEFT;
      event_continues <= continues;
      event_arrival <= arrival;
      event_link <= link_old;
      event_top_x <= top_x_old;
      event_bottom_x <= bottom_x;
    end
  end

  // pending list, matched by the left side's arrival
  logic [PENDING-1:0] pending_valid;
  logic [PENDING-1:0] pending_left;
  logic [7:0] pending_key [PENDING];
  logic [12:0] pending_top_x [PENDING];
  logic [16:0] pending_bottom_x [PENDING];
  logic [11:0] pending_top_row [PENDING];

  logic [7:0] pair_key;
  logic right_boundary_pair;
  logic left_boundary_pair;
  logic [PENDING-1:0] match;
  logic found;
  logic insert;
  logic overflow;
  logic close_left_boundary;
  logic close_pair;
  logic [PENDING-1:0] free_slot;

  assign pair_key = event_left ? event_arrival : event_link[7:0];
  assign right_boundary_pair = event_left && right_boundary_side && !right_boundary_with_left && right_boundary_partner == event_arrival;
  assign left_boundary_pair = !event_left && event_link[11];

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      match[i] = pending_valid[i] && pending_key[i] == pair_key && pending_left[i] != event_left && !left_boundary_pair && !right_boundary_pair;
    end
  end

  always_comb begin
    free_slot = '0;
    for (int i = PENDING - 1; i >= 0; i--) begin
      if (!pending_valid[i]) begin
        free_slot = PENDING'(1) << i;
      end
    end
  end

  assign found = match != '0;
  assign insert = event_valid && !right_boundary_pair && !left_boundary_pair && !found;
  assign overflow = insert && pending_valid == '1;
  assign close_left_boundary = event_valid && left_boundary_pair && !event_continues;
  assign close_pair = event_valid && found && (event_left || !event_continues);

  logic [12:0] other_top_x;
  logic [16:0] other_bottom_x;
  logic [11:0] other_top_row;

  always_comb begin
    other_top_x = '0;
    other_bottom_x = '0;
    other_top_row = '0;
    for (int i = 0; i < PENDING; i++) begin
      if (match[i]) begin
        other_top_x = pending_top_x[i];
        other_bottom_x = pending_bottom_x[i];
        other_top_row = pending_top_row[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      pending_valid <= '0;
    end else if (event_valid) begin
      pending_valid <= (pending_valid & ~match) | (insert ? free_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      if (insert && free_slot[i]) begin
        pending_left[i] <= event_left;
        pending_key[i] <= pair_key;
        pending_top_x[i] <= event_top_x;
        pending_bottom_x[i] <= event_bottom_x;
        pending_top_row[i] <= event_link;
      end
    end
  end

  // end of scanline: the right boundary's trapezoid
  logic end_step;
  logic span_at_end;
  logic right_boundary_continues;
  logic close_right_boundary;
  logic queue_full;

  assign end_step = stream_done && !take && !event_valid && !end_done && !queue_full;
  assign span_at_end = winding_now != 12'sd0;
  assign right_boundary_continues = span_at_end && right_boundary_side && (right_boundary_with_left ? span_left_boundary : (!span_left_boundary && span_left == right_boundary_partner));
  assign close_right_boundary = end_step && right_boundary_side && !right_boundary_continues;

  // record to queue
  logic push;
  logic [12:0] record_top;
  logic [12:0] record_left_top;
  logic [12:0] record_right_top;
  logic [16:0] record_left_bottom;
  logic [16:0] record_right_bottom;

  always_comb begin
    if (close_right_boundary) begin
      record_top = {1'b0, right_boundary_with_left ? left_boundary_top : partner_top_row};
      record_left_top = right_boundary_with_left ? 13'd0 : partner_top_x;
      record_left_bottom = right_boundary_with_left ? X_LEFT : partner_bottom_x;
      record_right_top = WIDTH;
      record_right_bottom = X_RIGHT;
    end else if (close_left_boundary) begin
      record_top = {1'b0, left_boundary_top};
      record_left_top = 13'd0;
      record_left_bottom = X_LEFT;
      record_right_top = event_top_x;
      record_right_bottom = event_bottom_x;
    end else if (event_left) begin
      record_top = {1'b0, event_link};
      record_left_top = event_top_x;
      record_left_bottom = event_bottom_x;
      record_right_top = other_top_x;
      record_right_bottom = other_bottom_x;
    end else begin
      record_top = {1'b0, other_top_row};
      record_left_top = other_top_x;
      record_left_bottom = other_bottom_x;
      record_right_top = event_top_x;
      record_right_bottom = event_bottom_x;
    end
  end

  assign push = (close_right_boundary || close_left_boundary || close_pair) && !failed && !overflow;

  // record queue, head at 0
  localparam int RECORD_W = 90;

  logic [RECORD_W-1:0] queue [QUEUE];
  logic [QUEUE-1:0] queue_valid;
  logic [RECORD_W-1:0] record_in;
  logic pop;
  logic [2:0] queue_count;

  assign record_in = {record_top, read_row, X_CLIP + {2'b00, record_left_top}, X_CLIP + {2'b00, record_right_top},
                   record_left_bottom[14:0], record_right_bottom[14:0], record_left_bottom[16:15],
                   record_right_bottom[16:15]};
  assign pop = queue_valid[0] && rec_ready;
  assign queue_full = queue_valid[QUEUE-1];

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < QUEUE; i++) begin
      queue_count = queue_count + {2'd0, queue_valid[i]};
    end
  end

  assign hold = queue_count + {2'd0, event_valid} >= 3'(QUEUE);

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (pop) begin
          queue_valid[i] <= i < QUEUE - 1 ? queue_valid[i + 1] : 1'b0;
        end
        if (push && i == int'(queue_count) - int'(pop)) begin
          queue_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (pop && i < QUEUE - 1) begin
        queue[i] <= queue[i + 1];
      end
      if (push && i == int'(queue_count) - int'(pop)) begin
        queue[i] <= record_in;
      end
    end
  end

  assign rec_valid = queue_valid[0];
  assign rec_data = {4'd1, 3'(LANE), queue[0], 31'd0};

  // restart vector
  // The bits are written a cycle after the take, to keep take off the 256 enables. No entry is
  // read twice in a pass, so the late write is never seen early.
  logic clear_valid;
  logic [7:0] clear_index;
  logic set_valid;
  logic [7:0] set_index;

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      clear_valid <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      clear_valid <= take;
      set_valid <= take && renewed && !span_left_boundary;
    end
  end

  always_ff @(posedge clk) begin
    clear_index <= arrival;
    set_index <= span_left;
  end

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      restart <= '0;
    end else begin
      if (clear_valid) begin
        restart[clear_index] <= 1'b0;
      end
      if (set_valid) begin
        restart[set_index] <= 1'b1;
      end
      if (end_step && span_at_end && !right_boundary_continues && !span_left_boundary) begin
        restart[span_left] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      right_boundary_side <= 1'b0;
      failed <= 1'b0;
      end_done <= 1'b0;
      partner_met <= 1'b0;
    end else if (pass_start) begin
      failed <= 1'b0;
      end_done <= 1'b0;
      partner_met <= 1'b0;
    end else begin
      if (overflow) begin
        failed <= 1'b1;
      end
      if (event_valid && right_boundary_pair) begin
        partner_met <= 1'b1;
      end
      if (end_step) begin
        end_done <= 1'b1;
        right_boundary_side <= span_at_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      winding_now <= winding;
      span_left_boundary <= 1'b1;
    end else if (take) begin
      winding_now <= winding_next;
      if (is_left) begin
        span_left_boundary <= 1'b0;
        span_left <= arrival;
      end
    end
    if (take && is_right && span_left_boundary) begin
      left_boundary_top_next <= continues ? left_boundary_top : read_row[11:0];
    end
    if (event_valid && right_boundary_pair) begin
      partner_top_x <= event_top_x;
      partner_bottom_x <= event_bottom_x;
      partner_top_row <= event_link;
    end
    if (end_step) begin
      right_boundary_with_left <= span_left_boundary;
      right_boundary_partner <= span_left;
      left_boundary_top <= span_at_end && span_left_boundary ? (right_boundary_continues ? left_boundary_top : read_row[11:0]) : left_boundary_top_next;
    end
  end

  assign finished = end_done;
  assign error = failed;

`ifndef SYNTHESIS
  // checks
  always_ff @(posedge clk) begin
    if (!rst && end_step && !failed) begin
      assert (pending_valid == '0)
        else $error("lane %0d: %0d sides of scanline %0d found no partner", LANE, $countones(pending_valid), read_row);
      assert (!(close_right_boundary && !right_boundary_with_left && !partner_met))
        else $error("lane %0d: right boundary partner not met on scanline %0d", LANE, read_row);
    end
    if (!rst && event_valid) begin
      assert ($countones(match) <= 1)
        else $error("lane %0d: two pending sides share a pair", LANE);
    end
  end

  assert property (@(posedge clk) disable iff (rst) rec_valid && !rec_ready |=> rec_valid && $stable(rec_data))
    else $error("lane %0d: record changed while waiting", LANE);
`endif

endmodule
