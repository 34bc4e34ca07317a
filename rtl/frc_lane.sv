// Active-edge lane: bucket, two ping-pong tables and the sweep pipeline of one strip.
// Pieces are loaded into the bucket by arrival and merge-sorted by start scanline and key. Each
// sweep pass reads the table of scanline row_y - 1 in order, advances every piece, inserts the new
// pieces of row_y, lets the span emitter pair the sides of the read scanline, and writes the other
// table through the ordering window. A pass that writes a descent is followed by extra ordering
// passes until one writes none.
module frc_lane
  import frc_lane_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                swath_clear,
  input  logic                edge_order,
  input  logic                load_valid,
  input  logic [127:0]        load_entry,
  output logic                load_overflow,
  input  logic                sort_start,
  output logic                sort_done,
  input  logic                row_start,
  input  logic [12:0]         row_y,
  input  logic signed [11:0]  row_winding,
  output logic                row_done,
  output logic signed [11:0]  row_strip_sum,
  output logic                row_table_empty,
  output logic                row_bucket_empty,
  output logic [12:0]         row_next_start,
  output logic [7:0]          row_extra_passes,
  output logic                row_error,
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [127:0]        rec_data
);

  localparam int STRIP_LO = LANE * 16384 / LANES;
  localparam int STRIP_HI = (LANE + 1) * 16384 / LANES;
  localparam logic [14:0] KEY_X_LO = 15'(STRIP_LO + 1);
  localparam logic [14:0] KEY_X_HI = 15'(STRIP_HI + 1);

  typedef enum logic [2:0] {
    ST_LOAD,
    ST_SORT,
    ST_FETCH,
    ST_IDLE,
    ST_SWEEP,
    ST_EXTRA,
    ST_SETTLE
  } state_t;

  state_t state;
  logic pass_start;
  logic sweep;
  logic passing;

  assign sweep = state == ST_SWEEP;
  assign passing = state == ST_SWEEP || state == ST_EXTRA;

  // memories: bucket, table A, table B
  logic bucket_ce;
  logic bucket_we;
  logic [7:0] bucket_addr;
  logic [ENTRY_W-1:0] bucket_wdata;
  logic [ENTRY_W-1:0] bucket_rdata;
  logic table_a_ce;
  logic table_a_we;
  logic [7:0] table_a_addr;
  logic [ENTRY_W-1:0] table_a_wdata;
  logic [ENTRY_W-1:0] table_a_rdata;
  logic table_b_ce;
  logic table_b_we;
  logic [7:0] table_b_addr;
  logic [ENTRY_W-1:0] table_b_wdata;
  logic [ENTRY_W-1:0] table_b_rdata;

  frc_sram_256x128 u_bucket (
    .clk(clk),
    .ce(bucket_ce),
    .we(bucket_we),
    .addr(bucket_addr),
    .wdata(bucket_wdata),
    .rdata(bucket_rdata)
  );

  frc_sram_256x128 u_table_a (
    .clk(clk),
    .ce(table_a_ce),
    .we(table_a_we),
    .addr(table_a_addr),
    .wdata(table_a_wdata),
    .rdata(table_a_rdata)
  );

  frc_sram_256x128 u_table_b (
    .clk(clk),
    .ce(table_b_ce),
    .we(table_b_we),
    .addr(table_b_addr),
    .wdata(table_b_wdata),
    .rdata(table_b_rdata)
  );

  // read data is registered before any logic
  // A table entry that the insertion select keeps stays in its register.
  logic [ENTRY_W-1:0] bucket_captured;
  logic [ENTRY_W-1:0] table_a_captured;
  logic [ENTRY_W-1:0] table_b_captured;
  logic keep_head;

  always_ff @(posedge clk) begin
    bucket_captured <= bucket_rdata;
    if (!keep_head) begin
      table_a_captured <= table_a_rdata;
      table_b_captured <= table_b_rdata;
    end
  end

  // load
  logic [8:0] bucket_count;
  logic load_write;
  logic [ENTRY_W-1:0] load_data;

  assign load_write = state == ST_LOAD && load_valid && !bucket_count[8];

  always_comb begin
    load_data = load_entry;
    load_data[ARRIVAL_LSB +: 8] = bucket_count[7:0];
    load_data[ROLE_LSB +: 2] = ROLE_NONE;
  end

  // sort
  logic sort_finished;
  logic [2:0] sort_read_select;
  logic sort_read_enable;
  logic [7:0] sort_read_address;
  logic [2:0] sort_write_select;
  logic sort_write_enable;
  logic [7:0] sort_write_address;
  logic [ENTRY_W-1:0] sort_write_data;

  frc_lane_sort u_sort (
    .clk(clk),
    .rst(rst),
    .start(state == ST_LOAD && sort_start),
    .count(bucket_count),
    .edge_order(edge_order),
    .bucket_data(bucket_captured),
    .table_a_data(table_a_captured),
    .table_b_data(table_b_captured),
    .read_select(sort_read_select),
    .read_enable(sort_read_enable),
    .read_address(sort_read_address),
    .write_select(sort_write_select),
    .write_enable(sort_write_enable),
    .write_address(sort_write_address),
    .write_data(sort_write_data),
    .finished(sort_finished)
  );

  // pass registers
  logic [12:0] row;
  logic [12:0] read_row;
  logic signed [11:0] winding;
  logic read_b;
  logic [8:0] table_count;
  logic [8:0] write_count;

  // new pieces
  logic bucket_read_enable;
  logic [7:0] bucket_read_address;
  logic [ENTRY_W-1:0] new_entry;
  logic [KEY_W-1:0] new_key;
  logic [11:0] new_start;
  logic new_eligible;
  logic new_row_finished;
  logic new_exhausted;
  logic new_settled;
  logic take_new;

  frc_lane_bucket_queue u_new (
    .clk(clk),
    .rst(rst),
    .restart(state == ST_SORT && sort_finished),
    .count(bucket_count),
    .enable(state != ST_LOAD && state != ST_SORT),
    .captured(bucket_captured),
    .row(row),
    .pop(take_new),
    .read_enable(bucket_read_enable),
    .read_address(bucket_read_address),
    .head_entry(new_entry),
    .head_key(new_key),
    .head_start(new_start),
    .eligible(new_eligible),
    .row_finished(new_row_finished),
    .exhausted(new_exhausted),
    .settled(new_settled)
  );

  // insertion select on the read table
  logic [ENTRY_W-1:0] table_captured;
  logic hold;
  logic read_enable;
  logic [7:0] read_address;
  logic take_table;
  logic pass_table;
  logic table_done;
  logic [ENTRY_W-1:0] advanced;
  logic [KEY_W-1:0] advanced_key;

  assign table_captured = read_b ? table_b_captured : table_a_captured;

  frc_insert_select u_insert (
    .clk(clk),
    .rst(rst),
    .start(pass_start),
    .sweep(sweep),
    .count(table_count),
    .read_row(read_row),
    .edge_order(edge_order),
    .hold(sweep && hold),
    .table_entry(table_captured),
    .new_valid(new_eligible),
    .new_key(new_key),
    .read_enable(read_enable),
    .read_address(read_address),
    .take_table(take_table),
    .pass_table(pass_table),
    .take_new(take_new),
    .keep_head(keep_head),
    .table_done(table_done),
    .advanced(advanced),
    .advanced_key(advanced_key)
  );

  // span emitter on the read stream
  logic [1:0] side_role;
  logic [12:0] side_top_x;
  logic [11:0] side_link;
  logic emitter_finished;
  logic emitter_error;
  logic read_finished;

  assign read_finished = !pass_start && table_done && (!sweep || new_row_finished);

  frc_lane_emitter #(
    .LANE(LANE),
    .LANES(LANES)
  ) u_emitter (
    .clk(clk),
    .rst(rst),
    .swath_clear(swath_clear),
    .pass_start(pass_start && sweep),
    .read_row(read_row),
    .winding(winding),
    .entry(table_captured),
    .take(sweep && take_table),
    .stream_done(sweep && !pass_start && table_done),
    .role(side_role),
    .top_x(side_top_x),
    .link(side_link),
    .hold(hold),
    .finished(emitter_finished),
    .error(emitter_error),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data)
  );

  // selected entry, registered
  logic stage_valid;
  logic stage_ghost;
  logic stage_timed;
  logic [ENTRY_W-1:0] stage_entry;
  logic [KEY_W-1:0] stage_key;

  // An ended entry goes on to the window as a ghost, which keeps its place in the stream and is never
  // written.
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take_table || take_new;
    end
    stage_ghost <= take_table && !pass_table;
    stage_timed <= !take_new;
  end

  always_ff @(posedge clk) begin
    if (take_new) begin
      stage_entry <= new_entry;
      stage_key <= new_key;
    end else begin
      stage_entry <= advanced;
      stage_key <= advanced_key;
      if (sweep) begin
        stage_entry[ROLE_LSB +: 2] <= side_role;
        stage_entry[TOP_X_LSB +: 13] <= side_top_x;
        stage_entry[LINK_LSB +: 12] <= side_link;
      end
    end
  end

  // ordering window, straight to the write port
  logic write_valid;
  logic [KEY_W-1:0] write_key;
  logic [ENTRY_W-1:0] write_entry;
  logic window_empty;

  frc_order_window u_window (
    .clk(clk),
    .rst(rst),
    .clear(pass_start),
    .edge_order(edge_order),
    .in_valid(stage_valid),
    .in_ghost(stage_ghost),
    .in_timed(stage_timed),
    .in_key(stage_key),
    .in_data(stage_entry),
    .drain(read_finished && !stage_valid),
    .out_valid(write_valid),
    .out_key(write_key),
    .out_data(write_entry),
    .empty(window_empty)
  );

  // descent on the write side
  logic written_valid;
  logic [KEY_W-1:0] written_key;
  logic previous_valid;
  logic [KEY_W-1:0] previous_key;
  logic written_first;
  logic descent;

  frc_key_compare u_descent (
    .a(written_key),
    .b(previous_key),
    .edge_order(edge_order),
    .a_first(written_first)
  );

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      written_valid <= 1'b0;
      previous_valid <= 1'b0;
      descent <= 1'b0;
    end else begin
      written_valid <= write_valid;
      if (written_valid) begin
        previous_valid <= 1'b1;
        if (previous_valid && written_first) begin
          descent <= 1'b1;
        end
      end
    end
  end

  // The written key loads every cycle, because a ghost makes write_valid depend on the window's
  // compare. It is used only where written_valid marks it.
  always_ff @(posedge clk) begin
    written_key <= write_key;
    if (written_valid) begin
      previous_key <= written_key;
    end
  end

  // winding of the strip on the written scanline
  logic stage_live;
  logic stage_in_strip;
  logic signed [11:0] strip_sum;

  assign stage_live = {1'b0, stage_entry[LAST_LSB +: 12]} >= row;
  assign stage_in_strip = (LANE == 0 || stage_key[23:9] >= KEY_X_LO) && stage_key[23:9] < KEY_X_HI;

  always_ff @(posedge clk) begin
    if (pass_start && sweep) begin
      strip_sum <= '0;
    end else if (sweep && stage_valid && stage_live && stage_in_strip) begin
      strip_sum <= stage_entry[W_BIT] ? strip_sum - 12'sd1 : strip_sum + 12'sd1;
    end
  end

  // memory ports
  logic sorting;

  assign sorting = state == ST_SORT;

  always_comb begin
    bucket_ce = 1'b0;
    bucket_we = 1'b0;
    bucket_addr = bucket_read_address;
    bucket_wdata = load_data;
    table_a_ce = 1'b0;
    table_a_we = 1'b0;
    table_a_addr = read_address;
    table_a_wdata = write_entry;
    table_b_ce = 1'b0;
    table_b_we = 1'b0;
    table_b_addr = read_address;
    table_b_wdata = write_entry;
    if (sorting) begin
      if (sort_read_select[0]) begin
        bucket_ce = sort_read_enable;
        bucket_addr = sort_read_address;
      end
      if (sort_write_select[0]) begin
        bucket_ce = sort_write_enable;
        bucket_we = 1'b1;
        bucket_addr = sort_write_address;
        bucket_wdata = sort_write_data;
      end
      if (sort_read_select[1]) begin
        table_a_ce = sort_read_enable;
        table_a_addr = sort_read_address;
      end
      if (sort_write_select[1]) begin
        table_a_ce = sort_write_enable;
        table_a_we = 1'b1;
        table_a_addr = sort_write_address;
        table_a_wdata = sort_write_data;
      end
      if (sort_read_select[2]) begin
        table_b_ce = sort_read_enable;
        table_b_addr = sort_read_address;
      end
      if (sort_write_select[2]) begin
        table_b_ce = sort_write_enable;
        table_b_we = 1'b1;
        table_b_addr = sort_write_address;
        table_b_wdata = sort_write_data;
      end
    end else begin
      if (load_write) begin
        bucket_ce = 1'b1;
        bucket_we = 1'b1;
        bucket_addr = bucket_count[7:0];
      end else begin
        bucket_ce = bucket_read_enable;
      end
      if (passing) begin
        if (read_b) begin
          table_b_ce = read_enable;
          table_a_ce = write_valid;
          table_a_we = 1'b1;
          table_a_addr = write_count[7:0];
        end else begin
          table_a_ce = read_enable;
          table_b_ce = write_valid;
          table_b_we = 1'b1;
          table_b_addr = write_count[7:0];
        end
      end
    end
  end

  // control
  logic pass_complete;
  logic [7:0] extra_passes;

  assign pass_complete = passing && read_finished && !stage_valid && window_empty && (!sweep || emitter_finished);

  always_ff @(posedge clk) begin
    if (rst || swath_clear) begin
      state <= ST_LOAD;
      pass_start <= 1'b0;
      bucket_count <= '0;
      table_count <= '0;
      read_b <= 1'b0;
      load_overflow <= 1'b0;
      sort_done <= 1'b0;
      row_done <= 1'b0;
      row_error <= 1'b0;
      extra_passes <= '0;
    end else begin
      pass_start <= 1'b0;
      load_overflow <= state == ST_LOAD && load_valid && bucket_count[8];
      sort_done <= 1'b0;
      row_done <= 1'b0;
      if (load_write) begin
        bucket_count <= bucket_count + 9'd1;
      end
      case (state)
        ST_LOAD: begin
          if (sort_start) begin
            state <= ST_SORT;
          end
        end
        ST_SORT: begin
          if (sort_finished) begin
            state <= ST_FETCH;
            table_count <= '0;
          end
        end
        ST_FETCH: begin
          if (new_settled) begin
            state <= ST_IDLE;
            sort_done <= 1'b1;
          end
        end
        ST_IDLE: begin
          if (row_start) begin
            state <= ST_SWEEP;
            pass_start <= 1'b1;
            row_error <= 1'b0;
            extra_passes <= '0;
          end
        end
        ST_SWEEP, ST_EXTRA: begin
          if (pass_complete) begin
            state <= ST_SETTLE;
            table_count <= write_count;
            read_b <= !read_b;
            if (sweep) begin
              row_error <= emitter_error;
            end
          end
        end
        ST_SETTLE: begin
          if (descent) begin
            state <= ST_EXTRA;
            pass_start <= 1'b1;
            extra_passes <= extra_passes + 8'd1;
          end else begin
            state <= ST_IDLE;
            row_done <= 1'b1;
          end
        end
        default: begin
          state <= ST_LOAD;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_IDLE && row_start) begin
      row <= row_y;
      read_row <= row_y - 13'd1;
      winding <= row_winding;
    end
    if (pass_start) begin
      write_count <= '0;
    end else if (write_valid) begin
      write_count <= write_count + 9'd1;
    end
  end

  assign row_strip_sum = strip_sum;
  assign row_table_empty = table_count == 9'd0;
  assign row_bucket_empty = new_exhausted;
  assign row_next_start = {1'b0, new_start};
  assign row_extra_passes = extra_passes;

`ifndef SYNTHESIS
  // each entry taken in a pass lands once, within 7 edges of its start, the edge before its take
  int unsigned cycle;
  int unsigned start_edge [256];
  logic [255:0] in_flight;
  logic [255:0] written;
  logic [KEY_W-1:0] read_key;
  logic read_key_valid;
  logic read_first;
  logic [7:0] write_arrival;

  frc_key_compare u_read_order (
    .a(entry_key(table_captured)),
    .b(read_key),
    .edge_order(edge_order),
    .a_first(read_first)
  );

  assign write_arrival = write_entry[ARRIVAL_LSB +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      in_flight <= '0;
      written <= '0;
      read_key_valid <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      if (pass_start) begin
        assert (in_flight == '0)
          else $error("lane %0d: entries of the last pass never written", LANE);
        in_flight <= '0;
        written <= '0;
        read_key_valid <= 1'b0;
      end else begin
        if (pass_table) begin
          start_edge[advanced[ARRIVAL_LSB +: 8]] <= cycle - 1;
          in_flight[advanced[ARRIVAL_LSB +: 8]] <= 1'b1;
        end
        if (write_valid) begin
          assert (!written[write_arrival])
            else $error("lane %0d: entry %0d written twice in one pass", LANE, write_arrival);
          written[write_arrival] <= 1'b1;
          if (in_flight[write_arrival]) begin
            assert (cycle + 1 - start_edge[write_arrival] <= 7)
              else $error("lane %0d: entry %0d written %0d edges past its start", LANE, write_arrival,
                          cycle + 1 - start_edge[write_arrival]);
            in_flight[write_arrival] <= 1'b0;
          end
        end
        for (int i = 0; i < 256; i++) begin
          if (in_flight[i] && !(write_valid && write_arrival == 8'(i))) begin
            assert (cycle + 1 - start_edge[i] < 7)
              else $error("lane %0d: entry %0d not written within 7 edges", LANE, i);
          end
        end
        // a sweep reads its table in key order
        if (sweep && take_table) begin
          read_key_valid <= 1'b1;
          read_key <= entry_key(table_captured);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !pass_start && sweep && take_table && read_key_valid) begin
      assert (!read_first)
        else $error("lane %0d: table of scanline %0d read out of order", LANE, read_row);
    end
  end
`endif

endmodule
