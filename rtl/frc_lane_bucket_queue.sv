// Prefetch queue of new pieces from the sorted bucket
module frc_lane_bucket_queue
  import frc_lane_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               restart,
  input  logic [8:0]         count,
  input  logic               enable,
  input  logic [ENTRY_W-1:0] captured,
  input  logic [12:0]        row,
  input  logic               pop,
  output logic               read_enable,
  output logic [7:0]         read_address,
  output logic [ENTRY_W-1:0] head_entry,
  output logic [KEY_W-1:0]   head_key,
  output logic [11:0]        head_start,
  output logic               eligible,
  output logic               row_finished,
  output logic               exhausted,
  output logic               settled
);

  localparam int DEPTH = 4;

  logic [ENTRY_W-1:0] data [DEPTH];
  logic [KEY_W-1:0] key [DEPTH];
  logic [2:0] fill;
  logic [8:0] next_read;
  logic issue_valid;
  logic capture_valid;

  logic [2:0] level;

  assign level = fill + {2'd0, issue_valid} + {2'd0, capture_valid};
  assign read_enable = enable && !restart && next_read != count && level < 3'd4;
  assign read_address = next_read[7:0];

  logic head_valid;

  assign head_valid = fill != 3'd0;
  assign head_entry = data[0];
  assign head_key = key[0];
  assign head_start = data[0][LINK_LSB +: 12];
  assign eligible = head_valid && {1'b0, head_start} == row;
  assign exhausted = !head_valid && !issue_valid && !capture_valid && next_read == count;
  assign row_finished = exhausted || (head_valid && !eligible);
  assign settled = head_valid || exhausted;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fill <= '0;
      next_read <= '0;
      issue_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      fill <= fill - {2'd0, pop} + {2'd0, capture_valid};
      next_read <= next_read + {8'd0, read_enable};
      issue_valid <= read_enable;
      capture_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        data[i] <= data[i + 1];
        key[i] <= key[i + 1];
      end
      if (capture_valid && i == int'(fill) - int'(pop)) begin
        data[i] <= captured;
        key[i] <= entry_key(captured);
      end
    end
  end

endmodule
