// Sort order of the bucket: start scanline, then the lane key
module frc_lane_sort_compare (
  input  logic [35:0] a,
  input  logic [35:0] b,
  input  logic        edge_order,
  output logic        a_first
);

  logic key_first;

  frc_key_compare u_key (
    .a(a[23:0]),
    .b(b[23:0]),
    .edge_order(edge_order),
    .a_first(key_first)
  );

  assign a_first = a[35:24] < b[35:24] || (a[35:24] == b[35:24] && key_first);

endmodule
