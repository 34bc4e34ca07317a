// Clock-domain crossings between the core and the register block.
// The counters, the status and the end-record events cross to the fabric as one
// bundle by a toggle handshake. The core loads the bundle into a hold register and
// toggles the request, then leaves it alone until the acknowledge comes back, so
// the fabric can take it whole once it sees the request change. The core starts
// the next transfer as soon as the acknowledge arrives, which keeps the fabric
// copy a few fabric cycles behind the core.
module frc_status_cdc (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [2:0]  stat_phase,
  input  logic [31:0] stat_swaths,
  input  logic [31:0] stat_edges,
  input  logic [31:0] stat_trapezoids,
  input  logic [31:0] stat_extra_passes,
  input  logic [31:0] stat_longest_scanline,
  input  logic        stat_end_valid,
  input  logic [3:0]  stat_end_code,
  input  logic [15:0] stat_end_where,
  output logic        cfg_enable,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,
  input  logic        control_enable,
  output logic        status_core_reset,
  output logic [2:0]  status_phase,
  output logic        status_error_seen,
  output logic [31:0] count_swaths,
  output logic [31:0] count_edges,
  output logic [31:0] count_trapezoids,
  output logic [31:0] count_extra_passes,
  output logic [31:0] count_longest_scanline,
  output logic        event_done,
  output logic        event_error,
  output logic [3:0]  event_code,
  output logic [15:0] event_where
);

  typedef struct packed {
    logic        error_seen;
    logic [2:0]  phase;
    logic [31:0] swaths;
    logic [31:0] edges;
    logic [31:0] trapezoids;
    logic [31:0] extra_passes;
    logic [31:0] longest_scanline;
  } status_bundle_t;

  // Fabric reset in the core domain
  logic fabric_rst_n_core;
  logic link_rst;

  frc_sync #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (fabric_rst_n),
    .q   (fabric_rst_n_core)
  );

  assign link_rst = ~fabric_rst_n_core;

  // Enable into the core
  frc_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (control_enable),
    .q   (cfg_enable)
  );

  // Core reset into the fabric domain
  logic core_rst_n_fabric;

  frc_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_fabric)
  );

  assign status_core_reset = ~core_rst_n_fabric;

  // Request and acknowledge
  logic request;
  logic acknowledge;
  logic acknowledge_core;
  logic request_open;
  logic launch;

  frc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (core_clk),
    .rst (link_rst),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  assign request_open = request ^ acknowledge_core;
  assign launch = ~request_open & ~link_rst;

  always_ff @(posedge core_clk) begin
    if (link_rst) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= ~request;
    end
  end

  // Error flag since the core reset
  logic end_error;
  logic error_seen;

  assign end_error = stat_end_valid & (stat_end_code != 4'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_seen <= 1'b0;
    end else if (end_error) begin
      error_seen <= 1'b1;
    end
  end

  // Status hold register
  // The hold keeps its last contents while the core is in reset, so the
  // register copies show the values from before the reset until it ends.
  status_bundle_t live;
  status_bundle_t hold;

  assign live.error_seen = error_seen;
  assign live.phase = stat_phase;
  assign live.swaths = stat_swaths;
  assign live.edges = stat_edges;
  assign live.trapezoids = stat_trapezoids;
  assign live.extra_passes = stat_extra_passes;
  assign live.longest_scanline = stat_longest_scanline;

  always_ff @(posedge core_clk) begin
    if (link_rst) begin
      hold <= '0;
    end else if (launch & ~core_rst) begin
      hold <= live;
    end
  end

  // End records in flight and pending
  // An end record that arrives while a transfer is open waits in the pending
  // flags for the next one. We carry only the first error of a transfer,
  // because ERROR keeps the first error and drops the rest.
  logic        hold_done;
  logic        hold_error;
  logic [3:0]  hold_code;
  logic [15:0] hold_where;
  logic        pending_done;
  logic        pending_error;
  logic [3:0]  pending_code;
  logic [15:0] pending_where;
  logic        reclaim;

  always_ff @(posedge core_clk) begin
    if (link_rst) begin
      hold_done <= 1'b0;
      hold_error <= 1'b0;
    end else if (launch) begin
      hold_done <= pending_done | stat_end_valid;
      hold_error <= pending_error | end_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (launch) begin
      if (pending_error) begin
        hold_code <= pending_code;
        hold_where <= pending_where;
      end else begin
        hold_code <= stat_end_code;
        hold_where <= stat_end_where;
      end
    end
  end

  // A fabric reset can cut off a transfer before the fabric has taken it, so
  // we put its events back into the pending flags and send them after the
  // reset. An end record taken just before the reset can therefore set IRQ
  // once more after it.
  assign reclaim = link_rst & request_open;

  // The pending flags outlive a reset of either domain alone and are cleared
  // only while both resets are asserted, as at power-up.
  logic full_rst;

  assign full_rst = core_rst & link_rst;

  always_ff @(posedge core_clk) begin
    if (full_rst | launch) begin
      pending_done <= 1'b0;
      pending_error <= 1'b0;
    end else begin
      pending_done <= pending_done | stat_end_valid | (reclaim & hold_done);
      pending_error <= pending_error | end_error | (reclaim & hold_error);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reclaim & hold_error) begin
      pending_code <= hold_code;
      pending_where <= hold_where;
    end else if (~launch & ~pending_error & end_error) begin
      pending_code <= stat_end_code;
      pending_where <= stat_end_where;
    end
  end

  // Fabric side of the handshake
  logic           fabric_rst;
  logic           request_fabric;
  logic           capture;
  status_bundle_t snapshot;

  assign fabric_rst = ~fabric_rst_n;

  frc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (request),
    .q   (request_fabric)
  );

  assign capture = request_fabric ^ acknowledge;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_fabric;
    end
  end

  // The hold register is stable from the request toggle to the acknowledge,
  // so these loads are multicycle paths from core_clk.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      snapshot <= '0;
    end else if (capture) begin
      snapshot <= hold;
    end
  end

  assign event_done = capture & hold_done;
  assign event_error = capture & hold_error;
  assign event_code = hold_code;
  assign event_where = hold_where;

  // Register copies
  assign status_phase = snapshot.phase;
  assign status_error_seen = snapshot.error_seen;
  assign count_swaths = snapshot.swaths;
  assign count_edges = snapshot.edges;
  assign count_trapezoids = snapshot.trapezoids;
  assign count_extra_passes = snapshot.extra_passes;
  assign count_longest_scanline = snapshot.longest_scanline;

endmodule
