// Sort rate check, bound into every frc_lane_sort
// A sort of n entries, n of 2 or more, runs max(2, ceil(log2 n)) merge passes, each of which writes n entries.
// A pass ends within ceil(4n/3) + 6 cycles, counted from the start or from the cycle after the previous pass's
// last write: a run read alone gives three entries in four cycles, and the 6 covers the read latency and the
// turn between passes (doc/specification.rst, Sort merge). Any miss prints a SORT RATE FAIL line and $error.
module frc_sort_rate_check (
  input logic       clk,
  input logic       rst,
  input logic       start,
  input logic [8:0] count,
  input logic       write_enable,
  input logic       finished
);

  localparam int SLACK = 6;

  bit active;
  int n;
  int passes;
  int pass;
  int writes;
  int cycles;
  int worst_excess;

  function automatic int passes_for(input int entries);
    int p;
    p = 2;
    while ((1 << p) < entries) begin
      p++;
    end
    return p;
  endfunction

  function automatic int pass_bound(input int entries);
    return (4 * entries + 2) / 3 + SLACK;
  endfunction

  initial begin
    active = 1'b0;
    worst_excess = -1000;
  end

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= count > 9'd1;
      n <= int'(count);
      passes <= passes_for(int'(count));
      pass <= 0;
      writes <= 0;
      cycles <= 0;
    end else if (active) begin
      if (write_enable) begin
        if (writes + 1 == n) begin
          if (cycles + 1 - (pass_bound(n) - SLACK) > worst_excess) begin
            worst_excess <= cycles + 1 - (pass_bound(n) - SLACK);
          end
          pass <= pass + 1;
          writes <= 0;
          cycles <= 0;
        end else begin
          writes <= writes + 1;
          cycles <= cycles + 1;
        end
      end else begin
        cycles <= cycles + 1;
      end
      if (cycles + 1 > pass_bound(n)) begin
        $display("SORT RATE FAIL: %m: pass %0d of %0d entries not written within %0d cycles (%0d written)",
                 pass + 1, n, pass_bound(n), writes);
        $error("sort pass over its cycle bound");
        active <= 1'b0;
      end
      if (finished) begin
        active <= 1'b0;
        if (pass != passes) begin
          $display("SORT RATE FAIL: %m: %0d entries sorted in %0d passes, not %0d", n, pass, passes);
          $error("sort pass count");
        end
      end
    end
  end

  // the worst pass against its bound, for the run's report
  final begin
    if (worst_excess > -1000) begin
      $display("sort rate: longest pass ceil(4n/3) %s %0d cycles, bound ceil(4n/3) + %0d, in %m",
               worst_excess < 0 ? "-" : "+", worst_excess < 0 ? -worst_excess : worst_excess, SLACK);
    end
  end

endmodule

bind frc_lane_sort frc_sort_rate_check u_rate_check (
  .clk(clk),
  .rst(rst),
  .start(start),
  .count(count),
  .write_enable(write_enable),
  .finished(finished)
);
