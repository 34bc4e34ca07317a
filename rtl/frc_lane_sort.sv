// Merge sort of the bucket, with tables A and B as ping-pong buffers.
// Pass i merges runs of 2^i entries from one memory into another, reading the two runs of each
// pair as two address streams and writing the merged entries in order. There are ceil(log2 n)
// passes, at least two, so that the first reads the bucket and the last writes it.
module frc_lane_sort
  import frc_lane_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [8:0]         count,
  input  logic               edge_order,
  input  logic [ENTRY_W-1:0] bucket_data,
  input  logic [ENTRY_W-1:0] table_a_data,
  input  logic [ENTRY_W-1:0] table_b_data,
  output logic [2:0]         read_select,
  output logic               read_enable,
  output logic [7:0]         read_address,
  output logic [2:0]         write_select,
  output logic               write_enable,
  output logic [7:0]         write_address,
  output logic [ENTRY_W-1:0] write_data,
  output logic               finished
);

  localparam logic [2:0] MEM_BUCKET = 3'b001;
  localparam logic [2:0] MEM_A = 3'b010;
  localparam logic [2:0] MEM_B = 3'b100;

  logic [3:0] pass;
  logic [3:0] last_pass;
  logic [8:0] width;
  logic merging;
  logic pass_start;

  // passes: ceil(log2 n), at least two
  logic [3:0] passes_needed;

  always_comb begin
    passes_needed = 4'd2;
    for (int p = 2; p <= 8; p++) begin
      if (count > (9'd1 << (p - 1))) begin
        passes_needed = 4'(p);
      end
    end
  end

  // two address streams: first runs have bit i of the address clear, second runs have it set
  logic [9:0] first_address;
  logic [9:0] second_address;
  logic [9:0] first_step;
  logic [9:0] second_step;
  logic first_more;
  logic second_more;

  assign first_step = (((first_address + 10'd1) & {1'b0, width}) != 10'd0) ? first_address + 10'd1 + {1'b0, width} : first_address + 10'd1;
  assign second_step = (((second_address + 10'd1) & {1'b0, width}) == 10'd0) ? second_address + 10'd1 + {1'b0, width} : second_address + 10'd1;
  assign first_more = first_address < {1'b0, count};
  assign second_more = second_address < {1'b0, count};

  // reads in flight: issued last cycle, and in the capture register now
  logic issue_valid;
  logic issue_side;
  logic capture_valid;
  logic capture_side;
  logic [2:0] level_first;
  logic [2:0] level_second;
  logic [2:0] fill_first;
  logic [2:0] fill_second;
  logic read_first;
  logic read_second;

  assign fill_first = level_first + {2'd0, issue_valid && !issue_side} + {2'd0, capture_valid && !capture_side};
  assign fill_second = level_second + {2'd0, issue_valid && issue_side} + {2'd0, capture_valid && capture_side};
  assign read_first = merging && first_more && fill_first < 3'(SORT_DEPTH) && (!second_more || fill_second >= 3'(SORT_DEPTH) || fill_first <= fill_second);
  assign read_second = merging && !read_first && second_more && fill_second < 3'(SORT_DEPTH);

  assign read_enable = read_first || read_second;
  assign read_address = read_first ? first_address[7:0] : second_address[7:0];

  // merge
  logic [ENTRY_W-1:0] source_data;
  logic merge_valid;
  logic [ENTRY_W-1:0] merge_entry;
  logic merge_done;

  always_comb begin
    source_data = bucket_data;
    if (read_select == MEM_A) begin
      source_data = table_a_data;
    end else if (read_select == MEM_B) begin
      source_data = table_b_data;
    end
  end

  frc_sort_merge u_merge (
    .clk(clk),
    .rst(rst),
    .start(pass_start),
    .count(count),
    .width(width),
    .edge_order(edge_order),
    .in_valid(capture_valid),
    .in_side(capture_side),
    .in_entry(source_data),
    .level_first(level_first),
    .level_second(level_second),
    .out_valid(merge_valid),
    .out_entry(merge_entry),
    .done(merge_done)
  );

  assign write_enable = merge_valid;
  assign write_data = merge_entry;

  // pass sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      merging <= 1'b0;
      pass_start <= 1'b0;
      finished <= 1'b0;
      issue_valid <= 1'b0;
      capture_valid <= 1'b0;
      read_select <= MEM_BUCKET;
      write_select <= MEM_A;
    end else begin
      pass_start <= 1'b0;
      finished <= 1'b0;
      issue_valid <= read_enable;
      capture_valid <= issue_valid;
      if (start) begin
        pass <= 4'd0;
        last_pass <= passes_needed - 4'd1;
        width <= 9'd1;
        first_address <= 10'd0;
        second_address <= 10'd1;
        write_address <= 8'd0;
        read_select <= MEM_BUCKET;
        write_select <= passes_needed == 4'd1 ? MEM_BUCKET : MEM_A;
        merging <= count > 9'd1;
        pass_start <= count > 9'd1;
        finished <= count <= 9'd1;
      end else if (merging && !pass_start && merge_done) begin
        if (pass == last_pass) begin
          merging <= 1'b0;
          finished <= 1'b1;
        end else begin
          pass <= pass + 4'd1;
          width <= {width[7:0], 1'b0};
          first_address <= 10'd0;
          second_address <= {width, 1'b0};
          write_address <= 8'd0;
          read_select <= write_select;
          if (pass + 4'd1 == last_pass) begin
            write_select <= MEM_BUCKET;
          end else begin
            write_select <= write_select == MEM_A ? MEM_B : MEM_A;
          end
          pass_start <= 1'b1;
        end
      end else begin
        if (read_first) begin
          first_address <= first_step;
        end
        if (read_second) begin
          second_address <= second_step;
        end
        if (merge_valid) begin
          write_address <= write_address + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_side <= read_second;
    capture_side <= issue_side;
  end

endmodule
