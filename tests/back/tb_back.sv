// Back-end bench with scripted lanes
`timescale 1ns / 1ps

module tb_back;

  import back_script_pkg::*;

  logic clk = 1'b0;
  logic rst;

  always #0.625 clk = ~clk;

  // Front-end side
  logic             cfg_enable;
  logic             cfg_edge_order;
  logic             edge_valid;
  logic             edge_ready;
  logic [127:0]     edge_entry;
  logic [LANES-1:0] edge_lanes;
  logic [15:0]      edge_beat;
  logic             swath_start;
  logic [15:0]      swath_number;
  logic [12:0]      swath_height;
  logic             load_done;
  logic             load_error;
  logic [3:0]       load_error_code;
  logic [15:0]      load_error_where;
  logic             header_enable;
  logic             abort;
  logic             edge_order;

  // Status and output
  logic [2:0]   stat_phase;
  logic [31:0]  stat_swaths;
  logic [31:0]  stat_edges;
  logic [31:0]  stat_trapezoids;
  logic [31:0]  stat_extra_passes;
  logic [31:0]  stat_longest_scanline;
  logic         stat_end_valid;
  logic [3:0]   stat_end_code;
  logic [15:0]  stat_end_where;
  logic [127:0] trap_data;
  logic         trap_valid;
  logic         trap_last;
  logic         trap_ready;

  frc_back_end #(
    .LANES (LANES)
  ) dut (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .cfg_enable            (cfg_enable),
    .cfg_edge_order        (cfg_edge_order),
    .edge_valid            (edge_valid),
    .edge_ready            (edge_ready),
    .edge_entry            (edge_entry),
    .edge_lanes            (edge_lanes),
    .edge_beat             (edge_beat),
    .swath_start           (swath_start),
    .swath_number          (swath_number),
    .swath_height          (swath_height),
    .load_done             (load_done),
    .load_error            (load_error),
    .load_error_code       (load_error_code),
    .load_error_where      (load_error_where),
    .header_enable         (header_enable),
    .abort                 (abort),
    .edge_order            (edge_order),
    .stat_phase            (stat_phase),
    .stat_swaths           (stat_swaths),
    .stat_edges            (stat_edges),
    .stat_trapezoids       (stat_trapezoids),
    .stat_extra_passes     (stat_extra_passes),
    .stat_longest_scanline (stat_longest_scanline),
    .stat_end_valid        (stat_end_valid),
    .stat_end_code         (stat_end_code),
    .stat_end_where        (stat_end_where),
    .trap_data             (trap_data),
    .trap_valid            (trap_valid),
    .trap_last             (trap_last),
    .trap_ready            (trap_ready)
  );

  // Expected totals since the last reset
  int expected_swaths;
  int expected_edges;
  int expected_trapezoids;
  int expected_extra;
  int expected_longest;

  // Swaths whose end record is still due
  typedef struct {
    int number;
    int code;
    int where;
    int index;
    int records [LANES];
  } swath_t;

  swath_t due [$];
  int     received [LANES];
  int     end_records;
  int     end_pulses;
  longint cycle;
  longint last_accept;
  int     longest_gap;
  bit     gap_watch;
  int     abort_pulses;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Trapezoid port sink
  int ready_mode;
  int ready_percent;

  always @(posedge clk) begin
    if (ready_mode == 0) begin
      trap_ready <= 1'b1;
    end else if (ready_mode == 1) begin
      trap_ready <= 1'b0;
    end else if (ready_mode == 3) begin
      trap_ready <= trap_valid && !trap_ready;
    end else begin
      trap_ready <= ($urandom % 100) < ready_percent;
    end
  end

  logic [127:0] held_data;
  bit           holding;

  always @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
    end else begin
      if (holding && (!trap_valid || trap_data !== held_data)) begin
        fail("record withdrawn or changed before it was taken");
      end
      holding <= trap_valid && !trap_ready;
      held_data <= trap_data;
      if (trap_valid && trap_ready) begin
        take_record(trap_data, trap_last);
      end
      if (stat_end_valid) begin
        end_pulses++;
      end
      if (abort) begin
        abort_pulses++;
      end
    end
  end

  task automatic take_record(logic [127:0] data, logic last);
    int lane;
    int serial;
    if (gap_watch && last_accept != 0 && (cycle - last_accept > longest_gap)) begin
      longest_gap = int'(cycle - last_accept);
    end
    last_accept = cycle;
    if (due.size() == 0) begin
      fail($sformatf("record %h with no swath due", data));
      return;
    end
    if (data[127:124] == 4'd1) begin
      lane = int'(data[123:121]);
      serial = received[lane];
      if (last) begin
        fail("trap_last on a trapezoid record");
      end
      if (lane >= LANES) begin
        fail($sformatf("record from lane %0d", lane));
      end else if (data !== record_word(lane, due[0].index, serial)) begin
        fail($sformatf("lane %0d record %0d: got %h, expected %h", lane, serial, data, record_word(lane, due[0].index, serial)));
      end else begin
        received[lane]++;
      end
    end else if (data[127:124] == 4'd2) begin
      end_records++;
      if (!last) begin
        fail("end record without trap_last");
      end
      if (data[123:108] != 16'(due[0].number) || data[107:104] != 4'(due[0].code) || data[103:88] != 16'(due[0].where)) begin
        fail($sformatf("end record number %0d code %0d where %0d, expected %0d %0d %0d",
                       data[123:108], data[107:104], data[103:88], due[0].number, due[0].code, due[0].where));
      end
      if (data[71:0] != 72'd0) begin
        fail("end record reserved bits set");
      end
      begin
        int total = 0;
        for (int k = 0; k < LANES; k++) begin
          total += due[0].records[k];
          if (received[k] != due[0].records[k]) begin
            fail($sformatf("end record after %0d of %0d records of lane %0d", received[k], due[0].records[k], k));
          end
          received[k] = 0;
        end
        if (data[87:72] != 16'(total)) begin
          fail($sformatf("end record count %0d, expected %0d", data[87:72], total));
        end
      end
      void'(due.pop_front());
    end else begin
      fail($sformatf("record of type %0d", data[127:124]));
    end
  endtask

  // The end-record pulse must carry the fields of the record that left
  logic [3:0]  last_code;
  logic [15:0] last_where;
  bit          end_left;

  always @(posedge clk) begin
    if (!rst) begin
      if (end_left && !stat_end_valid) begin
        fail("no stat_end_valid the cycle after an end record left");
      end
      if (stat_end_valid && (!end_left || stat_end_code !== last_code || stat_end_where !== last_where)) begin
        fail($sformatf("stat_end %0d/%0d does not match the record that left", stat_end_code, stat_end_where));
      end
      end_left <= trap_valid && trap_ready && trap_last;
      last_code <= trap_data[107:104];
      last_where <= trap_data[103:88];
    end else begin
      end_left <= 1'b0;
    end
  end

  // Front-end stand-in
  task automatic clear_front();
    edge_valid <= 1'b0;
    swath_start <= 1'b0;
    load_done <= 1'b0;
    load_error <= 1'b0;
    edge_lanes <= '0;
    edge_beat <= '0;
    edge_entry <= '0;
  endtask

  task automatic await_header_enable();
    while (header_enable !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic start_swath(int number, bit order);
    await_header_enable();
    swath_start <= 1'b1;
    swath_number <= 16'(number);
    swath_height <= 13'd4096;
    cfg_edge_order <= order;
    edge_order_expected = order;
    @(negedge clk);
    swath_start <= 1'b0;
    swath_number <= 16'hx;
    // The register copy may change during the swath without effect.
    cfg_edge_order <= !order;
  endtask

  // Sends one piece and returns once it is taken
  task automatic send_piece(logic [LANES-1:0] lanes, int beat);
    edge_valid <= 1'b1;
    edge_lanes <= lanes;
    edge_beat <= 16'(beat);
    edge_entry <= {$urandom, $urandom, $urandom, $urandom} & ~(128'hff << 90);
    while (edge_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    edge_valid <= 1'b0;
    edge_lanes <= 'x;
  endtask

  task automatic pulse_load_done();
    load_done <= 1'b1;
    @(negedge clk);
    load_done <= 1'b0;
  endtask

  task automatic pulse_load_error(int code, int where);
    load_error <= 1'b1;
    load_error_code <= 4'(code);
    load_error_where <= 16'(where);
    @(negedge clk);
    load_error <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Random pieces, with a polygon beat that advances every few pieces
  task automatic send_pieces(int count, int first_beat);
    int beat = first_beat;
    for (int i = 0; i < count; i++) begin
      logic [LANES-1:0] lanes;
      lanes = LANES'($urandom);
      if (lanes == '0) begin
        lanes = LANES'(1) << ($urandom % LANES);
      end
      send_piece(lanes, beat);
      expected_edges += $countones(lanes);
      if ($urandom % 4 == 0) begin
        beat += 1 + $urandom % 5;
      end
      if ($urandom % 3 == 0) begin
        idle($urandom % 3);
      end
    end
  endtask

  // Script of one sweep
  int planned_records [LANES];
  int planned_code;
  int planned_where;

  function automatic void plan_sweep(int pass_count, int record_max, int error_pass, int error_lane,
                                     int burst_pass, int burst_lane, int burst_size, bit empty);
    int row;
    int winding [LANES];
    int longest_pass;
    row_y_expected.delete();
    passes.delete();
    winding_expected.delete();
    for (int k = 0; k < LANES; k++) begin
      planned_records[k] = 0;
      winding[k] = 0;
      sort_delay[k] = 2 + $urandom % 6;
      sort_bucket_empty[k] = empty || ($urandom % 3 == 0);
      sort_next_start[k] = sort_bucket_empty[k] ? $urandom % 8192 : $urandom % 40;
    end
    planned_code = 0;
    planned_where = 0;
    if (empty) begin
      return;
    end
    begin
      bit all_empty = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        all_empty &= sort_bucket_empty[k];
      end
      if (all_empty) begin
        sort_bucket_empty[1] = 1'b0;
        sort_next_start[1] = 17;
      end
    end
    row = 8191;
    for (int k = 0; k < LANES; k++) begin
      if (!sort_bucket_empty[k] && sort_next_start[k] < row) begin
        row = sort_next_start[k];
      end
    end

    for (int p = 0; p < pass_count; p++) begin
      bit last = (p == pass_count - 1) || (p == error_pass);
      bit tables_empty = 1'b1;
      bit buckets_empty = 1'b1;
      int delay_max = 0;
      row_y_expected.push_back(row);
      for (int k = 0; k < LANES; k++) begin
        pass_t pass;
        winding_expected.push_back(winding[k]);
        pass.records = $urandom % (record_max + 1);
        if (p == burst_pass && k == burst_lane) begin
          pass.records = burst_size;
        end
        pass.delay = pass.records + 1 + $urandom % 8;
        pass.extra = ($urandom % 3 == 0) ? $urandom % 3 : 0;
        pass.strip_sum = int'($urandom % 7) - 3;
        pass.error = (p == error_pass) && (k == error_lane);
        if (last && p != error_pass) begin
          pass.table_empty = 1'b1;
          pass.bucket_empty = 1'b1;
          pass.next_start = $urandom % 8192;
        end else begin
          pass.table_empty = $urandom % 4 == 0;
          pass.bucket_empty = $urandom % 2 == 0;
          pass.next_start = pass.bucket_empty ? $urandom % 8192 : row + 1 + $urandom % 10;
        end
        passes.push_back(pass);
        planned_records[k] += pass.records;
        expected_extra += pass.extra;
        if (pass.delay > delay_max) begin
          delay_max = pass.delay;
        end
        tables_empty &= pass.table_empty;
        buckets_empty &= pass.bucket_empty;
      end
      // Rows are one stand-in delay plus the cycle in which the next row is issued.
      longest_pass = delay_max + 2;
      if (longest_pass > expected_longest) begin
        expected_longest = longest_pass;
      end
      if (p == error_pass) begin
        planned_code = 6;
        planned_where = row - 1;
        break;
      end
      if (last) begin
        break;
      end
      if (tables_empty && buckets_empty) begin
        passes[p * LANES].table_empty = 1'b0;
        tables_empty = 1'b0;
      end
      if (tables_empty) begin
        row = 8191;
        for (int k = 0; k < LANES; k++) begin
          winding[k] = 0;
          if (!passes[p * LANES + k].bucket_empty && passes[p * LANES + k].next_start < row) begin
            row = passes[p * LANES + k].next_start;
          end
        end
      end else begin
        int sum = 0;
        row = row + 1;
        for (int k = 0; k < LANES; k++) begin
          winding[k] = sum;
          sum += passes[p * LANES + k].strip_sum;
        end
      end
    end
  endfunction

  task automatic expect_swath(int number, int code, int where, bit with_records);
    swath_t swath;
    swath.number = number;
    swath.code = code;
    swath.where = where;
    swath.index = swath_index;
    for (int k = 0; k < LANES; k++) begin
      swath.records[k] = with_records ? planned_records[k] : 0;
      if (with_records) begin
        expected_trapezoids += planned_records[k];
      end
    end
    due.push_back(swath);
    expected_swaths++;
  endtask

  // One complete swath without input errors
  task automatic good_swath(int number, int pieces, int pass_count, int record_max);
    // The script of the previous swath is in use until its sweep ends.
    await_header_enable();
    swath_index++;
    plan_sweep(pass_count, record_max, -1, 0, -1, 0, 0, pieces == 0);
    expect_swath(number, planned_code, planned_where, 1'b1);
    start_swath(number, $urandom % 2);
    send_pieces(pieces, 1);
    pulse_load_done();
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while ((due.size() != 0 || header_enable !== 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (due.size() != 0) begin
      fail($sformatf("%0d swaths still due after %0d cycles", due.size(), limit));
      due.delete();
    end
    idle(4);
  endtask

  task automatic check_counters(string test);
    if (stat_swaths != 32'(expected_swaths)) fail($sformatf("%s: SWATHS %0d, expected %0d", test, stat_swaths, expected_swaths));
    if (stat_edges != 32'(expected_edges)) fail($sformatf("%s: EDGES %0d, expected %0d", test, stat_edges, expected_edges));
    if (stat_trapezoids != 32'(expected_trapezoids)) fail($sformatf("%s: TRAPEZOIDS %0d, expected %0d", test, stat_trapezoids, expected_trapezoids));
    if (stat_extra_passes != 32'(expected_extra)) fail($sformatf("%s: EXTRA_PASSES %0d, expected %0d", test, stat_extra_passes, expected_extra));
    if (stat_longest_scanline != 32'(expected_longest)) fail($sformatf("%s: LONGEST_SCANLINE %0d, expected %0d", test, stat_longest_scanline, expected_longest));
    if (end_pulses != end_records) fail($sformatf("%s: %0d end pulses for %0d end records", test, end_pulses, end_records));
    if (stat_phase != 3'd0) fail($sformatf("%s: phase %0d when idle", test, stat_phase));
  endtask

  task automatic report(string test, int failures_before);
    $display("TEST %s %s", test, (failures == failures_before) ? "PASS" : "FAIL");
  endtask

  task automatic reset_block(int cycles);
    rst <= 1'b1;
    clear_front();
    repeat (cycles) @(negedge clk);
    rst <= 1'b0;
    due.delete();
    for (int k = 0; k < LANES; k++) begin
      received[k] = 0;
    end
    expected_swaths = 0;
    expected_edges = 0;
    expected_trapezoids = 0;
    expected_extra = 0;
    expected_longest = 0;
    end_records = 0;
    end_pulses = 0;
  endtask

  // Tests
  task automatic test_sequence();
    int failures_at_start = failures;
    ready_mode = 0;
    good_swath(1, 40, 12, 3);
    wait_drained(20000);
    good_swath(2, 0, 0, 0);
    wait_drained(20000);
    for (int i = 0; i < 6; i++) begin
      good_swath(10 + i, 5 + $urandom % 60, 2 + $urandom % 20, 4);
    end
    wait_drained(50000);
    check_counters("swath_sequence");
    report("swath_sequence", failures_at_start);
  endtask

  task automatic test_header_enable();
    int failures_at_start = failures;
    int rise;
    idle(2);
    cfg_enable <= 1'b0;
    idle(6);
    if (header_enable !== 1'b0) fail("header_enable with the enable low");
    cfg_enable <= 1'b1;
    idle(3);
    cfg_enable <= 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (header_enable !== 1'b0) fail("header_enable after the enable was high for 3 cycles");
    end
    cfg_enable <= 1'b1;
    rise = 0;
    for (int i = 1; i <= 8 && rise == 0; i++) begin
      @(negedge clk);
      if (header_enable === 1'b1) rise = i;
    end
    // The enable is high in cycles 0 to 3, and header_enable follows in cycle 4.
    if (rise != 4) fail($sformatf("header_enable in cycle %0d after the enable rose, expected 4", rise));
    report("header_enable", failures_at_start);
  endtask

  task automatic test_backpressure_hold();
    int failures_at_start = failures;
    ready_mode = 1;
    swath_index++;
    plan_sweep(6, 3, -1, 0, 1, 2, 700, 1'b0);
    expect_swath(40, planned_code, planned_where, 1'b1);
    start_swath(40, 1'b0);
    send_pieces(30, 1);
    pulse_load_done();
    idle(3000);
    if (trap_valid !== 1'b1) fail("no record offered while trap_ready is low");
    if (dut.u_trap_merge.queue_full !== 1'b1) fail("output queue not full after the backlog");
    gap_watch = 1'b1;
    longest_gap = 0;
    last_accept = 0;
    ready_mode = 0;
    wait_drained(20000);
    gap_watch = 1'b0;
    if (longest_gap > 1) fail($sformatf("records left with a gap of %0d cycles with trap_ready high", longest_gap));
    $display("  backlog of %0d records left one per cycle (longest gap %0d)", 700, longest_gap);
    check_counters("backpressure_hold");
    report("backpressure_hold", failures_at_start);
  endtask

  task automatic test_backpressure_toggle();
    int failures_at_start = failures;
    ready_mode = 2;
    ready_percent = 40;
    for (int i = 0; i < 5; i++) begin
      good_swath(50 + i, 10 + $urandom % 40, 3 + $urandom % 10, 8);
    end
    wait_drained(100000);
    ready_percent = 90;
    for (int i = 0; i < 3; i++) begin
      good_swath(60 + i, 10 + $urandom % 40, 3 + $urandom % 10, 20);
    end
    wait_drained(100000);
    // A sink that raises trap_ready only after it has seen trap_valid
    ready_mode = 3;
    good_swath(65, 20, 6, 10);
    wait_drained(100000);
    ready_mode = 0;
    check_counters("backpressure_toggle");
    report("backpressure_toggle", failures_at_start);
  endtask

  task automatic test_load_error();
    int failures_at_start = failures;
    int aborts = abort_pulses;
    swath_index++;
    plan_sweep(0, 0, -1, 0, -1, 0, 0, 1'b1);
    expect_swath(70, 2, 7, 1'b0);
    start_swath(70, 1'b0);
    send_pieces(12, 1);
    pulse_load_error(2, 7);
    idle(5);
    pulse_load_done();
    wait_drained(2000);
    // Error and end of input on the same beat
    swath_index++;
    expect_swath(71, 1, 3, 1'b0);
    start_swath(71, 1'b0);
    send_pieces(5, 1);
    load_error <= 1'b1;
    load_error_code <= 4'd1;
    load_error_where <= 16'd3;
    load_done <= 1'b1;
    @(negedge clk);
    load_error <= 1'b0;
    load_done <= 1'b0;
    wait_drained(2000);
    if (abort_pulses != aborts) fail("abort for a front-end error");
    good_swath(72, 20, 5, 2);
    wait_drained(20000);
    check_counters("load_error");
    report("load_error", failures_at_start);
  endtask

  // 257 pieces for one lane, the last shared with a lane that has room
  task automatic overflow_load(int full_lane, int overflow_beat);
    for (int i = 0; i < 256; i++) begin
      send_piece(LANES'(1) << full_lane, 1 + i / 10);
      expected_edges++;
    end
    send_piece((LANES'(1) << full_lane) | (LANES'(1) << ((full_lane + 1) % LANES)), overflow_beat);
    expected_edges++;
  endtask

  task automatic test_overflow();
    int failures_at_start = failures;
    int aborts;

    // Overflow in mid-load: abort, then the front end drains
    swath_index++;
    plan_sweep(0, 0, -1, 0, -1, 0, 0, 1'b1);
    expect_swath(80, 4, 33, 1'b0);
    start_swath(80, 1'b0);
    aborts = abort_pulses;
    overflow_load(1, 33);
    // Pieces the front end sent failures_at_start it saw the abort are not counted.
    for (int i = 0; i < 3 && abort_pulses == aborts; i++) begin
      send_piece('1, 34);
    end
    while (abort_pulses == aborts) @(negedge clk);
    idle(4);
    pulse_load_done();
    wait_drained(2000);
    if (abort_pulses != aborts + 1) fail($sformatf("%0d abort pulses for one overflow", abort_pulses - aborts));

    // Overflow of the last piece, with load_done right behind it: no abort
    swath_index++;
    expect_swath(81, 4, 26, 1'b0);
    start_swath(81, 1'b0);
    aborts = abort_pulses;
    for (int i = 0; i < 256; i++) begin
      send_piece(LANES'(1), 1 + i / 10);
      expected_edges++;
    end
    send_piece(LANES'(3), 26);
    expected_edges++;
    pulse_load_done();
    wait_drained(2000);
    if (abort_pulses != aborts) fail("abort after load_done");

    // A front-end error at beat 50, then an overflow from the polygon at beat 40
    swath_index++;
    expect_swath(82, 4, 40, 1'b0);
    start_swath(82, 1'b0);
    aborts = abort_pulses;
    for (int i = 0; i < 256; i++) begin
      send_piece(LANES'(4), 1 + i / 10);
      expected_edges++;
    end
    pulse_load_error(1, 50);
    send_piece(LANES'(4), 40);
    idle(3);
    pulse_load_done();
    wait_drained(2000);
    if (abort_pulses != aborts) fail("abort while the front end drains its own error");

    // A later overflow does not replace an earlier front-end error
    swath_index++;
    expect_swath(83, 3, 12, 1'b0);
    start_swath(83, 1'b0);
    for (int i = 0; i < 256; i++) begin
      send_piece(LANES'(1) << (LANES - 1), 1 + i / 30);
      expected_edges++;
    end
    pulse_load_error(3, 12);
    send_piece(LANES'(1) << (LANES - 1), 13);
    idle(3);
    pulse_load_done();
    wait_drained(2000);

    good_swath(84, 30, 6, 3);
    wait_drained(20000);
    check_counters("overflow");
    report("overflow", failures_at_start);
  endtask

  task automatic test_row_error();
    int failures_at_start = failures;
    swath_index++;
    plan_sweep(12, 4, 5, 2, 5, 1, 30, 1'b0);
    expect_swath(90, planned_code, planned_where, 1'b1);
    if (planned_code != 6) fail("row error not planned");
    start_swath(90, 1'b1);
    send_pieces(25, 1);
    pulse_load_done();
    wait_drained(20000);
    good_swath(91, 25, 8, 3);
    wait_drained(20000);
    check_counters("row_error");
    report("row_error", failures_at_start);
  endtask

  task automatic test_reset();
    int failures_at_start = failures;
    ready_mode = 2;
    ready_percent = 30;
    swath_index++;
    plan_sweep(10, 30, -1, 0, 2, 0, 200, 1'b0);
    expect_swath(100, 0, 0, 1'b1);
    start_swath(100, 1'b0);
    send_pieces(20, 1);
    pulse_load_done();
    while (stat_phase !== 3'd3) @(negedge clk);
    idle(400);
    if (!(trap_valid === 1'b1 || dut.u_trap_merge.read_pointer != dut.u_trap_merge.write_pointer)) begin
      fail("reset test: no traffic in flight");
    end
    rst <= 1'b1;
    clear_front();
    @(negedge clk);
    repeat (3) begin
      @(negedge clk);
      if (trap_valid !== 1'b0) fail("trap_valid during reset");
      if (edge_ready !== 1'b0) fail("edge_ready during reset");
      if (header_enable !== 1'b0) fail("header_enable during reset");
    end
    reset_block(1);
    ready_mode = 0;
    @(negedge clk);
    if (stat_swaths !== 32'd0 || stat_edges !== 32'd0 || stat_trapezoids !== 32'd0 || stat_phase !== 3'd0) begin
      fail("counters not cleared by reset");
    end
    good_swath(101, 20, 6, 4);
    wait_drained(20000);
    check_counters("reset");

    // Reset while pieces arrive, then a swath straight after
    swath_index++;
    plan_sweep(6, 3, -1, 0, -1, 0, 0, 1'b0);
    start_swath(102, 1'b0);
    send_pieces(15, 1);
    edge_valid <= 1'b1;
    edge_lanes <= LANES'(3);
    reset_block(2);
    if (stat_edges !== 32'd0 || stat_phase !== 3'd0) fail("reset in load: state left behind");
    good_swath(103, 20, 6, 4);
    wait_drained(20000);
    check_counters("reset");
    report("reset", failures_at_start);
  endtask

  // Run
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    ready_mode = 0;
    ready_percent = 50;
    cfg_enable = 1'b1;
    cfg_edge_order = 1'b0;
    load_error_code = '0;
    load_error_where = '0;
    swath_number = '0;
    swath_height = '0;
    clear_front();
    rst = 1'b1;
    reset_block(4);
    // First cycle after reset: the bench starts a swath as soon as it may.
    test_sequence();
    test_header_enable();
    test_backpressure_hold();
    test_backpressure_toggle();
    test_load_error();
    test_overflow();
    test_row_error();
    test_reset();
    if (failures != 0) begin
      $fatal(1, "back-end bench: %0d failures", failures);
    end
    $display("back-end bench: all tests passed (seed %0d)", seed);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "back-end bench: time limit");
  end

endmodule
