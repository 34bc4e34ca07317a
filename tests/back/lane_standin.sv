// Behavioural lane for the back-end bench, playing back the scripted passes
module frc_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               swath_clear,
  input  logic               edge_order,
  input  logic               load_valid,
  input  logic [127:0]       load_entry,
  output logic               load_overflow,
  input  logic               sort_start,
  output logic               sort_done,
  input  logic               row_start,
  input  logic [12:0]        row_y,
  input  logic signed [11:0] row_winding,
  output logic               row_done,
  output logic signed [11:0] row_strip_sum,
  output logic               row_table_empty,
  output logic               row_bucket_empty,
  output logic [12:0]        row_next_start,
  output logic [7:0]         row_extra_passes,
  output logic               row_error,
  output logic               rec_valid,
  input  logic               rec_ready,
  output logic [127:0]       rec_data
);

  import back_script_pkg::*;

  int           held;
  logic         overflow_q;
  int           sort_wait;
  int           row_wait;
  int           pass_index;
  int           emit_left;
  int           serial;
  logic [127:0] queue [$];
  bit           swath_active;

  assign load_overflow = overflow_q;

  always @(posedge clk) begin
    if (rst) begin
      held <= 0;
      overflow_q <= 1'b0;
      sort_wait <= 0;
      row_wait <= 0;
      pass_index <= 0;
      emit_left <= 0;
      serial <= 0;
      queue.delete();
      swath_active <= 1'b0;
      sort_done <= 1'b0;
      row_done <= 1'b0;
      row_error <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      sort_done <= 1'b0;
      row_done <= 1'b0;

      // Load
      overflow_q <= load_valid && (held >= 256);
      if (load_valid) begin
        swath_active <= 1'b1;
        if (held < 256) begin
          held <= held + 1;
        end
        if (load_entry[97:90] != 8'd0) begin
          fail($sformatf("lane %0d: piece arrives with an arrival number", LANE));
        end
      end

      // Sort
      if (sort_start) begin
        sort_wait <= sort_delay[LANE];
        swath_active <= 1'b1;
        row_bucket_empty <= 1'bx;
        row_next_start <= 13'bx;
      end else if (sort_wait > 1) begin
        sort_wait <= sort_wait - 1;
      end else if (sort_wait == 1) begin
        sort_wait <= 0;
        sort_done <= 1'b1;
        row_bucket_empty <= sort_bucket_empty[LANE];
        row_next_start <= 13'(sort_next_start[LANE]);
      end

      // Sweep pass
      if (row_start) begin
        if (pass_index >= row_y_expected.size()) begin
          fail($sformatf("lane %0d: row_start beyond the script (row %0d)", LANE, row_y));
        end else begin
          if (row_y !== 13'(row_y_expected[pass_index])) begin
            fail($sformatf("lane %0d pass %0d: row_y %0d, expected %0d", LANE, pass_index, row_y, row_y_expected[pass_index]));
          end
          if (row_winding !== 12'(winding_expected[pass_index * LANES + LANE])) begin
            fail($sformatf("lane %0d pass %0d: row_winding %0d, expected %0d", LANE, pass_index, row_winding, winding_expected[pass_index * LANES + LANE]));
          end
          row_wait <= passes[pass_index * LANES + LANE].delay;
          emit_left <= passes[pass_index * LANES + LANE].records;
        end
        // Outputs are meaningless during a pass, and the control must not look at them.
        row_strip_sum <= 12'bx;
        row_table_empty <= 1'bx;
        row_bucket_empty <= 1'bx;
        row_next_start <= 13'bx;
        row_extra_passes <= 8'bx;
        row_error <= 1'b0;
      end else if (row_wait > 1) begin
        row_wait <= row_wait - 1;
      end else if (row_wait == 1) begin
        row_wait <= 0;
        row_done <= 1'b1;
        row_strip_sum <= 12'(passes[pass_index * LANES + LANE].strip_sum);
        row_table_empty <= passes[pass_index * LANES + LANE].table_empty;
        row_bucket_empty <= passes[pass_index * LANES + LANE].bucket_empty;
        row_next_start <= 13'(passes[pass_index * LANES + LANE].next_start);
        row_extra_passes <= 8'(passes[pass_index * LANES + LANE].extra);
        row_error <= passes[pass_index * LANES + LANE].error;
        pass_index <= pass_index + 1;
        if (emit_left != 0) begin
          fail($sformatf("lane %0d: pass ends before its records", LANE));
        end
      end

      // Records, one per cycle into an unbounded queue
      if (rec_valid && rec_ready) begin
        void'(queue.pop_front());
      end
      if (emit_left > 0 && !row_start) begin
        queue.push_back(record_word(LANE, swath_index, serial));
        serial <= serial + 1;
        emit_left <= emit_left - 1;
      end
      rec_valid <= queue.size() != 0;
      rec_data <= (queue.size() != 0) ? queue[0] : 128'bx;

      // Swath bookkeeping
      if (swath_active && (edge_order !== edge_order_expected)) begin
        fail($sformatf("lane %0d: edge_order %b during the swath", LANE, edge_order));
      end
      if (swath_clear) begin
        if (queue.size() != 0 || rec_valid) begin
          fail($sformatf("lane %0d: swath_clear with records still queued", LANE));
        end
        held <= 0;
        pass_index <= 0;
        serial <= 0;
        swath_active <= 1'b0;
      end
    end
  end

endmodule
