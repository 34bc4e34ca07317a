// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int DETAILS = 4;

  `include "scan_chains.svh"

  logic                core_clk = 1'b0;
  logic                fabric_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire                 shape_tready;
  wire  [127:0]        trap_data;
  wire                 trap_valid;
  wire                 trap_last;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire                 ahb_irq;

  logic [CHAINS-1:0]   pattern [SHIFTS];
  int                  first_known [CHAINS];
  int                  stream_bits [CHAINS];
  int                  stream_good [CHAINS];
  int                  stream_inverted [CHAINS];
  int                  register_checks [CHAINS];
  int                  register_good [CHAINS];
  int                  details [CHAINS];

  ocarina_frc dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .shape_tdata   (128'b0),
    .shape_tvalid  (1'b0),
    .shape_tlast   (1'b0),
    .shape_tready  (shape_tready),
    .trap_data     (trap_data),
    .trap_valid    (trap_valid),
    .trap_last     (trap_last),
    .trap_ready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both shift clocks run in phase
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fabric_clk = ~fabric_clk;

  // Value held at a chain position after a shift
  // Every link is a QN output, so a register at an even position holds its pattern bit inverted.
  function automatic logic held(int chain, int position, int shift);
    if (shift < position) begin
      return 1'bx;
    end
    return pattern[shift - position][chain] ^ ~position[0];
  endfunction

  function automatic void miss(int chain, string text);
    if (details[chain] < DETAILS) begin
      $display("  MISS chain %0d %s", chain, text);
    end
    details[chain]++;
  endfunction

  task automatic sample(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      logic value;
      value = scan_out[chain];
      expected = held(chain, COUNT[chain] - 1, shift);
      if (first_known[chain] < 0 && !$isunknown(value)) begin
        first_known[chain] = shift;
      end
      if (!$isunknown(expected)) begin
        stream_bits[chain]++;
        if (value === expected) begin
          stream_good[chain]++;
        end else begin
          if (value === ~expected) begin
            stream_inverted[chain]++;
          end
          miss(chain, $sformatf("scan_out after shift %0d: expected %b, got %b", shift + 1, expected, value));
        end
      end
    end
  endtask

  function automatic void peek(int chain, int position, logic qn, int shift, string name);
    logic expected;
    expected = held(chain, position, shift);
    register_checks[chain]++;
    if (qn === expected) begin
      register_good[chain]++;
    end else begin
      miss(chain, $sformatf("register %0d %s after shift %0d: expected QN %b, got %b",
                            position, name, shift + 1, expected, qn));
    end
  endfunction

  initial begin
    string pattern_file;
    int failed;

    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SCAN FAIL: no +pattern file");
      $fatal(1);
    end
    $readmemh(pattern_file, pattern);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      if ($isunknown(pattern[shift])) begin
        $display("SCAN FAIL: %s holds fewer than %0d words", pattern_file, SHIFTS);
        $fatal(1);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
    end

    // Shift
    // Inputs change a quarter period after the rising edge and outputs are sampled a quarter before the next.
    scan_in = pattern[0];
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(posedge core_clk);
      #(PERIOD / 4);
      if (shift + 1 < SHIFTS) begin
        scan_in = pattern[shift + 1];
      end
      #(PERIOD / 2);
      sample(shift);
      if (shift >= LONGEST - 1 && shift < LONGEST - 1 + PEEKS) begin
        peek_registers(shift);
      end
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      string verdict;
      length = first_known[chain] + 1;
      verdict = "ok";
      if (length != COUNT[chain] || stream_good[chain] != stream_bits[chain]
          || register_good[chain] != register_checks[chain]) begin
        verdict = "MISS";
        failed++;
      end
      if (stream_bits[chain] > 0 && stream_inverted[chain] == stream_bits[chain]) begin
        verdict = "MISS inverted";
      end
      $display("chain %2d %s %4d registers: first bit after %4d shifts, stream %4d of %4d, registers %5d of %5d  %s",
               chain, CLOCK[chain], COUNT[chain], length, stream_good[chain], stream_bits[chain],
               register_good[chain], register_checks[chain], verdict);
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $fatal(1);
  end

endmodule
