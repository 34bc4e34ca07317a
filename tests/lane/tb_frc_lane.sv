// Lane testbench: four lanes run in lockstep under a model of the swath control, and every
// record of every lane is checked in order
`timescale 1ns / 1ps

module tb_frc_lane;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic swath_clear = 1'b0;
  logic [LANES-1:0] load_valid = '0;
  logic [127:0] load_entry [LANES];
  logic [LANES-1:0] load_overflow;
  logic sort_start = 1'b0;
  logic [LANES-1:0] sort_done;
  logic row_start = 1'b0;
  logic [12:0] row_y = '0;
  logic signed [11:0] row_winding [LANES];
  logic [LANES-1:0] row_done;
  logic signed [11:0] row_strip_sum [LANES];
  logic [LANES-1:0] row_table_empty;
  logic [LANES-1:0] row_bucket_empty;
  logic [12:0] row_next_start [LANES];
  logic [7:0] row_extra_passes [LANES];
  logic [LANES-1:0] row_error;
  logic [LANES-1:0] rec_valid;
  logic [LANES-1:0] rec_ready = '1;
  logic [127:0] rec_data [LANES];

  always #5 clk = ~clk;

  int unsigned edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    frc_lane #(
      .LANE(k),
      .LANES(LANES)
    ) dut (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .swath_clear(swath_clear),
      .edge_order(1'b0),
      .load_valid(load_valid[k]),
      .load_entry(load_entry[k]),
      .load_overflow(load_overflow[k]),
      .sort_start(sort_start),
      .sort_done(sort_done[k]),
      .row_start(row_start),
      .row_y(row_y),
      .row_winding(row_winding[k]),
      .row_done(row_done[k]),
      .row_strip_sum(row_strip_sum[k]),
      .row_table_empty(row_table_empty[k]),
      .row_bucket_empty(row_bucket_empty[k]),
      .row_next_start(row_next_start[k]),
      .row_extra_passes(row_extra_passes[k]),
      .row_error(row_error[k]),
      .rec_valid(rec_valid[k]),
      .rec_ready(rec_ready[k]),
      .rec_data(rec_data[k])
    );

    // Landing counted from the table read whose data lands
    // The lane's own assertion counts from the edge before the take. This follows each read's edge through
    // the read port and the capture register, which holds a waiting entry, and keeps the longest landing.
    int unsigned port_a_edge;
    int unsigned port_b_edge;
    int unsigned held_a_edge;
    int unsigned held_b_edge;
    int unsigned read_edge [256];
    logic [255:0] in_flight = '0;
    int unsigned longest_landing = 0;
    logic [7:0] taken;
    logic [7:0] landed;

    assign taken = dut.advanced[frc_lane_pkg::ARRIVAL_LSB +: 8];
    assign landed = dut.write_entry[frc_lane_pkg::ARRIVAL_LSB +: 8];

    always @(posedge clk) begin
      if (dut.table_a_ce && !dut.table_a_we) port_a_edge <= edge_count + 1;
      if (dut.table_b_ce && !dut.table_b_we) port_b_edge <= edge_count + 1;
      if (!dut.keep_head) begin
        held_a_edge <= port_a_edge;
        held_b_edge <= port_b_edge;
      end
      if (rst || dut.pass_start) begin
        in_flight <= '0;
      end else begin
        if (dut.pass_table) begin
          read_edge[taken] <= dut.read_b ? held_b_edge : held_a_edge;
          in_flight[taken] <= 1'b1;
        end
        if (dut.write_valid && in_flight[landed]) begin
          in_flight[landed] <= 1'b0;
          if (edge_count + 1 - read_edge[landed] > longest_landing) begin
            longest_landing <= edge_count + 1 - read_edge[landed];
          end
        end
      end
    end
  end

  // case files
  logic [127:0] pieces [LANES * 256];
  logic [127:0] expected [LANES * 4096];
  logic [15:0] rows [8192];
  logic [31:0] meta [4 + 2 * LANES];
  string folder;
  int unsigned ready_percent;
  int unsigned gap_percent;
  int unsigned seed;

  int row_count;
  int piece_count [LANES];
  int record_count [LANES];

  // pseudo-random source, the same in every simulator
  logic [31:0] lfsr;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v << 13);
    v = v ^ (v >> 17);
    v = v ^ (v << 5);
    return v;
  endfunction

  int failures = 0;
  int received [LANES];
  logic checking = 1'b1;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // records, in order within each lane
  always @(posedge clk) begin
    if (!rst && checking) begin
      for (int k = 0; k < LANES; k++) begin
        if (rec_valid[k] && rec_ready[k]) begin
          if (received[k] >= record_count[k]) begin
            $error("lane %0d record %0d not expected: %h", k, received[k], rec_data[k]);
            failures = failures + 1;
          end else if (rec_data[k] !== expected[k * 4096 + received[k]]) begin
            $error("lane %0d record %0d: got %h, expected %h", k, received[k], rec_data[k], expected[k * 4096 + received[k]]);
            failures = failures + 1;
          end
          received[k] = received[k] + 1;
        end
      end
    end
  end

  // no control output is unknown once the reset has been seen
  always @(posedge clk) begin
    if (!rst && $isunknown({load_overflow, sort_done, row_done, row_error, rec_valid})) begin
      $error("unknown control output: overflow %b sort_done %b row_done %b row_error %b rec_valid %b",
             load_overflow, sort_done, row_done, row_error, rec_valid);
      failures = failures + 1;
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lfsr = next_random(lfsr);
      rec_ready[k] = (lfsr % 100) < ready_percent;
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  int started;
  int pass_cycles;
  int longest_pass;
  int extra_total;
  int error_seen;
  int sort_cycles;
  int issued;
  int loaded [LANES];
  logic [LANES-1:0] finished;
  logic all_loaded;
  logic [12:0] next_row;
  logic any_new;
  int unsigned passes_in_row;

  // one swath: load, sort and sweep; with abort >= 0 the reset comes in the middle of that pass
  task automatic run_swath(input int abort);
    for (int k = 0; k < LANES; k++) begin
      row_winding[k] = '0;
    end

    // load every lane, with gaps
    all_loaded = 1'b0;
    while (!all_loaded) begin
      all_loaded = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        lfsr = next_random(lfsr);
        load_valid[k] = loaded[k] < piece_count[k] && (lfsr % 100) >= gap_percent;
        if (load_valid[k]) begin
          load_entry[k] = pieces[k * 256 + loaded[k]];
          loaded[k] = loaded[k] + 1;
        end
        if (loaded[k] < piece_count[k]) begin
          all_loaded = 1'b0;
        end
      end
      step();
      if (load_overflow != '0) begin
        $error("load overflow");
        failures = failures + 1;
      end
    end
    load_valid = '0;
    step();

    // sort
    sort_start = 1'b1;
    started = cycle;
    finished = '0;
    step();
    sort_start = 1'b0;
    while (finished != '1) begin
      finished = finished | sort_done;
      step();
      if (cycle - started > 100000) begin
        $fatal(1, "sort never finished");
      end
    end
    sort_cycles = cycle - started;

    // sweep, as the swath control runs it
    longest_pass = 0;
    extra_total = 0;
    error_seen = 0;
    issued = 0;
    any_new = 1'b0;
    next_row = '1;
    for (int k = 0; k < LANES; k++) begin
      if (!row_bucket_empty[k]) begin
        any_new = 1'b1;
        if (row_next_start[k] < next_row) begin
          next_row = row_next_start[k];
        end
      end
    end
    while (any_new) begin
      row_y = next_row;
      if (issued >= row_count || rows[issued][12:0] != row_y) begin
        $error("control issues row %0d as pass %0d, the model has %0d", row_y, issued, rows[issued]);
        failures = failures + 1;
        break;
      end
      issued = issued + 1;
      row_start = 1'b1;
      started = cycle;
      finished = '0;
      passes_in_row = 0;
      step();
      row_start = 1'b0;
      if (issued - 1 == abort) begin
        repeat (7) step();
        rst = 1'b1;
        repeat (2) step();
        rst = 1'b0;
        return;
      end
      while (finished != '1) begin
        for (int k = 0; k < LANES; k++) begin
          if (row_done[k]) begin
            finished[k] = 1'b1;
            if (int'(row_extra_passes[k]) > int'(passes_in_row)) begin
              passes_in_row = row_extra_passes[k];
            end
          end
        end
        if (finished != '1) begin
          step();
        end
        if (cycle - started > 20000) begin
          $fatal(1, "row %0d never finished", row_y);
        end
      end
      pass_cycles = cycle - started;
      if (passes_in_row == 0 && pass_cycles > longest_pass) begin
        longest_pass = pass_cycles;
      end
      extra_total = extra_total + int'(passes_in_row);

      // winding of each lane's left boundary for the next pass
      for (int k = 0; k < LANES; k++) begin
        row_winding[k] = '0;
        for (int j = 0; j < k; j++) begin
          row_winding[k] = row_winding[k] + row_strip_sum[j];
        end
      end
      if (row_error != '0) begin
        error_seen = 1;
        $display("error 6 on scanline %0d, lanes %b", row_y - 1, row_error);
        break;
      end
      if (row_table_empty == '1) begin
        any_new = 1'b0;
        next_row = '1;
        for (int k = 0; k < LANES; k++) begin
          if (!row_bucket_empty[k]) begin
            any_new = 1'b1;
            if (row_next_start[k] < next_row) begin
              next_row = row_next_start[k];
            end
          end
        end
      end else begin
        next_row = row_y + 13'd1;
      end
      step();
    end
  endtask

  int abort_pass;
  logic overflow_check;

  initial begin
    overflow_check = $test$plusargs("overflow");
    if (!$value$plusargs("abort=%d", abort_pass)) begin
      abort_pass = -1;
    end
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    lfsr = 32'h9e3779b9 ^ seed;
    $readmemh({folder, "/meta.hex"}, meta);
    row_count = int'(meta[0]);
    for (int k = 0; k < LANES; k++) begin
      piece_count[k] = int'(meta[4 + k]);
      record_count[k] = int'(meta[4 + LANES + k]);
      received[k] = 0;
      loaded[k] = 0;
      row_winding[k] = '0;
      load_entry[k] = '0;
    end
    if (row_count != 0) begin
      $readmemh({folder, "/rows.hex"}, rows, 0, row_count - 1);
    end
    $readmemh({folder, "/pieces.hex"}, pieces);
    $readmemh({folder, "/records.hex"}, expected);

    repeat (3) step();
    rst = 1'b0;
    step();

    // error 4: the 257th piece of a lane is refused with one pulse
    if (overflow_check) begin
      for (int i = 0; i <= 256; i++) begin
        load_valid[LANES - 1] = 1'b1;
        load_entry[LANES - 1] = 128'd0;
        step();
        if (load_overflow[LANES - 1] !== (i == 256)) begin
          $error("piece %0d: load_overflow %b", i, load_overflow[LANES - 1]);
          failures = failures + 1;
        end
      end
      load_valid = '0;
      step();
      if (load_overflow != '0) begin
        $error("load_overflow longer than one cycle");
        failures = failures + 1;
      end
    end

    if (abort_pass >= 0) begin
      // a reset in mid-traffic, then the same swath from its first piece in the first cycle after it
      checking = 1'b0;
      swath_clear = 1'b1;
      step();
      swath_clear = 1'b0;
      run_swath(abort_pass);
      for (int k = 0; k < LANES; k++) begin
        received[k] = 0;
        loaded[k] = 0;
      end
      checking = 1'b1;
    end else begin
      swath_clear = 1'b1;
      step();
      swath_clear = 1'b0;
    end
    run_swath(-1);

    // drain the record queues
    repeat (40) step();
    while (rec_valid != '0) begin
      step();
    end

    if (issued != row_count) begin
      $error("%0d passes issued, the model has %0d", issued, row_count);
      failures = failures + 1;
    end
    for (int k = 0; k < LANES; k++) begin
      if (received[k] != record_count[k]) begin
        $error("lane %0d: %0d records received, %0d expected", k, received[k], record_count[k]);
        failures = failures + 1;
      end
    end
    if (error_seen != int'(meta[1])) begin
      $error("error 6 seen %0d, expected %0d", error_seen, meta[1]);
      failures = failures + 1;
    end
    if (meta[2] == 0 && extra_total != 0) begin
      $error("%0d extra passes, none expected", extra_total);
      failures = failures + 1;
    end
    if (meta[2] == 1 && extra_total == 0) begin
      $error("no extra pass, at least one expected");
      failures = failures + 1;
    end
    if (meta[3] != 0 && ready_percent == 100 && longest_pass > 270) begin
      $error("longest pass %0d cycles, more than 270", longest_pass);
      failures = failures + 1;
    end
    $display("pieces %0d/%0d/%0d/%0d rows %0d records %0d/%0d/%0d/%0d sort %0d cycles longest pass %0d cycles extra passes %0d",
             piece_count[0], piece_count[1], piece_count[2], piece_count[3], issued,
             received[0], received[1], received[2], received[3], sort_cycles, longest_pass, extra_total);
    $display("longest landing after the read %0d/%0d/%0d/%0d edges", g_lane[0].longest_landing,
             g_lane[1].longest_landing, g_lane[2].longest_landing, g_lane[3].longest_landing);
    if (failures != 0) begin
      $fatal(1, "FAIL %s", folder);
    end
    $display("PASS %s", folder);
    $finish;
  end

endmodule
