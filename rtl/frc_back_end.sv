// Back end: swath control, active-edge lanes and output merge
module frc_back_end #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             cfg_enable,
  input  logic             cfg_edge_order,

  input  logic             edge_valid,
  output logic             edge_ready,
  input  logic [127:0]     edge_entry,
  input  logic [LANES-1:0] edge_lanes,
  input  logic [15:0]      edge_beat,
  input  logic             swath_start,
  input  logic [15:0]      swath_number,
  input  logic [12:0]      swath_height,
  input  logic             load_done,
  input  logic             load_error,
  input  logic [3:0]       load_error_code,
  input  logic [15:0]      load_error_where,
  output logic             header_enable,
  output logic             abort,
  output logic             edge_order,

  output logic [2:0]       stat_phase,
  output logic [31:0]      stat_swaths,
  output logic [31:0]      stat_edges,
  output logic [31:0]      stat_trapezoids,
  output logic [31:0]      stat_extra_passes,
  output logic [31:0]      stat_longest_scanline,
  output logic             stat_end_valid,
  output logic [3:0]       stat_end_code,
  output logic [15:0]      stat_end_where,

  output logic [127:0]     trap_data,
  output logic             trap_valid,
  output logic             trap_last,
  input  logic             trap_ready
);

  // Corridor stage of the edge bus
  logic             piece_valid;
  logic [127:0]     piece_entry;
  logic [LANES-1:0] piece_lanes;
  logic [15:0]      piece_beat;
  logic             load_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= edge_valid && edge_ready;
    end
  end

  always_ff @(posedge clk) begin
    piece_entry <= edge_entry;
    piece_lanes <= edge_lanes;
    piece_beat <= edge_beat;
  end

  // Lane controls
  logic                   swath_clear;
  logic [LANES-1:0]       load_valid;
  logic [LANES-1:0]       load_overflow;
  logic                   sort_start;
  logic [LANES-1:0]       sort_done;
  logic                   row_start;
  logic [12:0]            row_y;
  logic [LANES-1:0][11:0] row_winding;
  logic [LANES-1:0]       row_done;
  logic [LANES-1:0][11:0] row_strip_sum;
  logic [LANES-1:0]       row_table_empty;
  logic [LANES-1:0]       row_bucket_empty;
  logic [LANES-1:0][12:0] row_next_start;
  logic [LANES-1:0][7:0]  row_extra_passes;
  logic [LANES-1:0]       row_error;
  logic [LANES-1:0]        rec_valid;
  logic [LANES-1:0]        rec_ready;
  logic [LANES-1:0][127:0] rec_data;

  assign load_valid = piece_lanes & {LANES{piece_valid && load_enable}};

  // End record handshake
  logic        end_request;
  logic        end_accept;
  logic [15:0] end_number;
  logic [3:0]  end_code;
  logic [15:0] end_where;
  logic        sent_trapezoid;
  logic        sent_end;
  logic [3:0]  sent_code;
  logic [15:0] sent_where;

  frc_swath_ctrl #(
    .LANES (LANES)
  ) u_swath_ctrl (
    .clk                   (clk),
    .rst                   (rst),
    .cfg_enable            (cfg_enable),
    .cfg_edge_order        (cfg_edge_order),
    .swath_start           (swath_start),
    .swath_number          (swath_number),
    .load_done             (load_done),
    .load_error            (load_error),
    .load_error_code       (load_error_code),
    .load_error_where      (load_error_where),
    .header_enable         (header_enable),
    .abort                 (abort),
    .edge_order            (edge_order),
    .edge_ready            (edge_ready),
    .load_valid            (load_valid),
    .load_overflow         (load_overflow),
    .load_beat             (piece_beat),
    .load_enable           (load_enable),
    .swath_clear           (swath_clear),
    .sort_start            (sort_start),
    .sort_done             (sort_done),
    .row_start             (row_start),
    .row_y                 (row_y),
    .row_winding           (row_winding),
    .row_done              (row_done),
    .row_strip_sum         (row_strip_sum),
    .row_table_empty       (row_table_empty),
    .row_bucket_empty      (row_bucket_empty),
    .row_next_start        (row_next_start),
    .row_extra_passes      (row_extra_passes),
    .row_error             (row_error),
    .end_request           (end_request),
    .end_accept            (end_accept),
    .end_number            (end_number),
    .end_code              (end_code),
    .end_where             (end_where),
    .sent_trapezoid        (sent_trapezoid),
    .sent_end              (sent_end),
    .sent_code             (sent_code),
    .sent_where            (sent_where),
    .stat_phase            (stat_phase),
    .stat_swaths           (stat_swaths),
    .stat_edges            (stat_edges),
    .stat_trapezoids       (stat_trapezoids),
    .stat_extra_passes     (stat_extra_passes),
    .stat_longest_scanline (stat_longest_scanline),
    .stat_end_valid        (stat_end_valid),
    .stat_end_code         (stat_end_code),
    .stat_end_where        (stat_end_where)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    frc_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .swath_clear      (swath_clear),
      .edge_order       (edge_order),
      .load_valid       (load_valid[lane]),
      .load_entry       (piece_entry),
      .load_overflow    (load_overflow[lane]),
      .sort_start       (sort_start),
      .sort_done        (sort_done[lane]),
      .row_start        (row_start),
      .row_y            (row_y),
      .row_winding      (row_winding[lane]),
      .row_done         (row_done[lane]),
      .row_strip_sum    (row_strip_sum[lane]),
      .row_table_empty  (row_table_empty[lane]),
      .row_bucket_empty (row_bucket_empty[lane]),
      .row_next_start   (row_next_start[lane]),
      .row_extra_passes (row_extra_passes[lane]),
      .row_error        (row_error[lane]),
      .rec_valid        (rec_valid[lane]),
      .rec_ready        (rec_ready[lane]),
      .rec_data         (rec_data[lane])
    );
  end

  frc_trap_merge #(
    .LANES (LANES)
  ) u_trap_merge (
    .clk            (clk),
    .rst            (rst),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .end_request    (end_request),
    .end_accept     (end_accept),
    .end_number     (end_number),
    .end_code       (end_code),
    .end_where      (end_where),
    .trap_data      (trap_data),
    .trap_valid     (trap_valid),
    .trap_last      (trap_last),
    .trap_ready     (trap_ready),
    .sent_trapezoid (sent_trapezoid),
    .sent_end       (sent_end),
    .sent_code      (sent_code),
    .sent_where     (sent_where)
  );

endmodule
