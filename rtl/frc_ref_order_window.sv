// Ordering window, first form: two held entries in key order, released by priority
module frc_ref_order_window
  import frc_lane_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               edge_order,
  input  logic               in_valid,
  input  logic               in_ghost,
  input  logic               in_timed,
  input  logic [KEY_W-1:0]   in_key,
  input  logic [ENTRY_W-1:0] in_data,
  input  logic               drain,
  output logic               out_valid,
  output logic [KEY_W-1:0]   out_key,
  output logic [ENTRY_W-1:0] out_data,
  output logic               empty
);

  logic lo_valid;
  logic hi_valid;
  logic lo_timed;
  logic hi_timed;
  logic [2:0] lo_age;
  logic [2:0] hi_age;
  logic [KEY_W-1:0] lo_key;
  logic [KEY_W-1:0] hi_key;
  logic [ENTRY_W-1:0] lo_data;
  logic [ENTRY_W-1:0] hi_data;

  logic in_before_lo;
  logic in_before_hi;

  frc_key_compare u_in_vs_lo (
    .a(in_key),
    .b(lo_key),
    .edge_order(edge_order),
    .a_first(in_before_lo)
  );

  frc_key_compare u_in_vs_hi (
    .a(in_key),
    .b(hi_key),
    .edge_order(edge_order),
    .a_first(in_before_hi)
  );

  // release
  logic store;
  logic release_in;
  logic release_lo;
  logic release_hi;

  assign store = in_valid && !in_ghost;

  always_comb begin
    release_in = 1'b0;
    release_lo = 1'b0;
    release_hi = 1'b0;
    if (hi_valid && hi_timed && hi_age == 3'd4) begin
      release_hi = 1'b1;
    end else if (lo_valid && lo_timed && lo_age == 3'd4) begin
      release_lo = 1'b1;
    end else if (hi_valid && in_valid) begin
      if (in_before_lo) begin
        release_in = store;
      end else begin
        release_lo = 1'b1;
      end
    end else if (drain && lo_valid && !in_valid) begin
      release_lo = 1'b1;
    end
  end

  assign out_valid = release_in || release_lo || release_hi;
  assign out_key = release_in ? in_key : (release_lo ? lo_key : (release_hi ? hi_key : '0));
  assign out_data = release_in ? in_data : (release_lo ? lo_data : (release_hi ? hi_data : '0));
  assign empty = !lo_valid;

  // slots for the next cycle
  logic lo_valid_next;
  logic hi_valid_next;
  logic lo_timed_next;
  logic hi_timed_next;
  logic [2:0] lo_age_next;
  logic [2:0] hi_age_next;
  logic [KEY_W-1:0] lo_key_next;
  logic [KEY_W-1:0] hi_key_next;
  logic [ENTRY_W-1:0] lo_data_next;
  logic [ENTRY_W-1:0] hi_data_next;

  always_comb begin
    lo_valid_next = lo_valid;
    hi_valid_next = hi_valid;
    lo_timed_next = lo_timed;
    hi_timed_next = hi_timed;
    lo_age_next = lo_age + 3'd1;
    hi_age_next = hi_age + 3'd1;
    lo_key_next = lo_key;
    hi_key_next = hi_key;
    lo_data_next = lo_data;
    hi_data_next = hi_data;
    if (release_lo) begin
      if (hi_valid && store && in_before_hi) begin
        lo_timed_next = in_timed;
        lo_age_next = 3'd1;
        lo_key_next = in_key;
        lo_data_next = in_data;
      end else if (hi_valid) begin
        lo_timed_next = hi_timed;
        lo_age_next = hi_age + 3'd1;
        lo_key_next = hi_key;
        lo_data_next = hi_data;
        hi_valid_next = store;
        if (store) begin
          hi_timed_next = in_timed;
          hi_age_next = 3'd1;
          hi_key_next = in_key;
          hi_data_next = in_data;
        end
      end else begin
        lo_valid_next = store;
        if (store) begin
          lo_timed_next = in_timed;
          lo_age_next = 3'd1;
          lo_key_next = in_key;
          lo_data_next = in_data;
        end
      end
    end else if (release_hi) begin
      hi_valid_next = store;
      if (store && in_before_lo) begin
        lo_timed_next = in_timed;
        lo_age_next = 3'd1;
        lo_key_next = in_key;
        lo_data_next = in_data;
        hi_timed_next = lo_timed;
        hi_age_next = lo_age + 3'd1;
        hi_key_next = lo_key;
        hi_data_next = lo_data;
      end else if (store) begin
        hi_timed_next = in_timed;
        hi_age_next = 3'd1;
        hi_key_next = in_key;
        hi_data_next = in_data;
      end
    end else if (store && !release_in) begin
      if (!lo_valid) begin
        lo_valid_next = 1'b1;
        lo_timed_next = in_timed;
        lo_age_next = 3'd1;
        lo_key_next = in_key;
        lo_data_next = in_data;
      end else if (in_before_lo) begin
        hi_valid_next = 1'b1;
        lo_timed_next = in_timed;
        lo_age_next = 3'd1;
        lo_key_next = in_key;
        lo_data_next = in_data;
        hi_timed_next = lo_timed;
        hi_age_next = lo_age + 3'd1;
        hi_key_next = lo_key;
        hi_data_next = lo_data;
      end else begin
        hi_valid_next = 1'b1;
        hi_timed_next = in_timed;
        hi_age_next = 3'd1;
        hi_key_next = in_key;
        hi_data_next = in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lo_valid <= 1'b0;
      hi_valid <= 1'b0;
    end else begin
      lo_valid <= lo_valid_next;
      hi_valid <= hi_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    lo_timed <= lo_timed_next;
    hi_timed <= hi_timed_next;
    lo_age <= lo_age_next;
    hi_age <= hi_age_next;
    lo_key <= lo_key_next;
    hi_key <= hi_key_next;
    lo_data <= lo_data_next;
    hi_data <= hi_data_next;
  end

endmodule
