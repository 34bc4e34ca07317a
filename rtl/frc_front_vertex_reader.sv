// We take the staging slots in ring order, read a polygon back vertex by
// vertex and turn an end or error slot into a token in the same stream. The
// memory does not keep its output, so every read is captured in the next
// cycle, and reads are issued only while the queue behind the capture has
// room for all of them.
module frc_front_vertex_reader (
  input  logic             clk,
  input  logic             data_clk,
  input  logic             rst,
  input  logic             clear,

  input  logic [1:0]       slot_full,
  input  logic [1:0]       slot_token,
  input  logic [1:0][7:0]  slot_count,
  input  logic [1:0][15:0] slot_beat,
  input  logic [1:0][1:0]  slot_code,
  input  logic [1:0]       slot_negate,
  output logic             slot_release,
  output logic             slot_release_index,

  output logic             read_enable,
  output logic             read_buffer,
  output logic [7:0]       read_address,
  input  logic [1:0][63:0] stage_rdata,

  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_token,
  output logic             out_first,
  output logic             out_last,
  output logic             out_negate,
  output logic [15:0]      out_beat,
  output logic [1:0]       out_code,
  output logic [30:0]      out_x,
  output logic [30:0]      out_y
);

  localparam int DEPTH = 3;

  logic       reading;
  logic       read_slot;
  logic [7:0] read_index;
  logic [7:0] last_index;
  logic       done;
  logic [2:0] queue_count;
  logic       s_valid;
  logic       c_valid;
  logic       room;
  logic       slot_waiting;
  logic       start_polygon;
  logic       send_token;
  logic       issue;
  logic       issue_last;

  assign room          = {1'b0, queue_count} + {3'd0, s_valid} + {3'd0, c_valid} < 4'(DEPTH);
  assign slot_waiting  = !reading && !done && slot_full[read_slot];
  assign start_polygon = slot_waiting && !slot_token[read_slot];
  assign send_token    = slot_waiting && slot_token[read_slot] && room;
  assign issue         = (reading || start_polygon) && room;
  assign issue_last    = reading && read_index == last_index;

  assign read_enable        = issue;
  assign read_buffer        = read_slot;
  assign read_address       = reading ? read_index : 8'd0;
  assign slot_release       = (issue && issue_last) || send_token;
  assign slot_release_index = read_slot;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      reading    <= 1'b0;
      read_slot  <= 1'b0;
      read_index <= 8'd0;
      done       <= 1'b0;
    end else begin
      if (issue && start_polygon) begin
        reading    <= 1'b1;
        read_index <= 8'd1;
      end else if (issue && issue_last) begin
        reading   <= 1'b0;
        read_slot <= !read_slot;
      end else if (issue) begin
        read_index <= read_index + 8'd1;
      end

      if (send_token) begin
        read_slot <= !read_slot;
        done      <= 1'b1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (issue && start_polygon) begin
      last_index <= slot_count[read_slot] - 8'd1;
    end
  end

  // What the memory shows in the next cycle
  logic        s_token;
  logic        s_first;
  logic        s_last;
  logic        s_buffer;
  logic        s_negate;
  logic [15:0] s_beat;
  logic [1:0]  s_code;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= issue || send_token;
    end
  end

  always_ff @(posedge data_clk) begin
    s_token  <= send_token;
    s_first  <= start_polygon;
    s_last   <= issue_last;
    s_buffer <= read_slot;
    s_negate <= slot_negate[read_slot];
    s_beat   <= slot_beat[read_slot];
    s_code   <= slot_code[read_slot];
  end

  // Capture stage. Each half of a word is a 31-bit value sign-extended to
  // 32 bits, so the top bits are left in the memory.
  logic        c_token;
  logic        c_first;
  logic        c_last;
  logic        c_buffer;
  logic        c_negate;
  logic [15:0] c_beat;
  logic [1:0]  c_code;
  logic [61:0] capture [2];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= s_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    c_token  <= s_token;
    c_first  <= s_first;
    c_last   <= s_last;
    c_buffer <= s_buffer;
    c_negate <= s_negate;
    c_beat   <= s_beat;
    c_code   <= s_code;
    for (int k = 0; k < 2; k++) begin
      if (s_valid && !s_token && s_buffer == k[0]) begin
        capture[k] <= {stage_rdata[k][62:32], stage_rdata[k][30:0]};
      end
    end
  end

  // Vertex queue
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [61:0] queue_data  [DEPTH];
  logic [21:0] queue_flags [DEPTH];
  logic        push;
  logic        pop;

  assign push = c_valid;
  assign pop  = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      queue_count   <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge data_clk) begin
    if (push) begin
      queue_data[write_pointer]  <= c_buffer ? capture[1] : capture[0];
      queue_flags[write_pointer] <= {c_token, c_first, c_last, c_negate, c_beat, c_code};
    end
  end

  // The read is written out so that no pointer value falls outside the queue
  logic [61:0] head_data;
  logic [21:0] head_flags;

  always_comb begin
    head_data  = queue_data[0];
    head_flags = queue_flags[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_pointer == 2'(k)) begin
        head_data  = queue_data[k];
        head_flags = queue_flags[k];
      end
    end
  end

  assign out_valid = queue_count != 3'd0;
  assign {out_token, out_first, out_last, out_negate, out_beat, out_code} = head_flags;
  assign {out_y, out_x} = head_data;

endmodule
