// Sort bench: frc_lane_sort on the lane's three memories, many buckets, checked entry by entry
// Each bucket of n entries (n from 0 to 256) gets an order: random, already sorted, reversed, one start
// scanline and key x for all, a few keys, or two interleaved sorted runs. After the sort the bucket must hold
// the same entries in (start scanline, key x, arrival) order, the base revision's order. The sort rate check
// (frc_sort_rate_check.sv, bound into the sort) judges every pass's cycles. +sorts=N sets the number of buckets.
`timescale 1ns / 1ps
module tb_frc_lane_sort;
  import frc_lane_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = !clk;

  logic start = 1'b0;
  logic [8:0] count = '0;
  logic [2:0] read_select;
  logic read_enable;
  logic [7:0] read_address;
  logic [2:0] write_select;
  logic write_enable;
  logic [7:0] write_address;
  logic [ENTRY_W-1:0] write_data;
  logic finished;

  // the lane's three memories, their read data registered as in the lane
  logic [2:0] ce;
  logic [2:0] we;
  logic [7:0] addr [3];
  logic [ENTRY_W-1:0] rdata [3];
  logic [ENTRY_W-1:0] captured [3];
  logic sorting = 1'b0;
  logic load_we = 1'b0;
  logic [7:0] load_address = '0;
  logic [ENTRY_W-1:0] load_data = '0;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      ce[m] = 1'b0;
      we[m] = 1'b0;
      addr[m] = read_address;
      if (sorting) begin
        if (read_select[m]) begin
          ce[m] = read_enable;
          addr[m] = read_address;
        end
        if (write_select[m]) begin
          ce[m] = write_enable;
          we[m] = 1'b1;
          addr[m] = write_address;
        end
      end else if (m == 0 && load_we) begin
        ce[m] = 1'b1;
        we[m] = 1'b1;
        addr[m] = load_address;
      end
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_memory
    frc_sram_256x128 u_memory (
      .clk(clk),
      .ce(ce[m]),
      .we(we[m]),
      .addr(addr[m]),
      .wdata(sorting ? write_data : load_data),
      .rdata(rdata[m])
    );
    always_ff @(posedge clk) begin
      captured[m] <= rdata[m];
    end
  end

  frc_lane_sort dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .count(count),
    .edge_order(1'b0),
    .bucket_data(captured[0]),
    .table_a_data(captured[1]),
    .table_b_data(captured[2]),
    .read_select(read_select),
    .read_enable(read_enable),
    .read_address(read_address),
    .write_select(write_select),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .finished(finished)
  );

  // the order of the sort: start scanline, key x, arrival
  function automatic logic [34:0] order_key(input logic [ENTRY_W-1:0] entry);
    return {entry[LINK_LSB +: 12], key_x(entry), entry[ARRIVAL_LSB +: 8]};
  endfunction

  int failures = 0;
  int seed = 1;
  int sorts = 400;
  int sorted_entries = 0;
  logic [ENTRY_W-1:0] bucket [256];
  logic [34:0] keys [$];

  function automatic logic [ENTRY_W-1:0] make_entry(input int start_row, input int x, input int arrival);
    logic [ENTRY_W-1:0] entry;
    entry = {$urandom, $urandom, $urandom, $urandom};
    entry[XLIM_BIT] = 1'b0;
    entry[14:0] = 15'(x);
    entry[LINK_LSB +: 12] = 12'(start_row);
    entry[ARRIVAL_LSB +: 8] = 8'(arrival);
    return entry;
  endfunction

  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  // one bucket: fill, sort, check
  task automatic sort_bucket(input int n, input int shape);
    int order [256];
    int t;
    int j;
    int distinct;
    logic [ENTRY_W-1:0] entry;
    logic [ENTRY_W-1:0] got;
    // arrivals are the entries' indices, so that every key is distinct
    for (int i = 0; i < n; i++) begin
      order[i] = i;
    end
    distinct = 1 + $urandom_range(3);
    for (int i = 0; i < n; i++) begin
      case (shape)
        0: bucket[i] = make_entry($urandom_range(40), $urandom_range(16383), i);
        1: bucket[i] = make_entry(i / 16, (i % 16) * 1000, i);
        2: bucket[i] = make_entry((n - 1 - i) / 16, ((n - 1 - i) % 16) * 1000, n - 1 - i);
        3: bucket[i] = make_entry(7, 500, $urandom_range(255));
        4: bucket[i] = make_entry(0, 100 * $urandom_range(distinct), i);
        default: bucket[i] = make_entry(0, i % 2 == 0 ? i : 300 + i, i);
      endcase
    end
    if (shape == 3) begin
      // one key: arrivals shuffled
      for (int i = n - 1; i > 0; i--) begin
        j = $urandom_range(i);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      for (int i = 0; i < n; i++) begin
        bucket[i][ARRIVAL_LSB +: 8] = 8'(order[i]);
      end
    end
    keys.delete();
    for (int i = 0; i < n; i++) begin
      keys.push_back(order_key(bucket[i]));
    end
    keys.sort();

    // load through the bucket's write port
    for (int i = 0; i < n; i++) begin
      load_we = 1'b1;
      load_address = 8'(i);
      load_data = bucket[i];
      step();
    end
    load_we = 1'b0;
    step();

    sorting = 1'b1;
    count = 9'(n);
    start = 1'b1;
    step();
    start = 1'b0;
    t = 0;
    while (!finished) begin
      step();
      t++;
      if (t > 20000) begin
        $display("SORT BENCH FAIL: a bucket of %0d entries (order %0d) never finished", n, shape);
        $fatal(1, "sort hang");
      end
    end
    step();
    sorting = 1'b0;

    // the bucket in order, each entry whole
    for (int i = 0; i < n; i++) begin
      got = g_memory[0].u_memory.u_macro.mem[i];
      entry = '0;
      for (int k = 0; k < n; k++) begin
        if (order_key(bucket[k]) == keys[i]) begin
          entry = bucket[k];
        end
      end
      if (got !== entry) begin
        if (failures < 10) begin
          $display("SORT BENCH FAIL: bucket of %0d entries (order %0d): place %0d holds key %h, expected %h", n,
                   shape, i, order_key(got), keys[i]);
        end
        failures++;
      end
    end
    sorted_entries += n;
  endtask

  int sizes [] = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 16, 17, 31, 32, 33, 64, 65, 127, 128, 129, 200, 255, 256};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sorts=%d", sorts));
    void'($urandom(seed));
    repeat (4) step();
    rst = 1'b0;
    step();
    // every listed size in every order, then random sizes and orders
    foreach (sizes[s]) begin
      for (int shape = 0; shape < 6; shape++) begin
        sort_bucket(sizes[s], shape);
      end
    end
    for (int i = 0; i < sorts; i++) begin
      sort_bucket($urandom_range(256), $urandom_range(5));
    end
    if (failures == 0) begin
      $display("SORT BENCH PASS: %0d buckets, %0d entries", sizes.size() * 6 + sorts, sorted_entries);
    end else begin
      $display("SORT BENCH FAIL: %0d misplaced entries", failures);
    end
    $finish;
  end

endmodule
