// Ocarina-FRC shape expander and trapezoid fracturer
module ocarina_frc #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [127:0] shape_tdata,
  input  logic         shape_tvalid,
  input  logic         shape_tlast,
  output logic         shape_tready,

  output logic [127:0] trap_data,
  output logic         trap_valid,
  output logic         trap_last,
  input  logic         trap_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core reset
  logic core_rst;

  frc_reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  // Edge bus and swath control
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

  // Configuration and status
  logic        cfg_enable;
  logic        cfg_edge_order;
  logic [2:0]  stat_phase;
  logic [31:0] stat_swaths;
  logic [31:0] stat_edges;
  logic [31:0] stat_trapezoids;
  logic [31:0] stat_extra_passes;
  logic [31:0] stat_longest_scanline;
  logic        stat_end_valid;
  logic [3:0]  stat_end_code;
  logic [15:0] stat_end_where;

  // Edge ordering by winding belongs to the ECO revision.
  assign cfg_edge_order = 1'b0;

  frc_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .shape_tdata      (shape_tdata),
    .shape_tvalid     (shape_tvalid),
    .shape_tlast      (shape_tlast),
    .shape_tready     (shape_tready),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_entry       (edge_entry),
    .edge_lanes       (edge_lanes),
    .edge_beat        (edge_beat),
    .swath_start      (swath_start),
    .swath_number     (swath_number),
    .swath_height     (swath_height),
    .load_done        (load_done),
    .load_error       (load_error),
    .load_error_code  (load_error_code),
    .load_error_where (load_error_where),
    .header_enable    (header_enable),
    .abort            (abort),
    .edge_order       (edge_order)
  );

  frc_back_end #(
    .LANES (LANES)
  ) u_back_end (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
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

  // Register copies in the fabric domain
  logic        control_enable;
  logic        status_core_reset;
  logic [2:0]  status_phase;
  logic        status_error_seen;
  logic [31:0] count_swaths;
  logic [31:0] count_edges;
  logic [31:0] count_trapezoids;
  logic [31:0] count_extra_passes;
  logic [31:0] count_longest_scanline;
  logic        event_done;
  logic        event_error;
  logic [3:0]  event_code;
  logic [15:0] event_where;

  frc_status_cdc u_status_cdc (
    .core_clk               (core_clk),
    .core_rst               (core_rst),
    .stat_phase             (stat_phase),
    .stat_swaths            (stat_swaths),
    .stat_edges             (stat_edges),
    .stat_trapezoids        (stat_trapezoids),
    .stat_extra_passes      (stat_extra_passes),
    .stat_longest_scanline  (stat_longest_scanline),
    .stat_end_valid         (stat_end_valid),
    .stat_end_code          (stat_end_code),
    .stat_end_where         (stat_end_where),
    .cfg_enable             (cfg_enable),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .core_rst_n             (core_rst_n),
    .control_enable         (control_enable),
    .status_core_reset      (status_core_reset),
    .status_phase           (status_phase),
    .status_error_seen      (status_error_seen),
    .count_swaths           (count_swaths),
    .count_edges            (count_edges),
    .count_trapezoids       (count_trapezoids),
    .count_extra_passes     (count_extra_passes),
    .count_longest_scanline (count_longest_scanline),
    .event_done             (event_done),
    .event_error            (event_error),
    .event_code             (event_code),
    .event_where            (event_where)
  );

  frc_ahb_regs u_regs (
    .clk                    (fabric_clk),
    .rst_n                  (fabric_rst_n),
    .hsel                   (ahb_hsel),
    .haddr                  (ahb_haddr),
    .htrans                 (ahb_htrans),
    .hwrite                 (ahb_hwrite),
    .hwdata                 (ahb_hwdata),
    .hready                 (ahb_hready),
    .hrdata                 (ahb_hrdata),
    .hreadyout              (ahb_hreadyout),
    .hresp                  (ahb_hresp),
    .irq                    (ahb_irq),
    .control_enable         (control_enable),
    .status_core_reset      (status_core_reset),
    .status_phase           (status_phase),
    .status_error_seen      (status_error_seen),
    .count_swaths           (count_swaths),
    .count_edges            (count_edges),
    .count_trapezoids       (count_trapezoids),
    .count_extra_passes     (count_extra_passes),
    .count_longest_scanline (count_longest_scanline),
    .event_done             (event_done),
    .event_error            (event_error),
    .event_code             (event_code),
    .event_where            (event_where)
  );

  // Scan outputs stay low until the chains are stitched into the netlist.
  assign scan_out = '0;

endmodule
