// Table entry fields and key helpers of the active-edge lane
package frc_lane_pkg;

  localparam int ENTRY_W = 128;
  localparam int KEY_W = 24;
  localparam int SORT_DEPTH = 3;

  // entry fields
  localparam int XLIM_BIT = 15;
  localparam int Q_LSB = 16;
  localparam int R_LSB = 32;
  localparam int S_LSB = 47;
  localparam int DY_LSB = 62;
  localparam int LAST_LSB = 77;
  localparam int W_BIT = 89;
  localparam int ARRIVAL_LSB = 90;
  localparam int ROLE_LSB = 98;
  localparam int TOP_X_LSB = 100;
  localparam int LINK_LSB = 113;
  localparam int X_HIGH_LSB = 125;

  localparam logic [1:0] ROLE_NONE = 2'd0;
  localparam logic [1:0] ROLE_LEFT = 2'd1;
  localparam logic [1:0] ROLE_RIGHT = 2'd2;

  // x is 17-bit two's complement, bits 14:0 at the bottom of the entry and bits 16:15 at X_HIGH_LSB. Only a
  // bottom corner off the strip reads the high bits.

  // A key carries key x + 1, so that -1 to 16384 fits 15 unsigned bits as 0 to 16385.
  // Key layout: [23:9] key x + 1, [8] leaving, [7:0] arrival.
  localparam logic [14:0] KEY_X_WEST = 15'd0;
  localparam logic [14:0] KEY_X_EAST = 15'd16385;

  function automatic logic [14:0] key_x(input logic [ENTRY_W-1:0] entry);
    if (entry[XLIM_BIT]) begin
      return entry[Q_LSB + 15] ? KEY_X_WEST : KEY_X_EAST;
    end
    return entry[14:0] + 15'd1;
  endfunction

  function automatic logic [KEY_W-1:0] entry_key(input logic [ENTRY_W-1:0] entry);
    return {key_x(entry), entry[W_BIT], entry[ARRIVAL_LSB +: 8]};
  endfunction

endpackage
