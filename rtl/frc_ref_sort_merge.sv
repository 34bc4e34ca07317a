// Sort merge, first form: the heads of both run buffers are compared in the cycle that pops one
module frc_ref_sort_merge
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

  logic a_first;

  frc_lane_sort_compare u_heads (
    .a(a_key[0]),
    .b(b_key[0]),
    .edge_order(edge_order),
    .a_first(a_first)
  );

  logic a_has;
  logic b_has;
  logic take_a;
  logic take_b;

  assign a_has = a_count != 3'd0;
  assign b_has = b_count != 3'd0;
  assign take_a = a_left != 9'd0 && a_has && (b_left == 9'd0 || (b_has && a_first));
  assign take_b = b_left != 9'd0 && b_has && (a_left == 9'd0 || (a_has && !a_first));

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

  // buffers shift on a pop and fill at the first free place
  always_ff @(posedge clk) begin
    for (int i = 0; i < SORT_DEPTH; i++) begin
      if (take_a && i < SORT_DEPTH - 1) begin
        a_data[i] <= a_data[i + 1];
        a_key[i] <= a_key[i + 1];
      end
      if (in_valid && !in_side && i == int'(a_count) - int'(take_a)) begin
        a_data[i] <= in_entry;
        a_key[i] <= in_key;
      end
      if (take_b && i < SORT_DEPTH - 1) begin
        b_data[i] <= b_data[i + 1];
        b_key[i] <= b_key[i + 1];
      end
      if (in_valid && in_side && i == int'(b_count) - int'(take_b)) begin
        b_data[i] <= in_entry;
        b_key[i] <= in_key;
      end
    end
    if (take_a || take_b) begin
      out_entry <= take_a ? a_data[0] : b_data[0];
    end
  end

  assign level_first = a_count;
  assign level_second = b_count;
  assign done = !start && taken == count && !out_valid;

endmodule
