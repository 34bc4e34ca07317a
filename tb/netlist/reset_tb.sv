// Four-state reset of the final netlist from an unknown start
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real FABRIC_PERIOD = 5.0;
  // The fabric clock is offset so that none of its edges falls on a core edge.
  localparam real FABRIC_PHASE = 0.7;

  `include "reset_registers.svh"

  logic          core_clk = 1'b0;
  logic          fabric_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          fabric_rst_n = 1'b0;
  logic          trap_ready = 1'b1;
  wire           shape_tready;
  wire  [127:0]  trap_data;
  wire           trap_valid;
  wire           trap_last;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire           ahb_irq;
  wire  [15:0]   scan_out;

  int            core_reset_cycles = 16;
  int            fabric_reset_cycles = 4;
  int            idle_cycles = 32;
  int            checked_cycles = 32;
  int            misses;
  int            output_misses [string];
  int            register_misses;
  int            known_at_start;
  int            reset_cycles_checked;
  bit            at_start = 1'b1;

  ocarina_frc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .shape_tdata   (128'b0),
    .shape_tvalid  (1'b0),
    .shape_tlast   (1'b0),
    .shape_tready  (shape_tready),
    .trap_data     (trap_data),
    .trap_valid    (trap_valid),
    .trap_last     (trap_last),
    .trap_ready    (trap_ready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #FABRIC_PHASE;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Control outputs
  // Each must be known, and those that the interface fixes while no swath and no transfer runs must hold
  // that value.
  function automatic void expect_output(string name, logic [15:0] value, logic [15:0] idle, bit fixed);
    if ($isunknown(value) || fixed && value !== idle) begin
      if (!output_misses.exists(name)) begin
        output_misses[name] = 0;
        $display("MISS %s = %0b at %0.2f ns%s", name, value, $realtime, fixed ? $sformatf(", expected %0b", idle) : "");
      end
      output_misses[name]++;
      misses++;
    end
  endfunction

  task automatic check_outputs();
    expect_output("shape_tready", shape_tready, 'x, 0);
    expect_output("trap_valid", trap_valid, 0, 1);
    expect_output("trap_last", trap_last, 0, 1);
    expect_output("ahb_hreadyout", ahb_hreadyout, 1, 1);
    expect_output("ahb_hresp", ahb_hresp, 0, 1);
    expect_output("ahb_irq", ahb_irq, 0, 1);
    expect_output("scan_out", scan_out, 0, 1);
  endtask

  // Before the first clock edge every register must still be unknown, or the run did not start from X.
  function automatic void peek(logic qn, string name);
    if (at_start) begin
      known_at_start += !$isunknown(qn);
    end else if ($isunknown(qn)) begin
      $display("MISS register %s QN = %b", name, qn);
      register_misses++;
    end
  endfunction

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    peek_registers();
    at_start = 1'b0;
    if (known_at_start != 0) begin
      $display("RESET FAIL: %0d of %0d registers are known before any clock edge", known_at_start, REGISTERS);
      $fatal(1);
    end

    // Resets
    fork
      // Fabric reset, released just after a fabric clock edge
      begin
        repeat (fabric_reset_cycles) @(posedge fabric_clk);
        #(FABRIC_PERIOD / 5);
        fabric_rst_n = 1'b1;
      end
      // Core reset, released off any clock edge
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        #(CORE_PERIOD * 0.37);
        core_rst_n = 1'b1;
      end
      // Both streams closed in core reset, from the third edge, where the synchronized reset first acts
      begin
        repeat (3) @(posedge core_clk);
        while (!core_rst_n) begin
          @(negedge core_clk);
          if (!core_rst_n) begin
            reset_cycles_checked++;
            expect_output("shape_tready in core reset", shape_tready, 0, 1);
            expect_output("trap_valid in core reset", trap_valid, 0, 1);
          end
        end
      end
    join
    $display("resets released at %0.2f ns: core after %0d cycles, fabric after %0d cycles",
             $realtime, core_reset_cycles, fabric_reset_cycles);

    // Idle for some fabric cycles, then checked on the falling edges of the last core cycles
    // The idle time is longer than the 16 fabric cycles that the status handshake may lag.
    repeat (idle_cycles) @(posedge fabric_clk);
    repeat (checked_cycles) begin
      @(negedge core_clk);
      check_outputs();
    end
    peek_registers();

    if (misses == 0 && register_misses == 0) begin
      $display("RESET PASS: streams closed over %0d core cycles in reset, outputs known over %0d idle cycles, %0d %s",
               reset_cycles_checked, checked_cycles, REGISTERS, "registers known");
      $finish;
    end
    $display("RESET FAIL: %0d unknown or wrong outputs, %0d of %0d registers unknown",
             misses, register_misses, REGISTERS);
    $fatal(1);
  end

endmodule
