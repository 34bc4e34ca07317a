// Two-run merge of the sort phase.
// Both runs of a pair are read from one memory into small prefetch buffers, and each cycle the
// smaller head is written to the destination. The head compare is split into its start scanline
// and key parts, which run side by side, and every buffer place loads through a one-hot select.
module frc_sort_merge
  import frc_lane_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [8:0]         count,
  input  logic [8:0]         width,
  input  logic               edge_order,
  input  logic               in_valid,
  input  logic               in_side,
  input  logic [ENTRY_W-1:0] in_entry,
  output logic [2:0]         level_first,
  output logic [2:0]         level_second,
  output logic               out_valid,
  output logic [ENTRY_W-1:0] out_entry,
  output logic               done
);

  localparam int SORT_KEY_W = 12 + KEY_W;

  // run buffers, head at 0
  logic [SORT_DEPTH-1:0][ENTRY_W-1:0] a_data;
  logic [SORT_DEPTH-1:0][ENTRY_W-1:0] b_data;
  logic [SORT_DEPTH-1:0][SORT_KEY_W-1:0] a_key;
  logic [SORT_DEPTH-1:0][SORT_KEY_W-1:0] b_key;
  logic [2:0] a_count;
  logic [2:0] b_count;

  // pair progress
  logic [8:0] a_left;
  logic [8:0] b_left;
  logic [9:0] base;
  logic [8:0] taken;

  logic [SORT_KEY_W-1:0] in_key;

  assign in_key = {in_entry[LINK_LSB +: 12], entry_key(in_entry)};

  // head compare, its parts side by side
  logic start_less;
  logic start_equal;
  logic key_first;
  logic a_first;

  assign start_less = a_key[0][SORT_KEY_W-1:KEY_W] < b_key[0][SORT_KEY_W-1:KEY_W];
  assign start_equal = a_key[0][SORT_KEY_W-1:KEY_W] == b_key[0][SORT_KEY_W-1:KEY_W];

  frc_key_compare u_heads (
    .a(a_key[0][KEY_W-1:0]),
    .b(b_key[0][KEY_W-1:0]),
    .edge_order(edge_order),
    .a_first(key_first)
  );

  assign a_first = start_less || (start_equal && key_first);

  logic a_has;
  logic b_has;
  logic take_a;
  logic take_b;

  assign a_has = a_count != 3'd0;
  assign b_has = b_count != 3'd0;
  logic a_open;
  logic b_open;
  logic both;

  assign a_open = a_left != 9'd0 && a_has;
  assign b_open = b_left != 9'd0 && b_has;
  assign both = a_open && b_open;
  assign take_a = (both && a_first) || (a_open && b_left == 9'd0);
  assign take_b = (both && !a_first) || (b_open && a_left == 9'd0);

  // next pair
  logic [9:0] next_base;
  logic [9:0] next_rest;
  logic [8:0] next_a_left;
  logic [8:0] next_b_left;
  logic pair_end;

  assign next_base = base + {width, 1'b0};
  assign next_rest = {1'b0, count} - next_base;
  assign next_a_left = next_rest > {1'b0, width} ? width : next_rest[8:0];
  assign next_b_left = next_rest > {width, 1'b0} ? width : (next_rest > {1'b0, width} ? next_rest[8:0] - width : 9'd0);
  assign pair_end = (take_a && a_left == 9'd1 && b_left == 9'd0) || (take_b && b_left == 9'd1 && a_left == 9'd0);

  logic [8:0] first_a_left;
  logic [8:0] first_b_left;

  assign first_a_left = count > width ? width : count;
  assign first_b_left = {1'b0, count} > {width, 1'b0} ? width : (count > width ? count - width : 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      a_count <= '0;
      b_count <= '0;
      a_left <= '0;
      b_left <= '0;
      base <= '0;
      taken <= '0;
      out_valid <= 1'b0;
    end else if (start) begin
      a_count <= '0;
      b_count <= '0;
      a_left <= first_a_left;
      b_left <= first_b_left;
      base <= '0;
      taken <= '0;
      out_valid <= 1'b0;
    end else begin
      a_count <= a_count - {2'd0, take_a} + {2'd0, in_valid && !in_side};
      b_count <= b_count - {2'd0, take_b} + {2'd0, in_valid && in_side};
      out_valid <= take_a || take_b;
      taken <= taken + {8'd0, take_a || take_b};
      if (pair_end && next_rest[9] == 1'b0 && next_rest != 10'd0) begin
        base <= next_base;
        a_left <= next_a_left;
        b_left <= next_b_left;
      end else begin
        a_left <= a_left - {8'd0, take_a};
        b_left <= b_left - {8'd0, take_b};
      end
    end
  end

  // buffer places, one-hot: take the incoming entry, the next place, or keep
  logic push_a;
  logic push_b;
  logic [SORT_DEPTH-1:0] a_load;
  logic [SORT_DEPTH-1:0] a_shift;
  logic [SORT_DEPTH-1:0] a_keep;
  logic [SORT_DEPTH-1:0] b_load;
  logic [SORT_DEPTH-1:0] b_shift;
  logic [SORT_DEPTH-1:0] b_keep;

  assign push_a = in_valid && !in_side;
  assign push_b = in_valid && in_side;

  always_comb begin
    for (int i = 0; i < SORT_DEPTH; i++) begin
      a_load[i] = push_a && int'(a_count) - int'(take_a) == i;
      a_shift[i] = take_a && !a_load[i] && i < SORT_DEPTH - 1;
      a_keep[i] = !a_load[i] && !a_shift[i] && !take_a;
      b_load[i] = push_b && int'(b_count) - int'(take_b) == i;
      b_shift[i] = take_b && !b_load[i] && i < SORT_DEPTH - 1;
      b_keep[i] = !b_load[i] && !b_shift[i] && !take_b;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SORT_DEPTH; i++) begin
      if (a_load[i] || a_shift[i] || a_keep[i]) begin
        a_data[i] <= ({ENTRY_W{a_load[i]}} & in_entry) | ({ENTRY_W{a_shift[i]}} & a_data[(i + 1) % SORT_DEPTH]) | ({ENTRY_W{a_keep[i]}} & a_data[i]);
        a_key[i] <= ({SORT_KEY_W{a_load[i]}} & in_key) | ({SORT_KEY_W{a_shift[i]}} & a_key[(i + 1) % SORT_DEPTH]) | ({SORT_KEY_W{a_keep[i]}} & a_key[i]);
      end
      if (b_load[i] || b_shift[i] || b_keep[i]) begin
        b_data[i] <= ({ENTRY_W{b_load[i]}} & in_entry) | ({ENTRY_W{b_shift[i]}} & b_data[(i + 1) % SORT_DEPTH]) | ({ENTRY_W{b_keep[i]}} & b_data[i]);
        b_key[i] <= ({SORT_KEY_W{b_load[i]}} & in_key) | ({SORT_KEY_W{b_shift[i]}} & b_key[(i + 1) % SORT_DEPTH]) | ({SORT_KEY_W{b_keep[i]}} & b_key[i]);
      end
    end
    if (take_a || take_b) begin
      out_entry <= ({ENTRY_W{take_a}} & a_data[0]) | ({ENTRY_W{take_b}} & b_data[0]);
    end
  end

  assign level_first = a_count;
  assign level_second = b_count;
  assign done = !start && taken == count && !out_valid;

endmodule
