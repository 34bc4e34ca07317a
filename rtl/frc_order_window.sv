// Ordering window between the insertion select and the table write port.
// It holds up to two entries in key order and takes at most one a cycle. When it would hold three
// it releases the smallest, a table entry held four cycles is released whatever its key, and at the
// end of the stream it drains in order. A ghost is never held, and releases the smaller held entry
// only when that entry goes first. Both compares run in parallel and every slot loads through a
// one-hot select, so the compare results reach the slot registers through one and-or level.
module frc_order_window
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

  // release, one-hot
  logic hi_aged;
  logic lo_aged;
  logic full;
  logic ending;
  logic store;
  logic skip;
  logic release_in;
  logic release_lo;
  logic release_hi;
  logic keep_all;

  assign hi_aged = hi_valid && hi_timed && hi_age == 3'd4;
  assign lo_aged = lo_valid && lo_timed && lo_age == 3'd4 && !hi_aged;
  assign full = hi_valid && in_valid && !hi_aged && !lo_aged;
  assign ending = drain && lo_valid && !in_valid && !hi_aged && !lo_aged;
  assign store = in_valid && !in_ghost;
  assign skip = full && in_ghost && in_before_lo;
  assign release_in = full && !in_ghost && in_before_lo;
  assign release_lo = lo_aged || (full && !in_before_lo) || ending;
  assign release_hi = hi_aged;
  assign keep_all = !hi_aged && !lo_aged && !full && !ending;

  // A full window writes unless a ghost goes before both held entries. The enable is written out
  // apart from the release selects, so that one compare result reaches the table's write port.
  assign out_valid = (full && !skip) || hi_aged || lo_aged || ending;
  assign out_key = ({KEY_W{release_in}} & in_key) | ({KEY_W{release_lo}} & lo_key) | ({KEY_W{release_hi}} & hi_key);
  assign out_data = ({ENTRY_W{release_in}} & in_data) | ({ENTRY_W{release_lo}} & lo_data) | ({ENTRY_W{release_hi}} & hi_data);
  assign empty = !lo_valid;

  // slot sources, one-hot
  logic lo_from_in;
  logic lo_from_hi;
  logic lo_keep;
  logic hi_from_in;
  logic hi_from_lo;
  logic hi_keep;

  assign lo_from_in = (release_lo && store && (!hi_valid || in_before_hi))
                   || (release_hi && store && in_before_lo)
                   || (keep_all && store && (!lo_valid || in_before_lo));
  assign lo_from_hi = release_lo && hi_valid && !(store && in_before_hi);
  assign lo_keep = (release_in && lo_valid)
                || skip
                || (release_hi && lo_valid && !(store && in_before_lo))
                || (keep_all && lo_valid && !(store && in_before_lo));
  assign hi_from_in = (release_lo && hi_valid && store && !in_before_hi)
                   || (release_hi && store && !in_before_lo)
                   || (keep_all && store && lo_valid && !in_before_lo);
  assign hi_from_lo = (release_hi && store && in_before_lo)
                   || (keep_all && store && lo_valid && in_before_lo);
  assign hi_keep = release_in
                || skip
                || (release_lo && hi_valid && store && in_before_hi)
                || (keep_all && hi_valid);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lo_valid <= 1'b0;
      hi_valid <= 1'b0;
    end else begin
      lo_valid <= lo_from_in || lo_from_hi || lo_keep;
      hi_valid <= hi_from_in || hi_from_lo || hi_keep;
    end
  end

  // Only table entries are held to the age limit. New pieces come from the bucket and have no
  // deadline, and releasing them early would break the order of their neighbours.
  always_ff @(posedge clk) begin
    lo_timed <= (lo_from_in && in_timed) || (lo_from_hi && hi_timed) || (!lo_from_in && !lo_from_hi && lo_timed);
    hi_timed <= (hi_from_in && in_timed) || (hi_from_lo && lo_timed) || (!hi_from_in && !hi_from_lo && hi_timed);
    lo_age <= ({3{lo_from_in}} & 3'd1) | ({3{lo_from_hi}} & (hi_age + 3'd1)) | ({3{!lo_from_in && !lo_from_hi}} & (lo_age + 3'd1));
    hi_age <= ({3{hi_from_in}} & 3'd1) | ({3{hi_from_lo}} & (lo_age + 3'd1)) | ({3{!hi_from_in && !hi_from_lo}} & (hi_age + 3'd1));
    lo_key <= ({KEY_W{lo_from_in}} & in_key) | ({KEY_W{lo_from_hi}} & hi_key) | ({KEY_W{!lo_from_in && !lo_from_hi}} & lo_key);
    hi_key <= ({KEY_W{hi_from_in}} & in_key) | ({KEY_W{hi_from_lo}} & lo_key) | ({KEY_W{!hi_from_in && !hi_from_lo}} & hi_key);
    lo_data <= ({ENTRY_W{lo_from_in}} & in_data) | ({ENTRY_W{lo_from_hi}} & hi_data) | ({ENTRY_W{!lo_from_in && !lo_from_hi}} & lo_data);
    hi_data <= ({ENTRY_W{hi_from_in}} & in_data) | ({ENTRY_W{hi_from_lo}} & lo_data) | ({ENTRY_W{!hi_from_in && !hi_from_lo}} & hi_data);
  end

endmodule
