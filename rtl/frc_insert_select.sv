// Insertion select at the read side of a lane pass.
// Each cycle the captured table entry is advanced to the written scanline and compared with the
// bucket's next new piece, and the smaller goes on to the window. When the new piece goes first, the
// lane keeps the entry in its capture register and the following entry is read again, so a lone new
// piece costs one cycle. Both possible carries of the advance are keyed and compared in parallel, and
// the three address candidates are prepared from registers, so that only the select reaches the read
// address and the capture enable.
module frc_insert_select
  import frc_lane_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               sweep,
  input  logic [8:0]         count,
  input  logic [12:0]        read_row,
  input  logic               edge_order,
  input  logic               hold,
  input  logic [ENTRY_W-1:0] table_entry,
  input  logic               new_valid,
  input  logic [KEY_W-1:0]   new_key,
  output logic               read_enable,
  output logic [7:0]         read_address,
  output logic               take_table,
  output logic               pass_table,
  output logic               take_new,
  output logic               keep_head,
  output logic               table_done,
  output logic [ENTRY_W-1:0] advanced,
  output logic [KEY_W-1:0]   advanced_key
);

  logic [8:0] head;
  logic [8:0] issued;
  logic issued_valid;
  logic captured_head;
  logic running;

  // entry fields
  logic [14:0] x;
  logic [15:0] q;
  logic [14:0] r;
  logic [14:0] s;
  logic [14:0] dy;
  logic [11:0] last;
  logic [8:0] tail;

  assign x = table_entry[14:0];
  assign q = table_entry[Q_LSB +: 16];
  assign r = table_entry[R_LSB +: 15];
  assign s = table_entry[S_LSB +: 15];
  assign dy = table_entry[DY_LSB +: 15];
  assign last = table_entry[LAST_LSB +: 12];
  assign tail = {table_entry[W_BIT], table_entry[ARRIVAL_LSB +: 8]};

  // remainder step and its carry
  logic [15:0] r_step;
  logic carry;
  logic [14:0] r_less;

  assign r_step = {1'b0, r} + {1'b0, s};
  assign carry = r_step >= {1'b0, dy};
  assign r_less = r_step[14:0] - dy;

  // key x for both carries
  logic [14:0] key_x_now;
  logic [17:0] key_sum0;
  logic [17:0] key_sum1;
  logic limited0;
  logic limited1;
  logic [14:0] key_x0;
  logic [14:0] key_x1;
  logic [14:0] key_x_limit;

  assign key_x_now = x + 15'd1;
  assign key_sum0 = {3'b000, key_x_now} + {{2{q[15]}}, q};
  assign key_sum1 = {3'b000, key_x_now} + {{2{q[15]}}, q} + 18'd1;
  assign limited0 = key_sum0[17] || key_sum0[16:0] > {2'b00, KEY_X_EAST};
  assign limited1 = key_sum1[17] || key_sum1[16:0] > {2'b00, KEY_X_EAST};
  assign key_x_limit = q[15] ? KEY_X_WEST : KEY_X_EAST;
  assign key_x0 = limited0 ? key_x_limit : key_sum0[14:0];
  assign key_x1 = limited1 ? key_x_limit : key_sum1[14:0];

  // exact x for a bottom corner off the strip
  logic [16:0] x_step;

  assign x_step = {table_entry[X_HIGH_LSB +: 2], x} + {q[15], q} + {16'd0, carry};

  logic new_first0;
  logic new_first1;

  frc_key_compare u_new_vs_carry0 (
    .a(new_key),
    .b({key_x0, tail}),
    .edge_order(edge_order),
    .a_first(new_first0)
  );

  frc_key_compare u_new_vs_carry1 (
    .a(new_key),
    .b({key_x1, tail}),
    .edge_order(edge_order),
    .a_first(new_first1)
  );

  // advanced entry
  always_comb begin
    advanced = table_entry;
    advanced_key = entry_key(table_entry);
    if (sweep) begin
      advanced[14:0] = x_step[14:0];
      advanced[X_HIGH_LSB +: 2] = x_step[16:15];
      advanced[XLIM_BIT] = carry ? limited1 : limited0;
      advanced[R_LSB +: 15] = carry ? r_less : r_step[14:0];
      advanced_key = {carry ? key_x1 : key_x0, tail};
    end
  end

  logic discard;

  assign discard = sweep && {1'b0, last} < read_row;

  // select
  logic table_left;
  logic new_first;

  assign table_left = head != count;
  assign new_first = carry ? new_first1 : new_first0;

  // A new piece never goes ahead of an ended entry, because its place is only known against the
  // next live one. Taking the ended entry's cycle instead could move it past any number of entries.
  assign take_new = !start && sweep && new_valid && (!table_left || (captured_head && !discard && new_first));
  assign take_table = !start && captured_head && !hold && !take_new;
  assign pass_table = take_table && !discard;
  assign keep_head = !start && captured_head && !take_table;

  // address candidates
  logic [8:0] head_plus1;
  logic [8:0] head_plus2;
  logic issued_at_head;
  logic issued_at_plus1;
  logic below0;
  logic below1;
  logic below2;
  logic open0;
  logic open1;
  logic match;
  logic [8:0] next_address;
  logic next_below;

  assign head_plus1 = head + 9'd1;
  assign head_plus2 = head + 9'd2;
  assign issued_at_head = issued_valid && issued == head;
  assign issued_at_plus1 = issued_valid && issued == head_plus1;
  assign below0 = head < count;
  assign below1 = head_plus1 < count;
  assign below2 = head_plus2 < count;
  assign open0 = head != count;
  assign open1 = head_plus1 != count;

  // A kept head stays captured, and the entry after it is read again, since its first read arrives
  // while the capture register is held.
  always_comb begin
    if (take_table) begin
      match = issued_at_plus1;
      next_address = issued_at_plus1 ? head_plus2 : head_plus1;
      next_below = issued_at_plus1 ? below2 : below1;
    end else if (captured_head) begin
      match = 1'b1;
      next_address = head_plus1;
      next_below = below1;
    end else begin
      match = issued_at_head;
      next_address = issued_at_head ? head_plus1 : head;
      next_below = issued_at_head ? below1 : below0;
    end
  end

  assign read_enable = start ? count != 9'd0 : running && next_below;
  assign read_address = start ? 8'd0 : next_address[7:0];
  assign table_done = !start && !running && !captured_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      issued_valid <= 1'b0;
      captured_head <= 1'b0;
      running <= 1'b0;
    end else if (start) begin
      head <= '0;
      issued_valid <= count != 9'd0;
      captured_head <= 1'b0;
      running <= count != 9'd0;
    end else begin
      head <= take_table ? head_plus1 : head;
      issued_valid <= read_enable;
      captured_head <= match;
      running <= running && (take_table ? open1 : open0);
    end
  end

  always_ff @(posedge clk) begin
    issued <= start ? 9'd0 : next_address;
  end

endmodule
