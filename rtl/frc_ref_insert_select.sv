// Insertion select, first form: advance, key, compare and next read address in one chain
module frc_ref_insert_select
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

  assign x = table_entry[14:0];
  assign q = table_entry[Q_LSB +: 16];
  assign r = table_entry[R_LSB +: 15];
  assign s = table_entry[S_LSB +: 15];
  assign dy = table_entry[DY_LSB +: 15];
  assign last = table_entry[LAST_LSB +: 12];

  // advance to the written scanline
  logic [15:0] r_step;
  logic carry;
  logic [14:0] r_next;
  logic [17:0] key_sum;
  logic xlim_next;
  logic [14:0] key_x_next;
  logic [14:0] x_next;

  assign r_step = {1'b0, r} + {1'b0, s};
  assign carry = r_step >= {1'b0, dy};
  assign r_next = carry ? r_step[14:0] - dy : r_step[14:0];
  assign key_sum = {3'b000, x + 15'd1} + {{2{q[15]}}, q} + {17'd0, carry};
  assign xlim_next = key_sum[17] || key_sum[16:0] > {2'b00, KEY_X_EAST};
  assign key_x_next = xlim_next ? (q[15] ? KEY_X_WEST : KEY_X_EAST) : key_sum[14:0];
  assign x_next = x + q[14:0] + {14'd0, carry};

  // exact x for a bottom corner off the strip
  logic [16:0] x_full;
  logic [16:0] x_full_next;

  assign x_full = {table_entry[X_HIGH_LSB +: 2], x};
  assign x_full_next = x_full + {q[15], q} + {16'd0, carry};

  always_comb begin
    advanced = table_entry;
    advanced_key = entry_key(table_entry);
    if (sweep) begin
      advanced[14:0] = x_next;
      advanced[X_HIGH_LSB +: 2] = x_full_next[16:15];
      advanced[XLIM_BIT] = xlim_next;
      advanced[R_LSB +: 15] = r_next;
      advanced_key = {key_x_next, table_entry[W_BIT], table_entry[ARRIVAL_LSB +: 8]};
    end
  end

  // a piece that ends on the read scanline is seen by the emitter and dropped
  logic discard;

  assign discard = sweep && {1'b0, last} < read_row;

  // select
  logic table_left;
  logic new_first;

  assign table_left = head != count;

  frc_key_compare u_new_vs_head (
    .a(new_key),
    .b(advanced_key),
    .edge_order(edge_order),
    .a_first(new_first)
  );

  // A new piece never goes ahead of an ended entry, because its place is only known against the
  // next live one. Taking the ended entry's cycle instead could move it past any number of entries.
  assign take_new = !start && sweep && new_valid && (!table_left || (captured_head && !discard && new_first));
  assign take_table = !start && captured_head && !hold && !take_new;
  assign pass_table = take_table && !discard;

  // A head that waits stays in the lane's capture register, and the entry after it is read again,
  // since its first read arrives while the register is held.
  assign keep_head = !start && captured_head && !take_table;

  // next read address
  logic [8:0] head_next;
  logic match;
  logic [8:0] next_address;

  assign head_next = head + {8'd0, take_table};
  assign match = keep_head || (issued_valid && issued == head_next);
  assign next_address = start ? 9'd0 : (match ? head_next + 9'd1 : head_next);
  assign read_enable = start ? count != 9'd0 : running && next_address < count;
  assign read_address = next_address[7:0];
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
      head <= head_next;
      issued_valid <= read_enable;
      captured_head <= match;
      running <= running && head_next != count;
    end
  end

  always_ff @(posedge clk) begin
    issued <= next_address;
  end

endmodule
