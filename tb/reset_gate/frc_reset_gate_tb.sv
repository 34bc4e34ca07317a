// Core reset through the gated register banks
`timescale 1ns/1ps

module frc_reset_gate_tb;

  import frc_tb_pkg::*;
  import frc_reset_gate_pkg::*;

  frc_tb_if tb ();

  wire core_clk   = tb.core_clk;
  wire fabric_clk = tb.fabric_clk;

  ocarina_frc dut (
    .core_clk      (core_clk),
    .core_rst_n    (tb.core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (tb.fabric_rst_n),
    .shape_tdata   (tb.shape_tdata),
    .shape_tvalid  (tb.shape_tvalid),
    .shape_tlast   (tb.shape_tlast),
    .shape_tready  (tb.shape_tready),
    .trap_data     (tb.trap_data),
    .trap_valid    (tb.trap_valid),
    .trap_last     (tb.trap_last),
    .trap_ready    (tb.trap_ready),
    .ahb_hsel      (tb.ahb_hsel),
    .ahb_haddr     (tb.ahb_haddr),
    .ahb_htrans    (tb.ahb_htrans),
    .ahb_hwrite    (tb.ahb_hwrite),
    .ahb_hsize     (tb.ahb_hsize),
    .ahb_hwdata    (tb.ahb_hwdata),
    .ahb_hready    (tb.ahb_hready),
    .ahb_hrdata    (tb.ahb_hrdata),
    .ahb_hreadyout (tb.ahb_hreadyout),
    .ahb_hresp     (tb.ahb_hresp),
    .ahb_irq       (tb.ahb_irq),
    .scan_en       (tb.scan_en),
    .test_mode     (tb.test_mode),
    .scan_in       (tb.scan_in),
    .scan_out      (tb.scan_out)
  );

  frc_reset_gate_bench bench;

  // Stream handshakes
  assert property (@(negedge core_clk) disable iff (!tb.core_judge)
                   tb.trap_valid && !tb.trap_ready |=> tb.trap_valid)
    else bench.fail("trap_valid withdrawn before trap_ready");

  assert property (@(negedge core_clk) disable iff (!tb.core_judge)
                   tb.trap_valid && !tb.trap_ready |=> $stable({tb.trap_last, tb.trap_data}))
    else bench.fail("trap record changed while waiting for trap_ready");

  assert property (@(negedge core_clk) disable iff (!tb.bench_ready)
                   !$isunknown({tb.trap_valid, tb.shape_tready}))
    else bench.fail("trap_valid or shape_tready unknown");

  assert property (@(negedge core_clk) disable iff (!tb.bench_ready)
                   tb.trap_valid |-> !$isunknown({tb.trap_last, tb.trap_data}))
    else bench.fail("trap record unknown while valid");

  assert property (@(negedge core_clk) disable iff (!tb.bench_ready)
                   tb.scan_out === 16'h0000)
    else bench.fail("scan_out not low in functional mode");

  // AHB slave
  assert property (@(negedge fabric_clk) disable iff (!tb.bench_ready)
                   !$isunknown({tb.ahb_hreadyout, tb.ahb_hresp, tb.ahb_irq}))
    else bench.fail("ahb_hreadyout, ahb_hresp or ahb_irq unknown");

  assert property (@(negedge fabric_clk) disable iff (!tb.bench_ready)
                   tb.ahb_hreadyout === 1'b1)
    else bench.fail("ahb_hreadyout low");

  assert property (@(negedge fabric_clk) disable iff (!tb.bench_ready)
                   tb.ahb_hresp === 1'b0)
    else bench.fail("ahb_hresp not OKAY");

  initial begin : main
    bench = new(tb);
    bench.run();
  end

endmodule
