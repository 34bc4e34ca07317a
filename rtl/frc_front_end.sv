// Front end: shape receiver, reference expander, vertex transformer and edge builder
module frc_front_end #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [127:0]     shape_tdata,
  input  logic             shape_tvalid,
  input  logic             shape_tlast,
  output logic             shape_tready,

  output logic             edge_valid,
  input  logic             edge_ready,
  output logic [127:0]     edge_entry,
  output logic [LANES-1:0] edge_lanes,
  output logic [15:0]      edge_beat,

  output logic             swath_start,
  output logic [15:0]      swath_number,
  output logic [12:0]      swath_height,
  output logic             load_done,
  output logic             load_error,
  output logic [3:0]       load_error_code,
  output logic [15:0]      load_error_where,

  input  logic             header_enable,
  input  logic             abort,
  // The lanes apply the edge order, so pieces leave alike in both revisions
  input  logic             edge_order
);

  logic data_clk;
  logic busy;
  logic swath_clear;
  logic load_end;

  // Datapath registers stop between loads
  frc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // Receiver
  logic        rx_valid;
  logic        rx_ready;
  logic [2:0]  rx_kind;
  logic [29:0] rx_x0;
  logic [29:0] rx_y0;
  logic [29:0] rx_x1;
  logic [29:0] rx_y1;
  logic        rx_pair;
  logic        rx_last;
  logic [15:0] rx_beat;
  logic [29:0] origin_x;
  logic [29:0] origin_y;

  frc_shape_rx u_rx (
    .clk              (clk),
    .data_clk         (data_clk),
    .rst              (rst),
    .shape_tdata      (shape_tdata),
    .shape_tvalid     (shape_tvalid),
    .shape_tlast      (shape_tlast),
    .shape_tready     (shape_tready),
    .header_enable    (header_enable),
    .abort            (abort),
    .load_error       (load_error),
    .load_end         (load_end),
    .swath_start      (swath_start),
    .swath_number     (swath_number),
    .swath_height     (swath_height),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .load_done        (load_done),
    .swath_clear      (swath_clear),
    .busy             (busy),
    .item_valid       (rx_valid),
    .item_ready       (rx_ready),
    .item_kind        (rx_kind),
    .item_x0          (rx_x0),
    .item_y0          (rx_y0),
    .item_x1          (rx_x1),
    .item_y1          (rx_y1),
    .item_pair        (rx_pair),
    .item_last        (rx_last),
    .item_beat        (rx_beat)
  );

  // Expander
  logic [2:0]  orientation;
  logic [29:0] offset_x;
  logic [29:0] offset_y;
  logic        ex_valid;
  logic        ex_ready;
  logic [2:0]  ex_kind;
  logic [29:0] ex_x0;
  logic [29:0] ex_y0;
  logic [29:0] ex_x1;
  logic [29:0] ex_y1;
  logic        ex_pair;
  logic        ex_last;
  logic [15:0] ex_beat;
  logic [1:0]  ex_code;

  frc_ref_expander u_expander (
    .clk              (clk),
    .data_clk         (data_clk),
    .rst              (rst),
    .swath_clear      (swath_clear),
    .item_valid       (rx_valid),
    .item_ready       (rx_ready),
    .item_kind        (rx_kind),
    .item_x0          (rx_x0),
    .item_y0          (rx_y0),
    .item_x1          (rx_x1),
    .item_y1          (rx_y1),
    .item_pair        (rx_pair),
    .item_last        (rx_last),
    .item_beat        (rx_beat),
    .orientation      (orientation),
    .offset_x         (offset_x),
    .offset_y         (offset_y),
    .out_valid        (ex_valid),
    .out_ready        (ex_ready),
    .out_kind         (ex_kind),
    .out_x0           (ex_x0),
    .out_y0           (ex_y0),
    .out_x1           (ex_x1),
    .out_y1           (ex_y1),
    .out_pair         (ex_pair),
    .out_last         (ex_last),
    .out_beat         (ex_beat),
    .out_code         (ex_code)
  );

  // Transformer and staging
  logic             read_enable;
  logic             read_buffer;
  logic [7:0]       read_address;
  logic [1:0][63:0] stage_rdata;
  logic [1:0]       slot_full;
  logic [1:0]       slot_token;
  logic [1:0][7:0]  slot_count;
  logic [1:0][15:0] slot_beat;
  logic [1:0][1:0]  slot_code;
  logic [1:0]       slot_negate;
  logic             slot_release;
  logic             slot_release_index;

  frc_vertex_xform u_xform (
    .clk                (clk),
    .data_clk           (data_clk),
    .rst                (rst),
    .swath_clear        (swath_clear),
    .origin_x           (origin_x),
    .origin_y           (origin_y),
    .orientation        (orientation),
    .offset_x           (offset_x),
    .offset_y           (offset_y),
    .item_valid         (ex_valid),
    .item_ready         (ex_ready),
    .item_kind          (ex_kind),
    .item_x0            (ex_x0),
    .item_y0            (ex_y0),
    .item_x1            (ex_x1),
    .item_y1            (ex_y1),
    .item_pair          (ex_pair),
    .item_last          (ex_last),
    .item_beat          (ex_beat),
    .item_code          (ex_code),
    .read_enable        (read_enable),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .stage_rdata        (stage_rdata),
    .slot_full          (slot_full),
    .slot_token         (slot_token),
    .slot_count         (slot_count),
    .slot_beat          (slot_beat),
    .slot_code          (slot_code),
    .slot_negate        (slot_negate),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index)
  );

  // Edge builder
  frc_edge_builder #(
    .LANES (LANES)
  ) u_builder (
    .clk                (clk),
    .data_clk           (data_clk),
    .rst                (rst),
    .clear              (swath_clear),
    .abort              (abort),
    .swath_height       (swath_height),
    .slot_full          (slot_full),
    .slot_token         (slot_token),
    .slot_count         (slot_count),
    .slot_beat          (slot_beat),
    .slot_code          (slot_code),
    .slot_negate        (slot_negate),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .read_enable        (read_enable),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .stage_rdata        (stage_rdata),
    .edge_valid         (edge_valid),
    .edge_ready         (edge_ready),
    .edge_entry         (edge_entry),
    .edge_lanes         (edge_lanes),
    .edge_beat          (edge_beat),
    .load_error         (load_error),
    .load_error_code    (load_error_code),
    .load_error_where   (load_error_where),
    .load_end           (load_end)
  );

endmodule
