// Scripted lane responses shared by the bench and the lane stand-ins
package back_script_pkg;

`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 4;
`endif

  typedef struct {
    int delay;
    bit table_empty;
    bit bucket_empty;
    int next_start;
    int strip_sum;
    int extra;
    bit error;
    int records;
  } pass_t;

  // Current swath, one entry per lane and pass at pass * LANES + lane. The
  // queues are flat because an array of queues per lane read back wrong
  // entries in Verilator 5.046 with 3 or 5 lanes.
  pass_t passes [$];
  int    winding_expected [$];
  int    row_y_expected [$];
  int    sort_delay [LANES];
  bit    sort_bucket_empty [LANES];
  int    sort_next_start [LANES];
  int    swath_index;
  bit    edge_order_expected;

  int failures;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0t %s", $time, message);
  endfunction

  // Recognisable record contents, so order and data can be checked together
  function automatic logic [127:0] record_word(int lane, int swath, int serial);
    logic [31:0] mix;
    mix = 32'(serial) * 32'h9e3779b1 ^ 32'(swath) * 32'h85ebca6b ^ 32'(lane) * 32'hc2b2ae35;
    return {4'h1, 3'(lane), 16'(swath), 16'(serial), 25'd0, mix, ~mix};
  endfunction

endpackage
