// Register block and status crossings against a stand-in core
module tb_regs;

  localparam real CORE_HALF = 0.625;
  // Slightly off 200 MHz so the two clocks slide past each other
  localparam real FABRIC_HALF = 2.503;
  localparam realtime EVENT_LIMIT = 16 * 2 * FABRIC_HALF;
  localparam int MAX_AGE = 64;

  localparam logic [31:0] ID_VALUE = 32'h4652_4301;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_SWATHS = 12'h014;
  localparam logic [11:0] ADDR_EDGES = 12'h018;
  localparam logic [11:0] ADDR_TRAPEZOIDS = 12'h01C;
  localparam logic [11:0] ADDR_EXTRA_PASSES = 12'h020;
  localparam logic [11:0] ADDR_LONGEST_SCANLINE = 12'h024;

  // Stand-in counter encoding, so that a torn or stale word decodes out of range
  localparam logic [31:0] TICK_START = 32'hFFFF_FF80;
  localparam logic [31:0] EDGE_MULT = 32'h9E37_79B1;
  localparam logic [31:0] EDGE_MULT_INVERSE = 32'h0E8B_2F51;
  localparam logic [31:0] LONGEST_MASK = 32'h5A5A_A5A5;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #($urandom_range(1, 4999) / 1000.0);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // Design under test, wired as in the top
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        core_rst;
  logic [2:0]  stat_phase;
  logic [31:0] stat_swaths;
  logic [31:0] stat_edges;
  logic [31:0] stat_trapezoids;
  logic [31:0] stat_extra_passes;
  logic [31:0] stat_longest_scanline;
  logic        stat_end_valid = 1'b0;
  logic [3:0]  stat_end_code = '0;
  logic [15:0] stat_end_where = '0;
  logic        cfg_enable;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        ahb_irq;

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

  frc_reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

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
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hrdata                 (hrdata),
    .hreadyout              (hreadyout),
    .hresp                  (hresp),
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

  // Stand-in core
  // The counters all follow one tick, each with its own encoding, and read 0
  // in reset as the back end's do.
  logic [31:0] tick;
  logic        counting;
  int          core_run_cycles;

  always @(posedge core_clk) begin
    if (core_rst) begin
      tick <= TICK_START;
      counting <= 1'b0;
      core_run_cycles <= 0;
    end else begin
      tick <= tick + 32'd1;
      counting <= 1'b1;
      core_run_cycles <= core_run_cycles + 1;
    end
  end

  assign stat_phase = counting ? tick[9:7] : 3'd0;
  assign stat_swaths = counting ? tick : 32'd0;
  assign stat_edges = counting ? tick * EDGE_MULT : 32'd0;
  assign stat_trapezoids = counting ? ~tick : 32'd0;
  assign stat_extra_passes = counting ? {tick[15:0], tick[31:16]} : 32'd0;
  assign stat_longest_scanline = counting ? tick ^ LONGEST_MASK : 32'd0;

  // Inputs change 100 ps after the edge, as the bus inputs do
  task automatic core_end(input logic [3:0] code, input logic [15:0] where);
    @(posedge core_clk);
    #0.1;
    stat_end_valid = 1'b1;
    stat_end_code = code;
    stat_end_where = where;
    @(posedge core_clk);
    #0.1;
    stat_end_valid = 1'b0;
  endtask

  // End records seen on both sides
  // Every end record must reach the fabric as an event within 16 fabric
  // cycles, or within 16 cycles of the fabric reset ending. The first error
  // still waiting must be the one that the event carries, unless the event
  // repeats an error that a fabric reset cut off.
  typedef struct {
    realtime     sent;
    logic [3:0]  code;
    logic [15:0] where;
  } end_record_t;

  end_record_t done_waiting[$];
  end_record_t error_waiting[$];
  end_record_t last_error;
  realtime     fabric_release = 0;
  realtime     last_error_taken = 0;
  int          events_sent = 0;
  int          events_taken = 0;

  always @(posedge core_clk) begin
    if (stat_end_valid) begin
      end_record_t record;
      record.sent = $realtime;
      record.code = stat_end_code;
      record.where = stat_end_where;
      done_waiting.push_back(record);
      if (stat_end_code != 4'd0) begin
        error_waiting.push_back(record);
      end
      events_sent++;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n && event_done) begin
      events_taken++;
      while (done_waiting.size() > 0 && done_waiting[0].sent < $realtime) begin
        void'(done_waiting.pop_front());
      end
    end
    if (fabric_rst_n && event_error) begin
      last_error_taken = $realtime;
      if (error_waiting.size() > 0 && error_waiting[0].sent < $realtime && !(event_code == last_error.code && event_where == last_error.where)) begin
        if (event_code != error_waiting[0].code || event_where != error_waiting[0].where) begin
          fail($sformatf("error event %0d/%0d, first waiting %0d/%0d", event_code, event_where, error_waiting[0].code, error_waiting[0].where));
        end
      end
      while (error_waiting.size() > 0 && error_waiting[0].sent < $realtime) begin
        last_error = error_waiting.pop_front();
      end
    end
    if (done_waiting.size() > 0) begin
      realtime start;
      start = done_waiting[0].sent > fabric_release ? done_waiting[0].sent : fabric_release;
      if (fabric_rst_n && $realtime - start > EVENT_LIMIT) begin
        fail($sformatf("end record %0d sent at %0t never reached the fabric", done_waiting[0].where, done_waiting[0].sent));
        void'(done_waiting.pop_front());
      end
    end
    if (error_waiting.size() > 0) begin
      realtime start;
      start = error_waiting[0].sent > fabric_release ? error_waiting[0].sent : fabric_release;
      if (fabric_rst_n && $realtime - start > EVENT_LIMIT) begin
        fail($sformatf("error %0d/%0d sent at %0t never reached the fabric", error_waiting[0].code, error_waiting[0].where, error_waiting[0].sent));
        void'(error_waiting.pop_front());
      end
    end
  end

  // Reset timing
  int      fabric_run_cycles = 0;
  int      core_reset_stable = 0;
  logic    core_rst_n_last = 1'b0;
  realtime reset_started = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_run_cycles <= 0;
      fabric_release <= $realtime + 2 * FABRIC_HALF;
    end else begin
      fabric_run_cycles <= fabric_run_cycles + 1;
    end
  end

  // Bus transfers
  typedef enum {
    KIND_IDLE,
    KIND_BUSY,
    KIND_UNSELECTED,
    KIND_NOT_READY,
    KIND_READ,
    KIND_WRITE,
    KIND_RESET
  } kind_t;

  typedef struct {
    kind_t       kind;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          id;
    logic [31:0] expect_value;
    bit          expect_exact;
    bit          expect_window;
    bit          expect_core_reset;
    bit          core_reset_settled;
    logic [31:0] tick_at_address;
  } transfer_t;

  transfer_t bus_queue[$];
  transfer_t address_phase;
  transfer_t data_phase;
  int        next_id = 1;
  int        done_id = 0;
  logic [31:0] last_read;
  bit        hunt_w1c = 1'b0;
  bit        hunt_found = 1'b0;
  logic [1:0] hunt_bits;
  int        reads_checked = 0;
  int        window_checks = 0;
  int        worst_age = 0;

  // Register model
  logic [2:0]  model_control;
  logic [1:0]  model_irq;
  logic [3:0]  model_code;
  logic [15:0] model_where;
  logic        model_irq_out;
  bit          model_valid = 1'b0;

  function automatic transfer_t idle_transfer();
    transfer_t transfer;
    transfer.kind = KIND_IDLE;
    transfer.addr = '0;
    transfer.wdata = '0;
    transfer.id = 0;
    transfer.expect_value = '0;
    transfer.expect_exact = 1'b0;
    transfer.expect_window = 1'b0;
    transfer.expect_core_reset = 1'b0;
    transfer.core_reset_settled = 1'b0;
    transfer.tick_at_address = '0;
    return transfer;
  endfunction

  function automatic bit writes(input transfer_t transfer, input logic [11:0] addr);
    return transfer.kind == KIND_WRITE && transfer.addr[11:2] == addr[11:2];
  endfunction

  function automatic logic [1:0] irq_clear_now();
    return writes(data_phase, ADDR_IRQ) ? hwdata[1:0] : 2'b00;
  endfunction

  function automatic logic [2:0] control_now();
    return writes(data_phase, ADDR_CONTROL) ? hwdata[2:0] : model_control;
  endfunction

  always @(posedge fabric_clk) begin
    logic [1:0] irq_clear;
    logic [1:0] irq_next;
    logic [2:0] control_next;
    if (model_valid && ahb_irq !== model_irq_out) begin
      fail($sformatf("ahb_irq %b, expected %b", ahb_irq, model_irq_out));
    end
    if (model_valid && fabric_rst_n && $isunknown({event_done, event_error, ahb_irq})) begin
      fail("unknown end-record event or interrupt");
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail("hreadyout low or hresp ERROR");
    end
    if (!fabric_rst_n) begin
      model_valid <= 1'b1;
      model_control <= '0;
      model_irq <= '0;
      model_code <= '0;
      model_where <= '0;
      model_irq_out <= 1'b0;
    end else begin
      irq_clear = irq_clear_now();
      irq_next = (model_irq & ~irq_clear) | {event_error, event_done};
      control_next = control_now();
      if (event_error && (!model_irq[1] || irq_clear[1])) begin
        model_code <= event_code;
        model_where <= event_where;
      end
      model_irq <= irq_next;
      model_control <= control_next;
      model_irq_out <= (irq_next[0] & control_next[1]) | (irq_next[1] & control_next[2]);
    end
  end

  // Expected read data, taken at the end of the address phase
  function automatic transfer_t expect_read(input transfer_t transfer);
    transfer.tick_at_address = tick;
    transfer.expect_exact = 1'b1;
    transfer.expect_window = 1'b0;
    transfer.expect_core_reset = ~core_rst_n;
    transfer.core_reset_settled = core_reset_stable >= 3;
    case (transfer.addr[11:2])
      10'd0: transfer.expect_value = ID_VALUE;
      10'd1: transfer.expect_value = {29'd0, control_now()};
      10'd3: transfer.expect_value = {30'd0, model_irq & ~irq_clear_now()};
      10'd4: transfer.expect_value = {model_where, 12'd0, model_code};
      10'd2, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9: begin
        transfer.expect_exact = 1'b0;
        transfer.expect_window = !core_rst && core_run_cycles > MAX_AGE + 8 && fabric_run_cycles > 16;
      end
      default: transfer.expect_value = 32'd0;
    endcase
    return transfer;
  endfunction

  function automatic logic [31:0] decode_tick(input logic [11:0] addr, input logic [31:0] value);
    case (addr[11:2])
      10'd5: return value;
      10'd6: return value * EDGE_MULT_INVERSE;
      10'd7: return ~value;
      10'd8: return {value[15:0], value[31:16]};
      default: return value ^ LONGEST_MASK;
    endcase
  endfunction

  task automatic check_read(input transfer_t transfer, input logic [31:0] value);
    logic [31:0] age;
    logic [31:0] oldest;
    oldest = transfer.tick_at_address - MAX_AGE;
    reads_checked++;
    if ($isunknown(value)) begin
      fail($sformatf("read of 0x%03h returned %h", transfer.addr, value));
    end else if (transfer.expect_exact) begin
      if (value !== transfer.expect_value) begin
        fail($sformatf("read of 0x%03h returned %h, expected %h", transfer.addr, value, transfer.expect_value));
      end
    end else if (transfer.addr[11:2] == 10'd2) begin
      if (transfer.core_reset_settled && value[0] !== transfer.expect_core_reset) begin
        fail($sformatf("STATUS.core_reset %b, expected %b", value[0], transfer.expect_core_reset));
      end
      if (value[31:5] != 0) begin
        fail($sformatf("STATUS reserved bits set: %h", value));
      end
      if (transfer.expect_window) begin
        window_checks++;
        if (value[3:1] != transfer.tick_at_address[9:7] && value[3:1] != oldest[9:7]) begin
          fail($sformatf("STATUS.phase %0d too old at tick %h", value[3:1], transfer.tick_at_address));
        end
      end
    end else if (transfer.expect_window) begin
      window_checks++;
      age = transfer.tick_at_address - decode_tick(transfer.addr, value);
      if (age <= MAX_AGE && int'(age) > worst_age) begin
        worst_age = int'(age);
      end
      if (age > MAX_AGE) begin
        fail($sformatf("counter 0x%03h read %h, %0d core cycles behind tick %h", transfer.addr, value, $signed(age), transfer.tick_at_address));
      end
    end
  endtask

  // Core reset pin, as the fabric sees it
  always @(posedge fabric_clk) begin
    core_rst_n_last <= core_rst_n;
    if (core_rst_n != core_rst_n_last) begin
      core_reset_stable <= 0;
    end else if (core_reset_stable < 100) begin
      core_reset_stable <= core_reset_stable + 1;
    end
  end

  task automatic drive(input transfer_t transfer);
    fabric_rst_n = transfer.kind != KIND_RESET;
    hsel = transfer.kind inside {KIND_BUSY, KIND_IDLE, KIND_NOT_READY, KIND_READ, KIND_WRITE};
    htrans = 2'b00;
    if (transfer.kind == KIND_BUSY) begin
      htrans = 2'b01;
    end
    if (transfer.kind inside {KIND_UNSELECTED, KIND_NOT_READY, KIND_READ, KIND_WRITE}) begin
      htrans = $urandom_range(0, 1) ? 2'b10 : 2'b11;
    end
    hready = transfer.kind != KIND_NOT_READY;
    hwrite = transfer.kind == KIND_WRITE || (transfer.kind != KIND_READ && $urandom_range(0, 1));
    haddr = transfer.kind inside {KIND_READ, KIND_WRITE} ? transfer.addr : 12'(4 * $urandom_range(0, 11));
  endtask

  // One process runs the bus every fabric cycle, idle when nothing is queued.
  initial begin
    address_phase = idle_transfer();
    address_phase.kind = KIND_RESET;
    data_phase = idle_transfer();
    drive(address_phase);
    forever begin
      @(posedge fabric_clk);
      if (data_phase.kind == KIND_READ && fabric_rst_n) begin
        check_read(data_phase, hrdata);
        last_read = hrdata;
      end
      if (data_phase.id != 0) begin
        done_id = data_phase.id;
      end
      if (address_phase.kind == KIND_READ) begin
        address_phase = expect_read(address_phase);
      end
      #1;
      if (address_phase.kind == KIND_READ || address_phase.kind == KIND_WRITE) begin
        data_phase = address_phase;
      end else begin
        data_phase = idle_transfer();
        data_phase.id = address_phase.id;
      end
      if (hunt_w1c) begin
        address_phase = idle_transfer();
        address_phase.addr = ADDR_IRQ;
        if (writes(data_phase, ADDR_IRQ) && (event_done || event_error)) begin
          hunt_w1c = 1'b0;
          hunt_found = 1'b1;
          hunt_bits = {event_error, event_done};
          address_phase.kind = KIND_READ;
        end else begin
          address_phase.kind = KIND_WRITE;
          address_phase.wdata = 32'h3;
        end
      end else if (bus_queue.size() > 0) begin
        address_phase = bus_queue.pop_front();
      end else begin
        address_phase = idle_transfer();
      end
      hwdata = data_phase.kind == KIND_WRITE ? data_phase.wdata : $urandom();
      if (address_phase.kind == KIND_RESET && fabric_rst_n) begin
        reset_started = $realtime;
      end
      drive(address_phase);
    end
  end

  function automatic int queue_transfer(input kind_t kind, input logic [11:0] addr, input logic [31:0] wdata);
    transfer_t transfer;
    transfer = idle_transfer();
    transfer.kind = kind;
    transfer.addr = addr;
    transfer.wdata = wdata;
    transfer.id = next_id;
    next_id++;
    bus_queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] wdata);
    void'(queue_transfer(KIND_WRITE, addr, wdata));
  endtask

  task automatic bus_read(input logic [11:0] addr);
    void'(queue_transfer(KIND_READ, addr, '0));
  endtask

  task automatic bus_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      void'(queue_transfer(KIND_IDLE, '0, '0));
    end
  endtask

  task automatic bus_reset(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      void'(queue_transfer(KIND_RESET, '0, '0));
    end
  endtask

  task automatic bus_flush();
    int id;
    id = queue_transfer(KIND_IDLE, '0, '0);
    wait (done_id >= id);
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    int id;
    id = queue_transfer(KIND_READ, addr, '0);
    wait (done_id >= id);
    value = last_read;
  endtask

  task automatic expect_bits(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_value(addr, data);
    if ((data & mask) !== value) begin
      fail($sformatf("%s: read %h at 0x%03h, expected %h under mask %h", what, data, addr, value, mask));
    end
  endtask

  // Random traffic, back to back with stray cycles in between
  task automatic random_traffic(input int count);
    logic [11:0] addr;
    for (int i = 0; i < count; i++) begin
      addr = 12'(4 * $urandom_range(0, 12));
      if ($urandom_range(0, 3) == 0) begin
        addr = 12'(4 * $urandom_range(0, 1023));
      end
      case ($urandom_range(0, 9))
        0: void'(queue_transfer(KIND_IDLE, '0, '0));
        1: void'(queue_transfer(KIND_BUSY, '0, '0));
        2: void'(queue_transfer(KIND_UNSELECTED, '0, '0));
        3: begin
          void'(queue_transfer(KIND_IDLE, '0, '0));
          void'(queue_transfer(KIND_NOT_READY, '0, '0));
        end
        4: bus_write(addr, $urandom());
        5: bus_write(ADDR_CONTROL, $urandom());
        default: bus_read(addr);
      endcase
    end
    bus_flush();
  endtask

  // Set by a forked end record once it has been sent
  bit      end_sent = 1'b0;
  realtime end_sent_time = 0;

  // Stand-in core sending end records at random
  bit random_ends = 1'b0;
  int end_sequence = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (random_ends && !core_rst && $urandom_range(0, 39) == 0) begin
        end_sequence++;
        core_end($urandom_range(0, 2) == 0 ? 4'($urandom_range(1, 6)) : 4'd0, 16'(end_sequence));
      end
    end
  end

  // Cases the fabric reset reached
  int ends_in_reset = 0;
  int ends_reclaimed = 0;

  always @(posedge core_clk) begin
    if (u_status_cdc.reclaim && u_status_cdc.hold_done) begin
      ends_reclaimed++;
    end
  end

  // Enable crossing
  int   enable_lag = 0;
  int   enable_lag_worst = 0;
  logic core_rst_last = 1'b1;

  always @(posedge core_clk) begin
    core_rst_last <= core_rst;
    if (core_rst) begin
      enable_lag <= 0;
      if (core_rst_last && cfg_enable !== 1'b0) begin
        fail("cfg_enable high while the core is in reset");
      end
    end else if (cfg_enable !== control_enable) begin
      enable_lag <= enable_lag + 1;
      if (enable_lag + 1 > enable_lag_worst) begin
        enable_lag_worst <= enable_lag + 1;
      end
      if (enable_lag >= 3) begin
        fail("cfg_enable has not followed CONTROL.enable within 3 core cycles");
      end
    end else begin
      enable_lag <= 0;
    end
  end

  initial begin
    #1ms;
    $fatal(1, "tb_regs FAIL, timed out");
  end

  // Directed cases
  task automatic first_cycle_after_reset();
    logic [31:0] data;

    // write then read
    bus_reset(4);
    bus_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    bus_read(ADDR_CONTROL);
    bus_read(ADDR_ID);
    bus_flush();
    expect_bits(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h7, "CONTROL after first-cycle write (edge_order stays 0)");

    // read then write
    bus_reset(1);
    bus_read(ADDR_ID);
    bus_write(ADDR_CONTROL, 32'h5);
    bus_read(ADDR_CONTROL);
    bus_read(ADDR_SWATHS);
    bus_flush();
    read_value(ADDR_CONTROL, data);
    if (data !== 32'h5) begin
      fail($sformatf("CONTROL %h after read-then-write", data));
    end
  endtask

  task automatic back_to_back();
    // a write is visible to a read in the next cycle
    for (int i = 0; i < 8; i++) begin
      bus_write(ADDR_CONTROL, 32'(i));
      bus_read(ADDR_CONTROL);
    end
    bus_write(ADDR_CONTROL, 32'h1);
    bus_write(ADDR_CONTROL, 32'h6);
    bus_read(ADDR_CONTROL);
    bus_read(ADDR_CONTROL);
    bus_write(ADDR_IRQ, 32'h3);
    bus_read(ADDR_IRQ);
    bus_read(ADDR_ID);
    bus_read(ADDR_STATUS);
    bus_read(ADDR_ERROR);
    bus_read(ADDR_SWATHS);
    bus_read(ADDR_EDGES);
    bus_read(ADDR_TRAPEZOIDS);
    bus_read(ADDR_EXTRA_PASSES);
    bus_read(ADDR_LONGEST_SCANLINE);
    bus_read(12'h028);
    bus_read(12'hFFC);
    bus_write(12'h028, 32'hFFFF_FFFF);
    bus_read(12'h028);
    bus_write(ADDR_ID, 32'h0);
    bus_read(ADDR_ID);
    bus_flush();
  endtask

  task automatic enable_crossing();
    bus_write(ADDR_CONTROL, 32'h1);
    bus_idle(2);
    bus_flush();
    if (cfg_enable !== 1'b1) begin
      fail("cfg_enable not set 2 fabric cycles after CONTROL.enable");
    end
    bus_write(ADDR_CONTROL, 32'h0);
    bus_idle(2);
    bus_flush();
    if (cfg_enable !== 1'b0) begin
      fail("cfg_enable not cleared 2 fabric cycles after CONTROL.enable");
    end
    for (int i = 0; i < 40; i++) begin
      bus_write(ADDR_CONTROL, 32'($urandom_range(0, 7)));
      bus_idle($urandom_range(0, 2));
    end
    bus_flush();
  endtask

  task automatic irq_basics();
    bus_write(ADDR_IRQ, 32'h3);
    bus_write(ADDR_CONTROL, 32'h7);
    bus_flush();

    // done only
    core_end(4'd0, 16'h0101);
    bus_idle(18);
    bus_flush();
    expect_bits(ADDR_IRQ, 32'hFFFF_FFFF, 32'h1, "IRQ after a clean end record");
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq low with IRQ.done and its enable set");
    end
    bus_write(ADDR_CONTROL, 32'h5);
    bus_idle(1);
    bus_flush();
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high with the done enable cleared");
    end
    bus_write(ADDR_IRQ, 32'h1);
    bus_read(ADDR_IRQ);
    bus_flush();

    // two errors in one transfer window and then one more
    core_end(4'd2, 16'h0202);
    core_end(4'd3, 16'h0303);
    bus_idle(18);
    bus_flush();
    expect_bits(ADDR_IRQ, 32'h3, 32'h3, "IRQ after two errors");
    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0202_0002, "ERROR keeps the first error");
    expect_bits(ADDR_STATUS, 32'h10, 32'h10, "STATUS.error_seen after an error");
    core_end(4'd5, 16'h0505);
    bus_idle(18);
    bus_flush();
    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0202_0002, "ERROR while IRQ.error is set");
    bus_write(ADDR_IRQ, 32'h2);
    bus_flush();
    expect_bits(ADDR_IRQ, 32'h3, 32'h1, "IRQ.error cleared alone");
    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0202_0002, "ERROR after the clear");
    core_end(4'd6, 16'h0606);
    bus_idle(18);
    bus_flush();
    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0606_0006, "ERROR takes the next error after a clear");
    bus_write(ADDR_IRQ, 32'h3);
    bus_flush();

    // three errors queued behind an open transfer
    @(posedge core_clk iff u_status_cdc.launch);
    core_end(4'd1, 16'h0707);
    core_end(4'd2, 16'h0808);
    core_end(4'd3, 16'h0909);
    bus_idle(18);
    bus_flush();
    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0707_0001, "ERROR keeps the first of the waiting errors");
    bus_write(ADDR_IRQ, 32'h3);
    bus_flush();
  endtask

  // Keep clearing IRQ every cycle until an event lands in the data phase of a clear
  task automatic w1c_meets_event(input logic [3:0] code, input logic [15:0] where);
    logic [31:0] data;
    bus_write(ADDR_CONTROL, 32'h7);
    bus_write(ADDR_IRQ, 32'h3);
    bus_flush();
    hunt_found = 1'b0;
    hunt_w1c = 1'b1;
    end_sent = 1'b0;
    fork
      begin
        repeat ($urandom_range(0, 40)) @(posedge core_clk);
        core_end(code, where);
        end_sent = 1'b1;
      end
    join_none
    wait (hunt_found);
    read_value(ADDR_IRQ, data);
    if (data[1:0] !== hunt_bits) begin
      fail($sformatf("IRQ %b after a clear met event %b", data[1:0], hunt_bits));
    end
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq low after a clear met an event");
    end
    if (code != 4'd0) begin
      expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, {where, 12'd0, code}, "ERROR after a clear met an error");
    end
    bus_write(ADDR_IRQ, 32'h3);
    bus_flush();
    wait (end_sent);
  endtask

  // An end record at each offset after the request goes out
  task automatic end_after_launch(input int offset);
    logic [31:0] data;
    bus_write(ADDR_IRQ, 32'h3);
    bus_flush();
    @(posedge core_clk iff u_status_cdc.launch);
    repeat (offset) @(posedge core_clk);
    core_end(4'(offset % 7), 16'h1000 + 16'(offset));
    bus_idle(18);
    bus_flush();
    read_value(ADDR_IRQ, data);
    if (data[0] !== 1'b1 || data[1] !== (offset % 7 != 0)) begin
      fail($sformatf("IRQ %b after an end record %0d core cycles after a request", data[1:0], offset));
    end
  endtask

  task automatic core_reset_mid_traffic();
    logic [31:0] at_entry;
    logic [31:0] during;
    logic [31:0] after;
    logic [31:0] tick_at_reset;
    random_ends = 1'b1;
    random_traffic(100);
    random_ends = 1'b0;
    #($urandom_range(0, 5000) / 1000.0);
    core_rst_n = 1'b0;
    tick_at_reset = tick;
    bus_idle(4);
    bus_flush();
    expect_bits(ADDR_STATUS, 32'h1, 32'h1, "STATUS.core_reset in a core reset");
    read_value(ADDR_SWATHS, at_entry);
    // the core counts on for the synchronizer cycles after the pin falls
    if (at_entry - tick_at_reset > 4 && tick_at_reset - at_entry > MAX_AGE) begin
      fail($sformatf("SWATHS %h in a core reset, tick was %h when it began", at_entry, tick_at_reset));
    end
    random_traffic(60);
    read_value(ADDR_SWATHS, during);
    if (during !== at_entry) begin
      fail($sformatf("SWATHS moved from %h to %h in a core reset", at_entry, during));
    end
    if (cfg_enable !== 1'b0) begin
      fail("cfg_enable high in a core reset");
    end
    #($urandom_range(0, 5000) / 1000.0);
    core_rst_n = 1'b1;
    bus_idle(20);
    bus_flush();
    expect_bits(ADDR_STATUS, 32'h11, 32'h0, "STATUS after a core reset");
    read_value(ADDR_SWATHS, after);
    if (after - TICK_START > 32'd200) begin
      fail($sformatf("SWATHS %h does not follow the core after its reset", after));
    end
    random_traffic(100);
  endtask

  task automatic fabric_reset_mid_traffic(input int delay_cycles);
    logic [31:0] data;
    bus_write(ADDR_CONTROL, 32'h7);
    bus_write(ADDR_IRQ, 32'h3);
    bus_flush();
    end_sent = 1'b0;
    fork
      begin
        repeat (delay_cycles) @(posedge core_clk);
        core_end(4'd4, 16'h2000 + 16'(delay_cycles));
        end_sent_time = $realtime;
        end_sent = 1'b1;
      end
    join_none
    bus_idle(2);
    bus_reset($urandom_range(1, 6));
    read_value(ADDR_SWATHS, data);
    if (data !== 32'h0) begin
      fail($sformatf("SWATHS %h in the first cycle after a fabric reset", data));
    end
    expect_bits(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after a fabric reset");
    wait (end_sent);
    bus_idle(18);
    bus_flush();

    // an end record sent once the reset had begun must show after it
    if (end_sent_time > reset_started) begin
      ends_in_reset++;
      expect_bits(ADDR_IRQ, 32'h3, 32'h3, "IRQ after an end record in a fabric reset");
      expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, {16'h2000 + 16'(delay_cycles), 12'd0, 4'd4}, "ERROR after an end record in a fabric reset");
    end
    if (last_error_taken < reset_started && end_sent_time > reset_started) begin
      fail("end record in a fabric reset not delivered after it");
    end
    random_traffic(20);
  endtask

  initial begin
    $display("tb_regs start");

    // fabric out of reset first, core still in it
    bus_reset(6);
    bus_idle(20);
    bus_read(ADDR_STATUS);
    bus_read(ADDR_SWATHS);
    bus_read(ADDR_EDGES);
    bus_read(ADDR_TRAPEZOIDS);
    bus_read(ADDR_EXTRA_PASSES);
    bus_read(ADDR_LONGEST_SCANLINE);
    bus_flush();
    expect_bits(ADDR_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS with the core held in reset");
    core_rst_n = 1'b1;
    bus_idle(20);
    bus_flush();

    first_cycle_after_reset();
    random_traffic(40);
    back_to_back();
    enable_crossing();
    bus_idle(30);
    random_traffic(300);
    irq_basics();

    for (int i = 0; i < 6; i++) begin
      w1c_meets_event(4'd0, 16'h0A00 + 16'(i));
      w1c_meets_event(4'(1 + i % 6), 16'h0B00 + 16'(i));
    end

    for (int offset = 0; offset < 24; offset++) begin
      end_after_launch(offset);
    end

    random_ends = 1'b1;
    random_traffic(1500);
    random_ends = 1'b0;

    core_reset_mid_traffic();

    for (int delay_cycles = 0; delay_cycles < 32; delay_cycles += 3) begin
      fabric_reset_mid_traffic(delay_cycles);
    end

    random_ends = 1'b1;
    random_traffic(500);
    random_ends = 1'b0;
    bus_idle(40);
    bus_flush();

    if (done_waiting.size() != 0 || error_waiting.size() != 0) begin
      fail("end records still waiting at the end of the test");
    end
    if (window_checks < 200) begin
      fail($sformatf("only %0d counter reads were checked against the core", window_checks));
    end
    $display("tb_regs reads %0d, counter checks %0d, oldest counter %0d core cycles, end records %0d sent %0d taken, %0d sent in a fabric reset, %0d cut off and sent again, worst enable lag %0d core cycles",
             reads_checked, window_checks, worst_age, events_sent, events_taken, ends_in_reset, ends_reclaimed, enable_lag_worst);
    if (errors != 0) begin
      $fatal(1, "tb_regs FAIL with %0d errors", errors);
    end
    $display("tb_regs PASS");
    $finish;
  end

endmodule
