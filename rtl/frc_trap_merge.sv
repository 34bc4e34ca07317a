// Output merge: lane records and end records into the trapezoid port
//
// We take the lanes round-robin into a staging register and write it into a
// 512-entry queue held in two single-port macros, even addresses in one and
// odd in the other. A read has priority over the write when both want the
// same macro, so the output side never loses a cycle to the input side. Read
// data are captured in a flop and pass a two-entry skid buffer into the
// output register, which loads whenever trap_ready is high or it is empty.
module frc_trap_merge #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [LANES-1:0]       rec_valid,
  output logic [LANES-1:0]       rec_ready,
  input  logic [LANES-1:0][127:0] rec_data,

  input  logic                   end_request,
  output logic                   end_accept,
  input  logic [15:0]            end_number,
  input  logic [3:0]             end_code,
  input  logic [15:0]            end_where,

  output logic [127:0]           trap_data,
  output logic                   trap_valid,
  output logic                   trap_last,
  input  logic                   trap_ready,

  output logic                   sent_trapezoid,
  output logic                   sent_end,
  output logic [3:0]             sent_code,
  output logic [15:0]            sent_where
);

  localparam logic [3:0] TYPE_END = 4'd2;

  // Round-robin pick
  logic [LANES-1:0] last_grant;
  logic [LANES-1:0] above_last;
  logic [LANES-1:0] valid_above;
  logic [LANES-1:0] grant;
  logic             any_valid;

  assign above_last = ~((last_grant << 1) - 1'b1);
  assign valid_above = rec_valid & above_last;
  assign any_valid = |rec_valid;

  always_comb begin
    if (|valid_above) begin
      grant = valid_above & (~valid_above + 1'b1);
    end else begin
      grant = rec_valid & (~rec_valid + 1'b1);
    end
  end

  logic [127:0] lane_record;

  always_comb begin
    lane_record = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_record = lane_record | ({128{grant[lane]}} & rec_data[lane]);
    end
  end

  // Queue pointers
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic       queue_empty;
  logic       queue_full;

  assign queue_empty = write_pointer == read_pointer;
  assign queue_full = (write_pointer[8:0] == read_pointer[8:0]) && (write_pointer[9] != read_pointer[9]);

  // Skid accounting
  // The skid learns one cycle late that the output register took its head,
  // because trap_ready may only drive that register's enable. We rebuild the
  // current fill from the registered enable before using it.
  logic         output_load;
  logic         output_load_q;
  logic         read_pending;
  logic         read_bank_q;
  logic         capture_valid;
  logic [127:0] capture_data;
  logic [127:0] skid_data [2];
  logic         skid_head;
  logic [1:0]   skid_count;

  logic         taken;
  logic         pop_skid;
  logic         pop_capture;
  logic [1:0]   skid_fill;
  logic         skid_first;
  logic         capture_held;
  logic [1:0]   held;
  logic         read_issue;

  assign taken = output_load_q & trap_valid;
  assign pop_skid = taken && (skid_count != 2'd0);
  assign pop_capture = taken && (skid_count == 2'd0);
  assign skid_fill = skid_count - {1'b0, pop_skid};
  assign skid_first = skid_head ^ pop_skid;
  assign capture_held = capture_valid & ~pop_capture;
  assign held = skid_fill + {1'b0, capture_held} + {1'b0, read_pending};
  assign read_issue = !queue_empty && (held < 2'd3);

  // Staging register
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_write;
  logic         stage_free;
  logic         take_lane;
  logic         take_end;
  logic [15:0]  swath_records;

  assign stage_write = stage_valid && !queue_full && !(read_issue && (read_pointer[0] == write_pointer[0]));
  assign stage_free = !stage_valid || stage_write;
  assign take_lane = stage_free && any_valid;
  assign take_end = stage_free && !any_valid && end_request;
  assign rec_ready = grant & {LANES{stage_free}};
  assign end_accept = take_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      last_grant <= LANES'(1);
      swath_records <= '0;
    end else begin
      stage_valid <= take_lane || take_end || (stage_valid && !stage_write);
      if (take_lane) begin
        last_grant <= grant;
        swath_records <= swath_records + 16'd1;
      end
      if (take_end) begin
        swath_records <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_lane) begin
      stage_data <= lane_record;
    end else if (take_end) begin
      stage_data <= {TYPE_END, end_number, end_code, end_where, swath_records, 72'd0};
    end
  end

  // Buffer macros
  logic [1:0]         bank_select;
  logic [1:0]         bank_write;
  logic [1:0][127:0]  bank_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = stage_write && (write_pointer[0] == bank);
    assign bank_select[bank] = bank_write[bank] || (read_issue && (read_pointer[0] == bank));

    frc_sram_256x128 u_buffer (
      .clk   (clk),
      .ce    (bank_select[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_write[bank] ? write_pointer[8:1] : read_pointer[8:1]),
      .wdata (stage_data),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      if (stage_write) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_pointer[0];
  end

  // Capture flop and skid entries
  // New read data always lands in the capture flop, and the record it held
  // moves to the skid tail, so the order is skid head, skid tail, capture.
  logic skid_tail;

  assign skid_tail = skid_first ^ skid_fill[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      skid_count <= '0;
      skid_head <= 1'b0;
    end else begin
      capture_valid <= read_pending || capture_held;
      skid_count <= skid_fill + {1'b0, read_pending && capture_held};
      skid_head <= skid_first;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture_data <= bank_rdata[read_bank_q];
    end
    if (read_pending && capture_held) begin
      skid_data[skid_tail] <= capture_data;
    end
  end

  // Output register
  logic         next_valid;
  logic [127:0] next_data;

  assign next_valid = (skid_fill != 2'd0) || capture_held;
  assign next_data = (skid_fill != 2'd0) ? skid_data[skid_first] : capture_data;

  // The enable also loads an empty register, so a sink that waits for
  // trap_valid before raising trap_ready still gets its record.
  assign output_load = trap_ready || !trap_valid;

  // The registers clear at the first edge in reset, so the port is gated with the reset itself to be low in
  // the first cycle of the reset too, as shape_tready is.
  logic output_valid;
  logic output_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      output_last <= 1'b0;
    end else if (output_load) begin
      output_valid <= next_valid;
      output_last <= next_valid && (next_data[127:124] == TYPE_END);
    end
  end

  assign trap_valid = output_valid && !rst;
  assign trap_last = output_last && !rst;

  always_ff @(posedge clk) begin
    if (output_load) begin
      trap_data <= next_data;
    end
  end

  // Records sent, seen one cycle later
  logic valid_q;
  logic last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_load_q <= 1'b0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      output_load_q <= output_load;
      valid_q <= trap_valid;
      last_q <= trap_last;
    end
  end

  always_ff @(posedge clk) begin
    if (trap_last) begin
      sent_code <= trap_data[107:104];
      sent_where <= trap_data[103:88];
    end
  end

  assign sent_trapezoid = output_load_q && valid_q && !last_q;
  assign sent_end = output_load_q && valid_q && last_q;

  // Protocol and queue checks
  no_bank_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(stage_write && read_issue && (read_pointer[0] == write_pointer[0])));

  skid_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (read_pending && capture_held) |-> (skid_fill < 2'd2));

  head_is_buffered: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop_capture |-> capture_valid);

  no_read_when_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_issue |-> !queue_empty);

  trap_held_until_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (trap_valid && !trap_ready) |=> (trap_valid && $stable(trap_data) && $stable(trap_last)));

  last_only_on_end: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    trap_last |-> (trap_valid && (trap_data[127:124] == TYPE_END)));

  one_lane_granted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(rec_ready));

endmodule
