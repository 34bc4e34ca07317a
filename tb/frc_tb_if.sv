// Clocks, pins and cycle counts of the ocarina_frc testbench
`timescale 1ns/1ps

interface frc_tb_if;

  localparam real FABRIC_PERIOD_NS = 5.0;
  localparam real FABRIC_APPLY_NS  = 1.5;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [127:0] shape_tdata;
  logic         shape_tvalid;
  logic         shape_tlast;
  logic         shape_tready;
  logic [127:0] trap_data;
  logic         trap_valid;
  logic         trap_last;
  logic         trap_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Inputs as the bench sets them. The bench never writes a pin itself: a
  // write through a virtual interface does not reliably wake the logic
  // behind the pin in Verilator 5.046, so the processes below copy these
  // values to the pins at a fixed time after each clock edge.
  logic [127:0] shape_tdata_next;
  logic         shape_tvalid_next;
  logic         shape_tlast_next;
  logic         trap_ready_next;
  logic         ahb_hsel_next;
  logic [11:0]  ahb_haddr_next;
  logic [1:0]   ahb_htrans_next;
  logic         ahb_hwrite_next;
  logic [2:0]   ahb_hsize_next;
  logic [31:0]  ahb_hwdata_next;
  logic         ahb_hready_next;
  logic         core_rst_n_next;
  logic         fabric_rst_n_next;
  real          core_rst_n_delay_ns;
  real          fabric_rst_n_delay_ns;

  real    core_period_ns;
  bit     bench_ready;
  longint core_cycle_count;
  longint fabric_cycle_count;
  int     core_edges_since_fall;
  int     core_edges_since_rise;

  // Quiet inputs and both resets asserted from time 0
  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    shape_tdata = '0;
    shape_tvalid = 1'b0;
    shape_tlast = 1'b0;
    trap_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    shape_tdata_next = '0;
    shape_tvalid_next = 1'b0;
    shape_tlast_next = 1'b0;
    trap_ready_next = 1'b0;
    ahb_hsel_next = 1'b0;
    ahb_haddr_next = '0;
    ahb_htrans_next = 2'b00;
    ahb_hwrite_next = 1'b0;
    ahb_hsize_next = 3'b010;
    ahb_hwdata_next = '0;
    ahb_hready_next = 1'b1;
    core_rst_n_next = 1'b0;
    fabric_rst_n_next = 1'b0;
    core_rst_n_delay_ns = 0.0;
    fabric_rst_n_delay_ns = 0.0;
    bench_ready = 0;
    core_cycle_count = 0;
    fabric_cycle_count = 0;
    core_edges_since_fall = 0;
    core_edges_since_rise = 0;
  end

  // Clocks
  initial begin : core_clock
    string text;
    core_period_ns = 1.25;
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The fabric clock is exactly four core periods, so only its phase makes
  // the crossings asynchronous. The phase moves with the seed and keeps at
  // least 40 ps from every core edge.
  initial begin : fabric_clock
    string text;
    int    seed;
    int    half_core_ps;
    int    phase_ps;
    real   period_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    half_core_ps = int'(period_ns * 500.0);
    phase_ps = 1381 + ((seed * 7919) % 2500 + 2500) % 2500;
    while (phase_ps % half_core_ps < 40 || phase_ps % half_core_ps > half_core_ps - 40)
      phase_ps += 53;
    fabric_clk = 1'b0;
    #(real'(phase_ps) / 1000.0);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // Pins follow the bench 0.3 core periods or 1.5 ns after each edge
  always @(posedge core_clk) begin
    #(core_period_ns * 0.3);
    shape_tdata  = shape_tdata_next;
    shape_tvalid = shape_tvalid_next;
    shape_tlast  = shape_tlast_next;
    trap_ready   = trap_ready_next;
  end

  always @(posedge fabric_clk) begin
    #(FABRIC_APPLY_NS);
    ahb_hsel   = ahb_hsel_next;
    ahb_haddr  = ahb_haddr_next;
    ahb_htrans = ahb_htrans_next;
    ahb_hwrite = ahb_hwrite_next;
    ahb_hsize  = ahb_hsize_next;
    ahb_hwdata = ahb_hwdata_next;
    ahb_hready = ahb_hready_next;
  end

  // A reset pin changes after its own extra delay, so it can fall anywhere in
  // the cycle
  always @(posedge core_clk) begin
    #(core_period_ns * 0.3);
    if (core_rst_n !== core_rst_n_next) begin
      #(core_rst_n_delay_ns);
      core_rst_n = core_rst_n_next;
    end
  end

  always @(posedge fabric_clk) begin
    #(FABRIC_APPLY_NS);
    if (fabric_rst_n !== fabric_rst_n_next) begin
      #(fabric_rst_n_delay_ns);
      fabric_rst_n = fabric_rst_n_next;
    end
  end

  // Cycle and reset edge counts
  always @(posedge core_clk) begin
    core_cycle_count++;
    if (!core_rst_n) begin
      if (core_edges_since_fall < 1000)
        core_edges_since_fall++;
    end else begin
      if (core_edges_since_rise < 1000)
        core_edges_since_rise++;
    end
  end

  always @(negedge core_rst_n)
    core_edges_since_fall = 0;

  always @(posedge core_rst_n)
    core_edges_since_rise = 0;

  always @(posedge fabric_clk)
    fabric_cycle_count++;

  // The core is in reset from the second core_clk edge after the pin falls
  // until the second edge after it rises
  function automatic bit core_in_reset();
    if (!core_rst_n)
      return core_edges_since_fall >= 2;
    return core_edges_since_rise < 2;
  endfunction

  wire core_judge = bench_ready && core_rst_n && core_edges_since_rise >= 3;

endinterface
