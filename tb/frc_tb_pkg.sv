// Stimulus, checking and tests of the ocarina_frc testbench
`timescale 1ns/1ps

package frc_tb_pkg;

  localparam int LANES       = 4;
  localparam int BEATS_MAX   = 65536;
  localparam int RECORDS_MAX = 65536;
  localparam int SWATHS_MAX  = 4096;
  localparam int CASES_MAX   = 4;
  localparam int FAILS_MAX   = 20;

  localparam real FABRIC_PERIOD_NS = 5.0;
  localparam real FABRIC_DRIVE_NS  = 1.0;

  // Idle core cycles without a beat or a record before a wait gives up
  localparam int STALL_LIMIT = 100000;

  // Counters and status may lag the core by up to 16 fabric cycles
  localparam int SETTLE_FABRIC = 24;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_IRQ     = 12'h00C;
  localparam logic [11:0] REG_ERROR   = 12'h010;
  localparam logic [11:0] REG_SWATHS  = 12'h014;
  localparam logic [11:0] REG_EDGES   = 12'h018;
  localparam logic [11:0] REG_TRAPS   = 12'h01C;
  localparam logic [11:0] REG_EXTRA   = 12'h020;
  localparam logic [11:0] REG_LONGEST = 12'h024;

  localparam logic [31:0] ID_VALUE     = 32'h4652_4301;
  localparam logic [31:0] CTRL_ENABLE  = 32'h0000_0001;
  localparam logic [31:0] CTRL_DONE_IE = 32'h0000_0002;
  localparam logic [31:0] CTRL_ERR_IE  = 32'h0000_0004;
  localparam logic [31:0] CTRL_ORDER   = 32'h0000_0100;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_HOLD   = 1;
  localparam int SINK_RANDOM = 2;

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] data;
  } ahb_op_t;

  class frc_bench;

    virtual frc_tb_if vif;

    // Run options
    string test_name;
    string case_override;
    bit    rev_eco;
    int    seed;
    real   core_period_ns;
    real   core_drive_ns;

    int          fail_count;
    logic [31:0] rng_state;
    longint      last_progress_cycle;

    // Loaded cases
    logic [128:0] load_mem [RECORDS_MAX + 1];
    logic [128:0] beat_mem [BEATS_MAX];
    logic [128:0] expect_mem [2][RECORDS_MAX];
    int           beat_total;
    int           expect_total [2];
    int           swath_total;
    int           swath_case [SWATHS_MAX];
    int           swath_beat_first [SWATHS_MAX];
    int           swath_beat_count [SWATHS_MAX];
    int           swath_expect_first [2][SWATHS_MAX];
    int           swath_expect_count [2][SWATHS_MAX];
    int           swath_moves [SWATHS_MAX];
    string        case_name [CASES_MAX];
    int           case_swath_first [CASES_MAX];
    int           case_swath_count [CASES_MAX];
    bit           case_has_stats [CASES_MAX];
    logic [31:0]  case_stats [CASES_MAX][4];
    int           cases_loaded;

    // Shape source
    int     plan [$];
    bit     source_active;
    int     source_swath;
    int     source_beat;
    int     source_gap_percent;
    bit     source_eco_next;
    int     headers_accepted;
    longint header_accept_cycle;
    int     beats_accepted;

    // Trapezoid sink
    int sink_mode;
    int sink_segment_kind;
    int sink_segment_left;

    // Output checker
    int           flight_swath [$];
    bit           flight_eco [$];
    bit           swath_open;
    int           lane_first [8];
    int           lane_count [8];
    int           lane_next [8];
    int           ends_seen;
    int           ends_since_reset;
    int           traps_since_reset;
    int           error_ends_since_reset;
    logic [128:0] last_end_record;
    longint       last_end_fabric_cycle;
    int           transfer_run;
    int           transfer_run_max;

    // Interrupt pin history
    bit     irq_previous;
    longint irq_rise_fabric_cycle;

    // AHB master
    ahb_op_t     ahb_ops [$];
    logic [31:0] ahb_read_data [$];
    logic        ahb_irq_seen [$];
    logic [31:0] control_shadow;

    function new(virtual frc_tb_if vif);
      string text;
      this.vif = vif;
      core_period_ns = 1.25;
      if ($value$plusargs("period_ns=%s", text))
        core_period_ns = text.atoreal();
      core_drive_ns = core_period_ns / 5.0;
      fail_count = 0;
      last_progress_cycle = 0;
      beat_total = 0;
      expect_total[0] = 0;
      expect_total[1] = 0;
      swath_total = 0;
      cases_loaded = 0;
      source_active = 0;
      source_swath = 0;
      source_beat = 0;
      source_gap_percent = 0;
      source_eco_next = 0;
      headers_accepted = 0;
      header_accept_cycle = 0;
      beats_accepted = 0;
      sink_mode = SINK_HOLD;
      sink_segment_kind = 0;
      sink_segment_left = 0;
      swath_open = 0;
      ends_seen = 0;
      ends_since_reset = 0;
      traps_since_reset = 0;
      error_ends_since_reset = 0;
      last_end_record = '0;
      last_end_fabric_cycle = 0;
      transfer_run = 0;
      transfer_run_max = 0;
      irq_previous = 0;
      irq_rise_fabric_cycle = 0;
      control_shadow = '0;
    endfunction

    task automatic core_cycles(input int count);
      repeat (count) @(posedge vif.core_clk);
      #(core_drive_ns);
    endtask

    task automatic fabric_cycles(input int count);
      repeat (count) @(posedge vif.fabric_clk);
      #(FABRIC_DRIVE_NS);
    endtask

    // -------------------------------------------------------------------------
    // Reporting

    task automatic finish_run();
      if (fail_count == 0) begin
        $display("BENCH PASS");
        $finish(0);
      end else begin
        $fatal(1, "BENCH FAIL: %0d errors in test %s", fail_count, test_name);
      end
    endtask

    task automatic fail(input string message);
      fail_count++;
      $display("BENCH FAIL: %s (%0t)", message, $time);
      if (fail_count >= FAILS_MAX) begin
        $fatal(1, "BENCH FAIL: stopping after %0d errors", fail_count);
      end
    endtask

    task automatic fatal(input string message);
      fail(message);
      finish_run();
    endtask

    function automatic logic [31:0] rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function automatic int rand_range(input int low, input int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic real rand_fraction();
      return real'(rand32() % 1000) / 1000.0;
    endfunction

    // -------------------------------------------------------------------------
    // Case files

    function automatic bit file_exists(input string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0)
        return 0;
      $fclose(fd);
      return 1;
    endfunction

    task automatic read_hex(input string path, output int count);
      if (!file_exists(path))
        fatal($sformatf("cannot read %s", path));
      load_mem[0] = '0;
      $readmemh(path, load_mem);
      if ($isunknown(load_mem[0]) || load_mem[0] > RECORDS_MAX)
        fatal($sformatf("%s: bad count on line 0", path));
      count = int'(load_mem[0]);
    endtask

    task automatic load_expect(input string name, input int rev, input int first_swath,
                               input int swaths);
      string        path;
      int           count;
      int           swath;
      int           last_lane;
      bit           swath_started;
      logic [128:0] record;

      path = {"tests/cases/", name, rev ? ".eco.hex" : ".base.hex"};
      read_hex(path, count);
      swath = first_swath;
      swath_started = 0;
      last_lane = 0;

      for (int i = 1; i <= count; i++) begin
        record = load_mem[i];
        if (swath >= first_swath + swaths)
          fatal($sformatf("%s: more end records than swaths in the input", path));
        if (expect_total[rev] >= RECORDS_MAX)
          fatal($sformatf("%s: more than %0d records loaded", path, RECORDS_MAX));
        if (!swath_started) begin
          swath_expect_first[rev][swath] = expect_total[rev];
          swath_started = 1;
          last_lane = 0;
        end
        expect_mem[rev][expect_total[rev]] = record;
        expect_total[rev]++;

        if (record[127:124] == 4'd2) begin
          if (record[128] !== 1'b1)
            fatal($sformatf("%s: end record %0d without tlast", path, i));
          swath_expect_count[rev][swath] = expect_total[rev] - swath_expect_first[rev][swath];
          swath++;
          swath_started = 0;
        end else if (record[127:124] == 4'd1) begin
          if (int'(record[123:121]) < last_lane)
            fatal($sformatf("%s: record %0d breaks the lane order", path, i));
          last_lane = int'(record[123:121]);
        end else begin
          fatal($sformatf("%s: record %0d has type %0d", path, i, record[127:124]));
        end
      end

      if (swath_started || swath != first_swath + swaths)
        fatal($sformatf("%s: %0d swaths expected, input has %0d",
                        path, swath - first_swath, swaths));
    endtask

    task automatic load_case(input string name, output int index);
      string path;
      int    count;
      int    first_swath;
      int    beats;
      bit    swath_started;

      if (cases_loaded >= CASES_MAX)
        fatal("too many cases");
      index = cases_loaded;
      cases_loaded++;
      case_name[index] = name;

      // Input beats, split into swaths at tlast
      path = {"tests/cases/", name, ".in.hex"};
      read_hex(path, count);
      first_swath = swath_total;
      swath_started = 0;
      for (int i = 1; i <= count; i++) begin
        if (beat_total >= BEATS_MAX || swath_total >= SWATHS_MAX)
          fatal($sformatf("%s: case too large for the bench", path));
        beat_mem[beat_total] = load_mem[i];
        if (!swath_started) begin
          swath_beat_first[swath_total] = beat_total;
          swath_case[swath_total] = index;
          swath_started = 1;
        end
        if (load_mem[i][128]) begin
          swath_beat_count[swath_total] = beat_total - swath_beat_first[swath_total] + 1;
          swath_total++;
          swath_started = 0;
        end
        beat_total++;
      end
      if (swath_started)
        fatal($sformatf("%s: beats after the last tlast", path));
      case_swath_first[index] = first_swath;
      case_swath_count[index] = swath_total - first_swath;
      if (case_swath_count[index] == 0)
        fatal($sformatf("%s: no swath", path));

      // Expected records of both revisions
      load_expect(name, 0, first_swath, case_swath_count[index]);
      if (rev_eco)
        load_expect(name, 1, first_swath, case_swath_count[index]);

      // Totals
      path = {"tests/cases/", name, ".stats.hex"};
      case_has_stats[index] = 0;
      beats = beat_total - swath_beat_first[first_swath];
      if (file_exists(path)) begin
        read_hex(path, count);
        if (count < 4)
          fatal($sformatf("%s: %0d values, 4 expected", path, count));
        for (int i = 0; i < 4; i++)
          case_stats[index][i] = load_mem[i + 1][31:0];
        case_has_stats[index] = 1;
      end

      // Largest move of each swath, which decides whether it may take extra passes
      path = {"tests/cases/", name, ".swaths.hex"};
      read_hex(path, count);
      if (count != case_swath_count[index])
        fatal($sformatf("%s: %0d values for %0d swaths", path, count, case_swath_count[index]));
      for (int i = 0; i < count; i++)
        swath_moves[first_swath + i] = int'(load_mem[i + 1][31:0]);

      $display("case %s: %0d swaths, %0d beats", name, case_swath_count[index], beats);
    endtask

    function automatic string case_for(input string usual);
      return case_override.len() > 0 ? case_override : usual;
    endfunction

    function automatic int swath_number(input int swath);
      return int'(beat_mem[swath_beat_first[swath]][123:108]);
    endfunction

    function automatic string swath_label(input int swath);
      int index;
      index = swath_case[swath];
      return $sformatf("swath %0d (%s #%0d)", swath_number(swath), case_name[index],
                       swath - case_swath_first[index]);
    endfunction

    function automatic int swath_trapezoids(input int swath, input bit eco);
      return swath_expect_count[eco][swath] - 1;
    endfunction

    function automatic int case_moves(input int index);
      int most;
      most = 0;
      for (int s = case_swath_first[index]; s < case_swath_first[index] + case_swath_count[index]; s++)
        if (swath_moves[s] > most)
          most = swath_moves[s];
      return most;
    endfunction

    function automatic bit revisions_differ(input int swath);
      if (!rev_eco || swath_expect_count[0][swath] != swath_expect_count[1][swath])
        return rev_eco;
      for (int i = 0; i < swath_expect_count[0][swath]; i++)
        if (expect_mem[0][swath_expect_first[0][swath] + i] !==
            expect_mem[1][swath_expect_first[1][swath] + i])
          return 1;
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Shape source

    function automatic bit source_idle();
      return plan.size() == 0 && !source_active;
    endfunction

    task automatic shape_source();
      bit accepted;
      int last_beat;
      vif.shape_tvalid_next = 1'b0;
      vif.shape_tlast_next  = 1'b0;
      vif.shape_tdata_next  = '0;
      forever begin
        @(negedge vif.core_clk);
        accepted = vif.shape_tvalid && vif.shape_tready;
        @(posedge vif.core_clk);
        #(core_drive_ns);

        // The fetch unit is reset with the core
        if (!vif.core_rst_n) begin
          vif.shape_tvalid_next = 1'b0;
          source_active = 0;
          continue;
        end

        if (accepted && source_active) begin
          if (source_beat == swath_beat_first[source_swath]) begin
            flight_swath.push_back(source_swath);
            flight_eco.push_back(source_eco_next);
            headers_accepted++;
            header_accept_cycle = vif.core_cycle_count;
          end
          beats_accepted++;
          last_progress_cycle = vif.core_cycle_count;
          last_beat = swath_beat_first[source_swath] + swath_beat_count[source_swath] - 1;
          if (source_beat == last_beat)
            source_active = 0;
          else
            source_beat++;
          vif.shape_tvalid_next = 1'b0;
        end

        if (!vif.shape_tvalid_next) begin
          if (!source_active && plan.size() > 0) begin
            source_swath = plan.pop_front();
            source_beat = swath_beat_first[source_swath];
            source_active = 1;
          end
          if (source_active && int'(rand32() % 100) >= source_gap_percent) begin
            vif.shape_tdata_next  = beat_mem[source_beat][127:0];
            vif.shape_tlast_next  = beat_mem[source_beat][128];
            vif.shape_tvalid_next = 1'b1;
          end else begin
            vif.shape_tdata_next  = {rand32(), rand32(), rand32(), rand32()};
            vif.shape_tlast_next  = rand32() % 2 == 0;
          end
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // Trapezoid sink

    task automatic trap_sink();
      vif.trap_ready_next = 1'b0;
      forever begin
        @(posedge vif.core_clk);
        #(core_drive_ns);
        case (sink_mode)
          SINK_ALWAYS: vif.trap_ready_next = 1'b1;
          SINK_HOLD:   vif.trap_ready_next = 1'b0;
          default: begin
            // Long stalls, random toggling and free flow, in random stretches
            if (sink_segment_left == 0) begin
              sink_segment_kind = rand_range(0, 2);
              case (sink_segment_kind)
                0:       sink_segment_left = rand_range(40, 600);
                1:       sink_segment_left = rand_range(20, 300);
                default: sink_segment_left = rand_range(20, 300);
              endcase
            end
            sink_segment_left--;
            case (sink_segment_kind)
              0:       vif.trap_ready_next = 1'b0;
              1:       vif.trap_ready_next = rand32() % 100 < 40;
              default: vif.trap_ready_next = 1'b1;
            endcase
          end
        endcase
      end
    endtask

    // -------------------------------------------------------------------------
    // Output checker

    task automatic open_swath();
      int swath;
      bit eco;
      int lane;
      swath = flight_swath[0];
      eco = flight_eco[0];
      for (int l = 0; l < 8; l++) begin
        lane_first[l] = 0;
        lane_count[l] = 0;
        lane_next[l]  = 0;
      end
      for (int i = 0; i < swath_trapezoids(swath, eco); i++) begin
        lane = int'(expect_mem[eco][swath_expect_first[eco][swath] + i][123:121]);
        if (lane_count[lane] == 0)
          lane_first[lane] = swath_expect_first[eco][swath] + i;
        lane_count[lane]++;
      end
      swath_open = 1;
    endtask

    function automatic string describe(input logic [128:0] record);
      if (record[127:124] == 4'd1)
        return $sformatf("%h (lane %0d rows %0d..%0d top x %0d..%0d bottom x %0d..%0d)", record,
                         record[123:121], record[120:108], record[107:95], record[94:80],
                         record[79:65], record[64:50], record[49:35]);
      if (record[127:124] == 4'd2)
        return $sformatf("%h (end of swath %0d code %0d where %0d count %0d)", record,
                         record[123:108], record[107:104], record[103:88], record[87:72]);
      return $sformatf("%h", record);
    endfunction

    task automatic take_record(input logic [128:0] record);
      int           swath;
      bit           eco;
      int           lane;
      logic [128:0] wanted;

      if (flight_swath.size() == 0) begin
        fail($sformatf("record with no swath in flight: %s", describe(record)));
        return;
      end
      if (!swath_open)
        open_swath();
      swath = flight_swath[0];
      eco = flight_eco[0];

      if (record[127:124] == 4'd1) begin
        lane = int'(record[123:121]);
        if (record[128] !== 1'b0)
          fail($sformatf("%s lane %0d record %0d: trap_last set on a trapezoid",
                         swath_label(swath), lane, lane_next[lane]));
        if (lane_next[lane] >= lane_count[lane]) begin
          fail($sformatf("%s lane %0d record %0d: unexpected %s", swath_label(swath), lane,
                         lane_next[lane], describe(record)));
        end else begin
          wanted = expect_mem[eco][lane_first[lane] + lane_next[lane]];
          if (record !== wanted)
            fail($sformatf("%s lane %0d record %0d: got %s, expected %s", swath_label(swath),
                           lane, lane_next[lane], describe(record), describe(wanted)));
        end
        lane_next[lane]++;
        traps_since_reset++;
      end else if (record[127:124] == 4'd2) begin
        for (int l = 0; l < 8; l++)
          if (lane_next[l] < lane_count[l])
            fail($sformatf("%s lane %0d: end record after %0d of %0d records",
                           swath_label(swath), l, lane_next[l], lane_count[l]));
        wanted = expect_mem[eco][swath_expect_first[eco][swath] + swath_expect_count[eco][swath] - 1];
        if (record !== wanted)
          fail($sformatf("%s: got %s, expected %s", swath_label(swath), describe(record),
                         describe(wanted)));
        flight_swath.pop_front();
        flight_eco.pop_front();
        swath_open = 0;
        ends_seen++;
        ends_since_reset++;
        if (record[107:104] != 4'd0)
          error_ends_since_reset++;
        last_end_record = record;
        last_end_fabric_cycle = vif.fabric_cycle_count;
      end else begin
        fail($sformatf("%s: record of type %0d: %h", swath_label(swath), record[127:124],
                       record[127:0]));
      end
    endtask

    task automatic output_monitor();
      forever begin
        @(negedge vif.core_clk);
        if (!vif.bench_ready)
          continue;

        if (vif.core_in_reset() && (vif.shape_tready !== 1'b0 || vif.trap_valid !== 1'b0))
          fail($sformatf("core in reset but shape_tready=%b trap_valid=%b", vif.shape_tready,
                         vif.trap_valid));

        if (vif.core_rst_n && vif.core_edges_since_rise >= 2 && vif.trap_valid && vif.trap_ready) begin
          take_record({vif.trap_last, vif.trap_data});
          last_progress_cycle = vif.core_cycle_count;
          transfer_run++;
          if (transfer_run > transfer_run_max)
            transfer_run_max = transfer_run;
        end else begin
          transfer_run = 0;
        end
      end
    endtask

    // A core reset drops every swath that has not sent its end record
    task automatic core_reset_monitor();
      forever begin
        @(negedge vif.core_rst_n);
        flight_swath.delete();
        flight_eco.delete();
        swath_open = 0;
        ends_since_reset = 0;
        traps_since_reset = 0;
        error_ends_since_reset = 0;
      end
    endtask

    task automatic irq_monitor();
      forever begin
        @(negedge vif.fabric_clk);
        if (vif.bench_ready && vif.ahb_irq === 1'b1 && !irq_previous)
          irq_rise_fabric_cycle = vif.fabric_cycle_count;
        irq_previous = vif.ahb_irq === 1'b1;
      end
    endtask

    // -------------------------------------------------------------------------
    // AHB master

    function automatic ahb_op_t ahb_op(input bit write, input logic [11:0] addr,
                                       input logic [31:0] data);
      ahb_op_t op;
      op.select = 1'b1;
      op.trans  = 2'b10;
      op.write  = write;
      op.size   = 3'b010;
      op.addr   = addr;
      op.data   = data;
      return op;
    endfunction

    // Runs ahb_ops back to back from the current cycle, which must be a fabric
    // edge plus the drive delay. The address phase of each transfer overlaps the
    // data phase of the one before.
    task automatic ahb_issue();
      int n;
      n = ahb_ops.size();
      ahb_read_data.delete();
      ahb_irq_seen.delete();
      for (int i = 0; i <= n; i++) begin
        if (i < n) begin
          vif.ahb_hsel_next   = ahb_ops[i].select;
          vif.ahb_htrans_next = ahb_ops[i].trans;
          vif.ahb_hwrite_next = ahb_ops[i].write;
          vif.ahb_hsize_next  = ahb_ops[i].size;
          vif.ahb_haddr_next  = ahb_ops[i].addr;
        end else begin
          vif.ahb_hsel_next   = 1'b0;
          vif.ahb_htrans_next = 2'b00;
          vif.ahb_hwrite_next = rand32() % 2 == 0;
          vif.ahb_haddr_next  = rand32() % 4096;
        end
        if (i > 0 && ahb_ops[i - 1].write)
          vif.ahb_hwdata_next = ahb_ops[i - 1].data;
        else
          vif.ahb_hwdata_next = rand32();

        @(negedge vif.fabric_clk);
        if (i > 0) begin
          ahb_irq_seen.push_back(vif.ahb_irq);
          if (!ahb_ops[i - 1].write) begin
            ahb_read_data.push_back(vif.ahb_hrdata);
            if (ahb_ops[i - 1].select && ahb_ops[i - 1].trans[1] && $isunknown(vif.ahb_hrdata))
              fail($sformatf("ahb_hrdata unknown reading 0x%03h", ahb_ops[i - 1].addr));
          end
        end
        @(posedge vif.fabric_clk);
        #(FABRIC_DRIVE_NS);
      end
    endtask

    task automatic ahb_run();
      @(posedge vif.fabric_clk);
      #(FABRIC_DRIVE_NS);
      ahb_issue();
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, addr, data));
      ahb_run();
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(0, addr, 0));
      ahb_run();
      data = ahb_read_data[0];
    endtask

    task automatic expect_reg(input logic [11:0] addr, input logic [31:0] wanted,
                              input string what);
      logic [31:0] value;
      ahb_read(addr, value);
      if (value !== wanted)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr,
                       value, wanted));
    endtask

    function automatic logic [31:0] control_readback(input logic [31:0] written);
      return written & (rev_eco ? 32'h0000_0107 : 32'h0000_0007);
    endfunction

    // Writes CONTROL when no header is offered, so the next header copies the
    // new settings
    task automatic set_control(input logic [31:0] value);
      ahb_write(REG_CONTROL, value);
      control_shadow = value;
      source_eco_next = rev_eco && value[8];
      fabric_cycles(4);
    endtask

    function automatic bit irq_rule(input logic [31:0] control, input logic [31:0] irq);
      return (irq[0] && control[1]) || (irq[1] && control[2]);
    endfunction

    // Reads CONTROL and IRQ back to back and checks ahb_irq during the IRQ read
    task automatic check_irq_pin(input string what, output logic [31:0] irq);
      logic [31:0] control;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_ops.push_back(ahb_op(0, REG_IRQ, 0));
      ahb_run();
      control = ahb_read_data[0];
      irq = ahb_read_data[1];
      if (ahb_irq_seen[1] !== irq_rule(control, irq))
        fail($sformatf("%s: ahb_irq=%b with CONTROL=0x%08h IRQ=0x%08h", what, ahb_irq_seen[1],
                       control, irq));
    endtask

    // -------------------------------------------------------------------------
    // Sequences

    // Moves core_rst_n at a random point of the coming cycle and returns once
    // the pin has moved
    task automatic drive_core_reset(input bit level);
      real delay;
      delay = 0.05 + 0.5 * rand_fraction();

      // The pin moves 0.3 periods after the edge plus this delay. Keep it off
      // the falling edge, where the monitors sample the pin and would race it.
      if (delay > 0.17 && delay < 0.23)
        delay += 0.06;
      vif.core_rst_n_delay_ns = core_period_ns * delay;
      vif.core_rst_n_next = level;
      while (vif.core_rst_n !== level)
        core_cycles(1);
    endtask

    // Moves fabric_rst_n in the coming cycle, either with the other AHB inputs
    // or at a random point after them
    task automatic drive_fabric_reset(input bit level, input bit with_inputs);
      vif.fabric_rst_n_delay_ns = with_inputs ? 0.0 : FABRIC_PERIOD_NS * (0.05 + 0.5 * rand_fraction());
      vif.fabric_rst_n_next = level;
    endtask

    task automatic reset_all();
      fabric_cycles(6);
      drive_fabric_reset(1'b1, 1);
      drive_core_reset(1'b1);
      core_cycles(4);
      fabric_cycles(2);
      control_shadow = '0;
      vif.bench_ready = 1;
    endtask

    task automatic send_case(input int index);
      for (int s = 0; s < case_swath_count[index]; s++)
        plan.push_back(case_swath_first[index] + s);
    endtask

    task automatic report_stall(input string what);
      string lanes;
      lanes = "";
      if (swath_open)
        for (int l = 0; l < LANES; l++)
          lanes = {lanes, $sformatf(" lane %0d %0d/%0d", l, lane_next[l], lane_count[l])};
      if (flight_swath.size() > 0)
        fatal($sformatf("%s: no progress on %s,%s", what, swath_label(flight_swath[0]), lanes));
      if (source_active)
        fatal($sformatf("%s: input stuck at beat %0d of %s", what,
                        source_beat - swath_beat_first[source_swath], swath_label(source_swath)));
      fatal($sformatf("%s: no progress", what));
    endtask

    task automatic wait_swaths(input string what);
      last_progress_cycle = vif.core_cycle_count;
      while (!source_idle() || flight_swath.size() > 0) begin
        core_cycles(1);
        if (vif.core_cycle_count - last_progress_cycle > STALL_LIMIT)
          report_stall(what);
      end
    endtask

    task automatic wait_headers(input int count, input string what);
      last_progress_cycle = vif.core_cycle_count;
      while (headers_accepted < count) begin
        core_cycles(1);
        if (vif.core_cycle_count - last_progress_cycle > STALL_LIMIT)
          report_stall(what);
      end
    endtask

    task automatic run_one(input int swath, input string what);
      plan.push_back(swath);
      wait_swaths(what);
    endtask

    task automatic read_counters(output logic [31:0] values [5]);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(0, REG_SWATHS, 0));
      ahb_ops.push_back(ahb_op(0, REG_EDGES, 0));
      ahb_ops.push_back(ahb_op(0, REG_TRAPS, 0));
      ahb_ops.push_back(ahb_op(0, REG_EXTRA, 0));
      ahb_ops.push_back(ahb_op(0, REG_LONGEST, 0));
      ahb_run();
      for (int i = 0; i < 5; i++)
        values[i] = ahb_read_data[i];
    endtask

    // Counters against what the checker saw since the last core reset, and
    // against the case totals when exactly that case was sent once
    task automatic check_counters(input string what, input int stats_case);
      logic [31:0] values [5];
      fabric_cycles(SETTLE_FABRIC);
      read_counters(values);
      if (values[0] != ends_since_reset)
        fail($sformatf("%s: SWATHS reads %0d, %0d end records seen", what, values[0],
                       ends_since_reset));
      if (values[2] != traps_since_reset)
        fail($sformatf("%s: TRAPEZOIDS reads %0d, %0d trapezoid records seen", what,
                       values[2], traps_since_reset));
      if (stats_case >= 0) begin
        if (!case_has_stats[stats_case])
          fail($sformatf("%s: tests/cases/%s.stats.hex missing", what, case_name[stats_case]));
        else begin
          if (values[0] != case_stats[stats_case][0])
            fail($sformatf("%s: SWATHS reads %0d, case has %0d", what, values[0],
                           case_stats[stats_case][0]));
          if (values[1] != case_stats[stats_case][1])
            fail($sformatf("%s: EDGES reads %0d, case has %0d pieces", what, values[1],
                           case_stats[stats_case][1]));
          if (!rev_eco && values[2] != case_stats[stats_case][2])
            fail($sformatf("%s: TRAPEZOIDS reads %0d, case has %0d", what, values[2],
                           case_stats[stats_case][2]));
          if (error_ends_since_reset != case_stats[stats_case][3])
            fail($sformatf("%s: %0d swaths ended with an error, case has %0d", what,
                           error_ends_since_reset, case_stats[stats_case][3]));
        end
        if (case_moves(stats_case) <= 2 && values[3] != 0)
          fail($sformatf("%s: EXTRA_PASSES reads %0d, but no piece of the case moves more than two places",
                         what, values[3]));
      end
      $display("%s: swaths %0d edges %0d trapezoids %0d extra passes %0d longest scanline %0d",
               what, values[0], values[1], values[2], values[3], values[4]);
    endtask

    function automatic logic [31:0] run_control();
      return CTRL_ENABLE | CTRL_DONE_IE | CTRL_ERR_IE | (rev_eco ? CTRL_ORDER : 32'h0);
    endfunction

    // -------------------------------------------------------------------------
    // Tests

    task automatic test_workload();
      int          index;
      logic [31:0] values [5];
      load_case(case_for("workload"), index);
      reset_all();
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      set_control(run_control());
      send_case(index);
      wait_swaths("workload");
      check_counters("workload", index);
      read_counters(values);
      if (values[3] != 0)
        fail($sformatf("workload: EXTRA_PASSES reads %0d, expected 0", values[3]));
      $display("FIGURE lane_scanline_cycles %0d", values[4]);
      if (values[4] < 256)
        fail($sformatf("workload: LONGEST_SCANLINE %0d is below one cycle per piece of a full lane",
                       values[4]));
    endtask

    task automatic test_basic();
      int index;
      load_case(case_for("basic"), index);
      reset_all();
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      set_control(run_control());
      send_case(index);
      wait_swaths("basic");
      check_counters("basic", index);
    endtask

    task automatic test_moves();
      int          index;
      int          swath;
      logic [31:0] passes_before;
      logic [31:0] passes_after;
      int          moved;
      load_case(case_for("moves"), index);
      reset_all();
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      set_control(run_control());
      passes_before = 0;
      moved = 0;
      for (int s = 0; s < case_swath_count[index]; s++) begin
        swath = case_swath_first[index] + s;
        run_one(swath, "moves");
        fabric_cycles(SETTLE_FABRIC);
        ahb_read(REG_EXTRA, passes_after);
        if (passes_after < passes_before)
          fail($sformatf("moves: EXTRA_PASSES fell from %0d to %0d", passes_before, passes_after));
        if (passes_after > passes_before) begin
          $display("moves: %s took %0d extra passes", swath_label(swath), passes_after - passes_before);
          moved++;
          if (swath_moves[swath] <= 2)
            fail($sformatf("moves: %s took %0d extra passes, but no piece moves more than two places",
                           swath_label(swath), passes_after - passes_before));
        end
        passes_before = passes_after;
      end
      if (moved == 0)
        fail("moves: no swath took an extra ordering pass");
      check_counters("moves", index);
    endtask

    task automatic test_errors();
      int          index;
      int          swath;
      int          error_swaths;
      bit          error_pending;
      logic [31:0] first_error;
      logic [31:0] irq;
      logic [31:0] code;
      logic [31:0] enables;
      logic [31:0] passes_before;
      logic [31:0] passes_after;
      logic [15:0] codes_seen;

      load_case(case_for("errors"), index);
      reset_all();
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      error_pending = 0;
      error_swaths = 0;
      codes_seen = '0;
      first_error = '0;
      passes_before = 0;

      for (int s = 0; s < case_swath_count[index]; s++) begin
        swath = case_swath_first[index] + s;

        // Interrupt enables take every combination in turn
        enables = (s % 4 == 1 || s % 4 == 3 ? CTRL_DONE_IE : 0) | (s % 4 >= 2 ? CTRL_ERR_IE : 0);
        set_control(CTRL_ENABLE | enables | (rev_eco ? CTRL_ORDER : 0));
        run_one(swath, "errors");
        fabric_cycles(SETTLE_FABRIC);

        code = last_end_record[107:104];
        codes_seen[code[3:0]] = 1'b1;
        if (code != 0) begin
          error_swaths++;
          if (!error_pending)
            first_error = {last_end_record[103:88], 12'h000, last_end_record[107:104]};
          error_pending = 1;
        end

        ahb_read(REG_EXTRA, passes_after);
        if (swath_moves[swath] <= 2 && passes_after != passes_before)
          fail($sformatf("errors: EXTRA_PASSES went from %0d to %0d in %s, where no piece moves more than two places",
                         passes_before, passes_after, swath_label(swath)));
        passes_before = passes_after;

        check_irq_pin($sformatf("errors: after %s", swath_label(swath)), irq);
        if (irq !== {30'h0, error_pending, 1'b1})
          fail($sformatf("errors: after %s IRQ reads 0x%08h, expected 0x%08h", swath_label(swath),
                         irq, {30'h0, error_pending, 1'b1}));
        if (error_pending)
          expect_reg(REG_ERROR, first_error, $sformatf("errors: after %s", swath_label(swath)));

        // An odd-numbered error stays pending until the next error swath, which
        // must not replace it in ERROR
        if (code != 0 && error_swaths % 2 == 0) begin
          ahb_write(REG_IRQ, 32'h3);
          error_pending = 0;
        end else begin
          ahb_write(REG_IRQ, 32'h1);
        end
        check_irq_pin("errors: after clearing", irq);
        if (irq !== {30'h0, error_pending, 1'b0})
          fail($sformatf("errors: IRQ reads 0x%08h after clearing", irq));
      end

      if (error_swaths == 0)
        fail("errors: no swath of the case ends with an error");
      $display("errors: %0d swaths ended with an error, codes seen %b", error_swaths, codes_seen);
      check_counters("errors", index);
    endtask

    task automatic test_backpressure();
      int small_index;
      int basic_index;
      load_case(case_for("small"), small_index);
      if (case_override.len() == 0)
        load_case("basic", basic_index);
      reset_all();
      sink_mode = SINK_RANDOM;
      source_gap_percent = rand_range(10, 40);
      set_control(run_control());
      for (int i = 0; i < cases_loaded; i++)
        send_case(i);
      wait_swaths("backpressure");

      // Let a full buffer drain at one record a cycle
      sink_mode = SINK_HOLD;
      source_gap_percent = 0;
      send_case(small_index);
      core_cycles(2000);
      sink_mode = SINK_ALWAYS;
      wait_swaths("backpressure");

      check_counters("backpressure", -1);
      $display("backpressure: longest run of back-to-back records %0d", transfer_run_max);
      if (transfer_run_max < 8)
        fail($sformatf("backpressure: longest run of back-to-back records is %0d, 8 needed",
                       transfer_run_max));
    endtask

    function automatic int longest_swath(input int index, input bit by_records);
      int best;
      int best_size;
      int size;
      best = case_swath_first[index];
      best_size = -1;
      for (int s = case_swath_first[index]; s < case_swath_first[index] + case_swath_count[index]; s++) begin
        size = by_records ? swath_trapezoids(s, 0) : swath_beat_count[s];
        if (size > best_size) begin
          best = s;
          best_size = size;
        end
      end
      return best;
    endfunction

    task automatic check_registers_kept(input string what, input logic [31:0] irq_before,
                                        input logic [31:0] swaths_before,
                                        input logic [31:0] edges_before);
      logic [31:0] status;
      logic [31:0] edges_first;
      logic [31:0] edges_second;
      expect_reg(REG_ID, ID_VALUE, what);
      expect_reg(REG_CONTROL, control_readback(control_shadow), what);
      expect_reg(REG_IRQ, irq_before, what);
      expect_reg(REG_SWATHS, swaths_before, what);
      ahb_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("%s: STATUS.core_reset reads 0 during a core reset", what));
      ahb_read(REG_EDGES, edges_first);
      fabric_cycles(SETTLE_FABRIC);
      ahb_read(REG_EDGES, edges_second);
      if (edges_first !== edges_second || edges_first < edges_before)
        fail($sformatf("%s: EDGES reads %0d then %0d during reset, %0d before the swath", what,
                       edges_first, edges_second, edges_before));
    endtask

    // Waits until the swath in flight has sent some of its records, leaving at
    // least three still to come
    task automatic wait_mid_output(input int swath, input string what);
      int target;
      int records;
      records = swath_trapezoids(swath, source_eco_next);
      if (records < 4)
        fatal($sformatf("%s: %s has %0d records, 4 needed", what, swath_label(swath), records));
      target = traps_since_reset + rand_range(1, records - 3);
      last_progress_cycle = vif.core_cycle_count;
      while (traps_since_reset < target) begin
        core_cycles(1);
        if (flight_swath.size() == 0 && source_idle())
          fatal($sformatf("%s: swath ended before the reset", what));
        if (vif.core_cycle_count - last_progress_cycle > STALL_LIMIT)
          report_stall(what);
      end
    endtask

    // Pulses core_rst_n once the swath has had the given number of beats
    // accepted, then checks that the same swath runs whole after the reset
    task automatic reset_after_beats(input int swath, input int beats);
      int target;
      target = beats_accepted + beats;
      plan.push_back(swath);
      last_progress_cycle = vif.core_cycle_count;
      while (beats_accepted < target) begin
        core_cycles(1);
        if (vif.core_cycle_count - last_progress_cycle > STALL_LIMIT)
          report_stall("core_reset: reset at a beat");
      end
      drive_core_reset(1'b0);
      core_cycles(rand_range(1, 4));
      drive_core_reset(1'b1);
      run_one(swath, $sformatf("core_reset: %s after a reset at beat %0d",
                               swath_label(swath), beats));
    endtask

    // Waits until STATUS shows the sort phase of the swath in flight
    task automatic wait_sort_phase(input string what);
      logic [31:0] status;
      last_progress_cycle = vif.core_cycle_count;
      forever begin
        ahb_read(REG_STATUS, status);
        if (status[3:1] == 3'd2)
          break;
        if (status[3:1] > 3'd2 || flight_swath.size() == 0)
          fatal($sformatf("%s: the sort phase was not seen (STATUS 0x%08h)", what, status));
        if (vif.core_cycle_count - last_progress_cycle > STALL_LIMIT)
          report_stall(what);
      end
    endtask

    task automatic test_core_reset();
      int          index;
      int          sort_index;
      int          swath;
      int          target;
      int          accepted_before;
      longint      release_cycle;
      logic [31:0] irq_before;
      logic [31:0] values [5];
      logic [31:0] status;

      load_case(case_for("reset"), index);
      load_case(case_for("workload"), sort_index);
      reset_all();
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      set_control(run_control());
      run_one(case_swath_first[index], "core_reset: first swath");
      check_counters("core_reset: first swath", -1);

      // Reset while the input flows
      swath = longest_swath(index, 0);
      if (swath_beat_count[swath] < 3)
        fatal($sformatf("core_reset: %s has fewer than three beats", swath_label(swath)));
      read_counters(values);
      ahb_read(REG_IRQ, irq_before);
      target = beats_accepted + rand_range(1, swath_beat_count[swath] - 2);
      plan.push_back(swath);
      while (beats_accepted < target)
        core_cycles(1);
      drive_core_reset(1'b0);
      fabric_cycles(8);
      check_registers_kept("core_reset: reset in load", irq_before, values[0], values[1]);
      drive_core_reset(1'b1);

      fabric_cycles(SETTLE_FABRIC);
      ahb_read(REG_STATUS, status);
      if (status !== 0)
        fail($sformatf("core_reset: STATUS reads 0x%08h after the reset", status));
      read_counters(values);
      for (int i = 0; i < 5; i++)
        if (values[i] !== 0)
          fail($sformatf("core_reset: counter 0x%03h reads %0d after the reset",
                         REG_SWATHS + 12'(4 * i), values[i]));
      expect_reg(REG_CONTROL, control_readback(control_shadow), "core_reset: after the reset");
      run_one(swath, "core_reset: swath after a reset in load");

      // A reset at every beat of every swath, so that each unit of the front
      // end meets it while holding an item
      for (int s = case_swath_first[index]; s < case_swath_first[index] + case_swath_count[index]; s++)
        for (int beats = 1; beats < swath_beat_count[s]; beats++)
          reset_after_beats(s, beats);

      // Reset while the lanes sort, at a random point of the phase
      swath = case_swath_first[sort_index];
      fabric_cycles(SETTLE_FABRIC);
      read_counters(values);
      ahb_read(REG_IRQ, irq_before);
      plan.push_back(swath);
      wait_headers(headers_accepted + 1, "core_reset: reset in sort");
      wait_sort_phase("core_reset: reset in sort");
      core_cycles(rand_range(0, 800));
      drive_core_reset(1'b0);
      fabric_cycles(8);
      check_registers_kept("core_reset: reset in sort", irq_before, values[0], values[1]);
      drive_core_reset(1'b1);
      run_one(case_swath_first[index], "core_reset: swath after a reset in sort");

      // Reset while records flow
      swath = longest_swath(index, 1);
      fabric_cycles(SETTLE_FABRIC);
      read_counters(values);
      ahb_read(REG_IRQ, irq_before);
      plan.push_back(swath);
      wait_mid_output(swath, "core_reset: reset in sweep");
      drive_core_reset(1'b0);
      fabric_cycles(8);
      check_registers_kept("core_reset: reset in sweep", irq_before, values[0], values[1]);

      // The next header is offered from the first cycle after the reset ends
      accepted_before = headers_accepted;
      plan.push_back(swath);
      drive_core_reset(1'b1);
      while (vif.core_edges_since_rise < 2)
        core_cycles(1);
      release_cycle = vif.core_cycle_count;
      wait_headers(accepted_before + 1, "core_reset: header after the reset");
      $display("core_reset: header taken %0d cycles after the reset ended",
               header_accept_cycle - release_cycle);
      if (header_accept_cycle - release_cycle > 12)
        fail($sformatf("core_reset: header waited %0d cycles after the reset ended",
                       header_accept_cycle - release_cycle));
      wait_swaths("core_reset: swath after a reset in sweep");

      run_one(case_swath_first[index], "core_reset: last swath");
      check_counters("core_reset: end", -1);
    endtask

    // Asserts fabric_rst_n at a random point and releases it with the next
    // AHB inputs, so that a transfer issued right after this task has its
    // address phase in the first cycle after the release
    task automatic fabric_reset_pulse(input int cycles);
      fabric_cycles(1);
      drive_fabric_reset(1'b0, 0);
      fabric_cycles(cycles);
      drive_fabric_reset(1'b1, 1);
      control_shadow = '0;
      source_eco_next = 0;
    endtask

    task automatic test_fabric_reset();
      int          index;
      int          swath;
      int          refilled;
      logic [31:0] control;
      logic [31:0] value;
      logic [31:0] values [5];

      load_case(case_for("reset"), index);
      reset_all();
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      control = run_control();
      set_control(control);
      run_one(case_swath_first[index], "fabric_reset: first swath");
      swath = longest_swath(index, 1);

      // Pulse during the load, then a write and reads from the first cycle. The
      // output is held so that the swath cannot end before the reads.
      sink_mode = SINK_HOLD;
      plan.push_back(swath);
      wait_headers(headers_accepted + 1, "fabric_reset: header");
      core_cycles(rand_range(2, 20));
      fabric_reset_pulse(3);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, REG_CONTROL, control));
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_ops.push_back(ahb_op(0, REG_IRQ, 0));
      ahb_ops.push_back(ahb_op(0, REG_ERROR, 0));
      ahb_ops.push_back(ahb_op(0, REG_SWATHS, 0));
      ahb_issue();
      control_shadow = control;
      source_eco_next = rev_eco && control[8];
      if (ahb_read_data[0] !== control_readback(control))
        fail($sformatf("fabric_reset: CONTROL written in the first cycle reads 0x%08h",
                       ahb_read_data[0]));
      if (ahb_read_data[1] !== 0 || ahb_read_data[2] !== 0)
        fail($sformatf("fabric_reset: IRQ 0x%08h ERROR 0x%08h after the reset", ahb_read_data[1],
                       ahb_read_data[2]));
      if (ahb_read_data[3] !== 0 && ahb_read_data[3] !== ends_since_reset)
        fail($sformatf("fabric_reset: SWATHS reads %0d after the reset, expected 0 or %0d",
                       ahb_read_data[3], ends_since_reset));
      fabric_cycles(SETTLE_FABRIC);
      expect_reg(REG_SWATHS, ends_since_reset, "fabric_reset: counters refilled");
      sink_mode = SINK_ALWAYS;
      wait_swaths("fabric_reset: swath across a reset in load");
      fabric_cycles(SETTLE_FABRIC);
      expect_reg(REG_IRQ, 32'h1, "fabric_reset: swath ended after the reset");

      // Pulse while records flow, then a read and a write from the first cycle
      plan.push_back(swath);
      wait_mid_output(swath, "fabric_reset: reset in sweep");
      fabric_reset_pulse(4);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_ops.push_back(ahb_op(1, REG_CONTROL, control));
      ahb_ops.push_back(ahb_op(0, REG_ID, 0));
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_issue();
      control_shadow = control;
      source_eco_next = rev_eco && control[8];
      if (ahb_read_data[0] !== 0)
        fail($sformatf("fabric_reset: CONTROL reads 0x%08h in the first cycle after the reset",
                       ahb_read_data[0]));
      if (ahb_read_data[1] !== ID_VALUE || ahb_read_data[2] !== control_readback(control))
        fail($sformatf("fabric_reset: ID 0x%08h CONTROL 0x%08h after the first-cycle write",
                       ahb_read_data[1], ahb_read_data[2]));
      wait_swaths("fabric_reset: swath across a reset in sweep");

      // End record sent while the AHB side is in reset. A write during the
      // reset must be ignored, and SWATHS must count the swath once refilled.
      sink_mode = SINK_HOLD;
      plan.push_back(swath);
      wait_headers(headers_accepted + 1, "fabric_reset: header");
      while (!source_idle())
        core_cycles(1);
      core_cycles(100);
      fabric_cycles(1);
      drive_fabric_reset(1'b0, 0);
      fabric_cycles(2);
      ahb_write(REG_CONTROL, control);
      sink_mode = SINK_ALWAYS;
      wait_swaths("fabric_reset: swath ending in the reset");

      // The reset outlasts the lag limit after the end record, so from its
      // release SWATHS may read only 0 or the new count
      fabric_cycles(SETTLE_FABRIC);
      drive_fabric_reset(1'b1, 1);
      control_shadow = '0;
      source_eco_next = 0;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_ops.push_back(ahb_op(0, REG_ERROR, 0));
      for (int i = 0; i < 18; i++)
        ahb_ops.push_back(ahb_op(0, REG_SWATHS, 0));
      ahb_issue();
      if (ahb_read_data[0] !== 0)
        fail($sformatf("fabric_reset: CONTROL reads 0x%08h after a write during the reset",
                       ahb_read_data[0]));
      if (ahb_read_data[1] !== 0)
        fail($sformatf("fabric_reset: ERROR reads 0x%08h after the reset", ahb_read_data[1]));
      refilled = -1;
      for (int i = 2; i < 20; i++) begin
        if (ahb_read_data[i] !== 0 && ahb_read_data[i] !== ends_since_reset)
          fail($sformatf("fabric_reset: SWATHS reads %0d in cycle %0d after the reset, 0 or %0d expected",
                         ahb_read_data[i], i + 1, ends_since_reset));
        if (refilled < 0 && ahb_read_data[i] === ends_since_reset)
          refilled = i + 1;
      end
      if (refilled < 0 || refilled > 16)
        fail($sformatf("fabric_reset: SWATHS not refilled 16 cycles after the reset (%0d)", refilled));
      $display("fabric_reset: SWATHS refilled in cycle %0d after the reset", refilled);
      fabric_cycles(SETTLE_FABRIC);
      read_counters(values);
      if (values[0] !== ends_since_reset)
        fail($sformatf("fabric_reset: SWATHS reads %0d, %0d end records seen", values[0],
                       ends_since_reset));
      ahb_read(REG_IRQ, value);
      $display("fabric_reset: IRQ reads 0x%08h after an end record sent during the reset", value);

      // The next header waits for the enable, then runs with the new settings
      plan.push_back(case_swath_first[index]);
      core_cycles(100);
      if (flight_swath.size() != 0)
        fail("fabric_reset: header taken while CONTROL.enable is 0 after the reset");
      source_eco_next = rev_eco && control[8];
      ahb_write(REG_CONTROL, control);
      control_shadow = control;
      wait_swaths("fabric_reset: last swath");
      check_counters("fabric_reset: end", -1);
    endtask

    task automatic test_regs();
      int          small_index;
      int          errors_index;
      int          swath;
      int          error_swath;
      int          phases_seen;
      int          latency;
      int          attempts;
      int          collisions;
      logic [31:0] value;
      logic [31:0] irq;
      logic [31:0] edges_before;
      logic [31:0] control;
      logic        irq_before_edge;
      logic        irq_after_edge;
      longint      target_cycle;
      int          wait_start;
      int          accepted_before;
      logic [11:0] unmapped [10];

      unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h044, 12'h084, 12'h104, 12'h204, 12'h404,
                   12'h804, 12'hFFC};
      load_case(case_for("small"), small_index);
      load_case(case_for("errors"), errors_index);
      reset_all();
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      swath = case_swath_first[small_index];
      error_swath = -1;
      for (int s = case_swath_first[errors_index];
           s < case_swath_first[errors_index] + case_swath_count[errors_index]; s++)
        if (error_swath < 0 && beat_mem[swath_beat_first[s]][127:124] == 4'd1 &&
            expect_mem[0][swath_expect_first[0][s] + swath_expect_count[0][s] - 1][107:104] != 0)
          error_swath = s;
      if (error_swath < 0)
        fatal("regs: no swath of the errors case ends with an error");

      // Reset values
      expect_reg(REG_ID, ID_VALUE, "regs: reset");
      expect_reg(REG_CONTROL, 0, "regs: reset");
      expect_reg(REG_STATUS, 0, "regs: reset");
      expect_reg(REG_IRQ, 0, "regs: reset");
      expect_reg(REG_ERROR, 0, "regs: reset");
      fabric_cycles(SETTLE_FABRIC);
      for (int i = 0; i < 5; i++)
        expect_reg(REG_SWATHS + 12'(4 * i), 0, "regs: reset");

      // CONTROL bits
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        ahb_write(REG_CONTROL, 32'h1 << bit_index);
        expect_reg(REG_CONTROL, control_readback(32'h1 << bit_index),
                   $sformatf("regs: CONTROL bit %0d", bit_index));
      end
      ahb_write(REG_CONTROL, 32'hFFFF_FFFF);
      expect_reg(REG_CONTROL, control_readback(32'hFFFF_FFFF), "regs: CONTROL all ones");

      // Read-only and unmapped words ignore writes and read zero
      ahb_write(REG_CONTROL, 32'h0000_0006);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, REG_ID, 32'hFFFF_FFFF));
      ahb_ops.push_back(ahb_op(1, REG_STATUS, 32'hFFFF_FFFF));
      ahb_ops.push_back(ahb_op(1, REG_ERROR, 32'hFFFF_FFFF));
      ahb_ops.push_back(ahb_op(1, REG_SWATHS, 32'hFFFF_FFFF));
      ahb_ops.push_back(ahb_op(1, REG_EDGES, 32'hFFFF_FFFF));
      ahb_ops.push_back(ahb_op(1, REG_TRAPS, 32'hFFFF_FFFF));
      ahb_ops.push_back(ahb_op(1, REG_EXTRA, 32'hFFFF_FFFF));
      ahb_ops.push_back(ahb_op(1, REG_LONGEST, 32'hFFFF_FFFF));
      for (int i = 0; i < 10; i++)
        ahb_ops.push_back(ahb_op(1, unmapped[i], 32'hFFFF_FFFF));
      ahb_run();
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(0, REG_ID, 0));
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_ops.push_back(ahb_op(0, REG_STATUS, 0));
      ahb_ops.push_back(ahb_op(0, REG_IRQ, 0));
      ahb_ops.push_back(ahb_op(0, REG_ERROR, 0));
      ahb_ops.push_back(ahb_op(0, REG_SWATHS, 0));
      for (int i = 0; i < 10; i++)
        ahb_ops.push_back(ahb_op(0, unmapped[i], 0));
      ahb_run();
      if (ahb_read_data[0] !== ID_VALUE || ahb_read_data[1] !== 32'h6 ||
          ahb_read_data[2] !== 0 || ahb_read_data[3] !== 0 || ahb_read_data[4] !== 0 ||
          ahb_read_data[5] !== 0)
        fail($sformatf("regs: writes to read-only or unmapped words took effect: ID 0x%08h CONTROL 0x%08h STATUS 0x%08h IRQ 0x%08h ERROR 0x%08h SWATHS 0x%08h",
                       ahb_read_data[0], ahb_read_data[1], ahb_read_data[2], ahb_read_data[3],
                       ahb_read_data[4], ahb_read_data[5]));
      for (int i = 0; i < 10; i++)
        if (ahb_read_data[6 + i] !== 0)
          fail($sformatf("regs: unmapped word 0x%03h reads 0x%08h", unmapped[i],
                         ahb_read_data[6 + i]));

      // Byte addresses and sizes select the whole word
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(0, 12'h001, 0));
      ahb_ops.push_back(ahb_op(0, 12'h002, 0));
      ahb_ops.push_back(ahb_op(0, 12'h003, 0));
      ahb_ops.push_back(ahb_op(1, 12'h005, 32'h0000_0001));
      ahb_ops[3].size = 3'b000;
      ahb_ops.push_back(ahb_op(0, 12'h006, 0));
      ahb_ops[4].size = 3'b001;
      ahb_run();
      if (ahb_read_data[0] !== ID_VALUE || ahb_read_data[1] !== ID_VALUE ||
          ahb_read_data[2] !== ID_VALUE || ahb_read_data[3] !== 32'h1)
        fail($sformatf("regs: byte addressing reads 0x%08h 0x%08h 0x%08h 0x%08h",
                       ahb_read_data[0], ahb_read_data[1], ahb_read_data[2], ahb_read_data[3]));

      // IDLE, BUSY and unselected transfers do nothing
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, REG_CONTROL, 32'h0000_0006));
      ahb_ops[0].trans = 2'b00;
      ahb_ops.push_back(ahb_op(1, REG_CONTROL, 32'h0000_0006));
      ahb_ops[1].trans = 2'b01;
      ahb_ops.push_back(ahb_op(1, REG_CONTROL, 32'h0000_0006));
      ahb_ops[2].select = 1'b0;
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_run();
      if (ahb_read_data[0] !== 32'h1)
        fail($sformatf("regs: an idle, busy or unselected write changed CONTROL to 0x%08h",
                       ahb_read_data[0]));

      // Zero-wait transfers back to back
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, REG_CONTROL, 32'h0000_0104));
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_ops.push_back(ahb_op(1, REG_CONTROL, 32'h0000_0002));
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_ops.push_back(ahb_op(0, REG_ID, 0));
      ahb_ops.push_back(ahb_op(1, REG_IRQ, 32'hFFFF_FFFF));
      ahb_ops.push_back(ahb_op(0, REG_IRQ, 0));
      ahb_ops.push_back(ahb_op(1, REG_CONTROL, 32'h0000_0000));
      ahb_ops.push_back(ahb_op(0, REG_CONTROL, 0));
      ahb_run();
      if (ahb_read_data[0] !== control_readback(32'h104) || ahb_read_data[1] !== 32'h2 ||
          ahb_read_data[2] !== ID_VALUE || ahb_read_data[3] !== 0 || ahb_read_data[4] !== 0)
        fail($sformatf("regs: back-to-back transfers read 0x%08h 0x%08h 0x%08h 0x%08h 0x%08h",
                       ahb_read_data[0], ahb_read_data[1], ahb_read_data[2], ahb_read_data[3],
                       ahb_read_data[4]));
      control_shadow = 0;
      source_eco_next = 0;

      // A header waits while the enable is 0
      control = CTRL_DONE_IE | (rev_eco ? CTRL_ORDER : 0);
      set_control(control);
      accepted_before = beats_accepted;
      plan.push_back(swath);
      core_cycles(300);
      if (beats_accepted != accepted_before)
        fail("regs: header taken while CONTROL.enable is 0");
      control |= CTRL_ENABLE;

      // Phases while the swath runs with the output held
      sink_mode = SINK_HOLD;
      ahb_write(REG_CONTROL, control);
      control_shadow = control;
      phases_seen = 0;
      for (int i = 0; i < 150; i++) begin
        ahb_read(REG_STATUS, value);
        if (value[3:1] > 3'd4 || value[0] !== 1'b0 || value[31:5] !== 0)
          fail($sformatf("regs: STATUS reads 0x%08h during a swath", value));
        phases_seen |= 1 << value[3:1];
      end
      sink_mode = SINK_ALWAYS;
      wait_swaths("regs: swath after enable");
      if ((phases_seen & 32'h1E) == 0)
        fail($sformatf("regs: STATUS stayed idle through a swath (phases seen %b)", phases_seen[4:0]));
      fabric_cycles(SETTLE_FABRIC);
      ahb_read(REG_STATUS, value);
      if (value !== 0)
        fail($sformatf("regs: STATUS reads 0x%08h after the swath", value));
      $display("regs: phases seen during a swath %b", phases_seen[4:0]);

      // Interrupt pin against every enable, done set
      ahb_read(REG_EDGES, edges_before);
      if (edges_before == 0)
        fail("regs: EDGES reads 0 after a swath");
      for (int enables = 0; enables < 4; enables++) begin
        ahb_write(REG_CONTROL, CTRL_ENABLE | (32'(enables) << 1));
        @(negedge vif.fabric_clk);
        if (vif.ahb_irq !== enables[0])
          fail($sformatf("regs: ahb_irq=%b right after CONTROL=0x%08h with IRQ.done set", vif.ahb_irq,
                         CTRL_ENABLE | (32'(enables) << 1)));
        check_irq_pin($sformatf("regs: done set, enables %0d", enables), irq);
        if (irq !== 32'h1)
          fail($sformatf("regs: IRQ reads 0x%08h after a clean swath", irq));
      end

      // A write of IRQ waiting in its address phase behind another slave's wait state
      vif.ahb_hsel_next = 1'b1;
      vif.ahb_htrans_next = 2'b10;
      vif.ahb_hwrite_next = 1'b1;
      vif.ahb_haddr_next = REG_IRQ;
      vif.ahb_hsize_next = 3'b010;
      vif.ahb_hwdata_next = 32'hFFFF_FFFF;
      vif.ahb_hready_next = 1'b0;
      fabric_cycles(2);
      vif.ahb_hready_next = 1'b1;
      fabric_cycles(1);
      vif.ahb_hsel_next = 1'b0;
      vif.ahb_htrans_next = 2'b00;
      vif.ahb_hwdata_next = 32'h0000_0000;
      fabric_cycles(1);
      expect_reg(REG_IRQ, 32'h1, "regs: write held by ahb_hready");

      // W1C of one bit leaves the other
      ahb_write(REG_IRQ, 32'h2);
      expect_reg(REG_IRQ, 32'h1, "regs: clearing the error bit");
      ahb_write(REG_IRQ, 32'h0);
      expect_reg(REG_IRQ, 32'h1, "regs: writing zero to IRQ");
      ahb_write(REG_IRQ, 32'h1);
      expect_reg(REG_IRQ, 32'h0, "regs: clearing the done bit");

      // Error swath, then the pin against every enable
      control = CTRL_ENABLE | (rev_eco ? CTRL_ORDER : 0);
      set_control(control);
      run_one(error_swath, "regs: error swath");
      fabric_cycles(SETTLE_FABRIC);
      expect_reg(REG_ERROR, {last_end_record[103:88], 12'h000, last_end_record[107:104]},
                 "regs: ERROR after an error swath");
      for (int enables = 0; enables < 4; enables++) begin
        ahb_write(REG_CONTROL, control | (32'(enables) << 1));
        check_irq_pin($sformatf("regs: error set, enables %0d", enables), irq);
        if (irq !== 32'h3)
          fail($sformatf("regs: IRQ reads 0x%08h after an error swath", irq));
      end
      ahb_write(REG_IRQ, 32'h1);
      check_irq_pin("regs: error left set", irq);
      if (irq !== 32'h2)
        fail($sformatf("regs: IRQ reads 0x%08h after clearing done", irq));
      ahb_write(REG_IRQ, 32'h2);
      expect_reg(REG_IRQ, 32'h0, "regs: clearing the error bit");

      // Latency from the end record to the interrupt pin
      control = CTRL_ENABLE | CTRL_DONE_IE | (rev_eco ? CTRL_ORDER : 0);
      set_control(control);
      irq_rise_fabric_cycle = 0;
      run_one(swath, "regs: interrupt latency");
      fabric_cycles(SETTLE_FABRIC);
      if (irq_rise_fabric_cycle <= last_end_fabric_cycle)
        fail("regs: ahb_irq did not rise after the end record");
      latency = int'(irq_rise_fabric_cycle - last_end_fabric_cycle);
      $display("regs: ahb_irq rises %0d fabric cycles after the end record", latency);
      ahb_write(REG_IRQ, 32'h1);

      // Clearing write aimed at the cycle in which the done event lands. The
      // write's data phase ends at target_cycle; whatever the event timing, the
      // bit must end up as the inverse of the pin just before that edge.
      collisions = 0;
      attempts = 0;
      for (int attempt = 0; attempt < 15 && collisions == 0; attempt++) begin
        if (latency - 2 + attempt % 5 < 3)
          continue;
        attempts++;
        wait_start = ends_seen;
        plan.push_back(swath);
        while (ends_seen == wait_start) begin
          fabric_cycles(1);
          if (vif.core_cycle_count - last_progress_cycle > STALL_LIMIT)
            report_stall("regs: W1C collision");
        end
        target_cycle = last_end_fabric_cycle + latency - 2 + attempt % 5;
        while (vif.fabric_cycle_count < target_cycle - 2)
          fabric_cycles(1);
        if (vif.fabric_cycle_count != target_cycle - 2)
          fatal("regs: end record seen too late to aim the clearing write");
        vif.ahb_hsel_next = 1'b1;
        vif.ahb_htrans_next = 2'b10;
        vif.ahb_hwrite_next = 1'b1;
        vif.ahb_haddr_next = REG_IRQ;
        vif.ahb_hsize_next = 3'b010;
        fabric_cycles(1);
        vif.ahb_hsel_next = 1'b0;
        vif.ahb_htrans_next = 2'b00;
        vif.ahb_hwdata_next = 32'h1;
        @(negedge vif.fabric_clk);
        irq_before_edge = vif.ahb_irq;
        @(negedge vif.fabric_clk);
        irq_after_edge = vif.ahb_irq;
        fabric_cycles(SETTLE_FABRIC);
        ahb_read(REG_IRQ, irq);
        if (irq[0] !== !irq_before_edge)
          fail($sformatf("regs: IRQ.done reads %0d after a clearing write with ahb_irq %0d before it",
                         irq[0], irq_before_edge));
        if (!irq_before_edge && irq_after_edge)
          collisions++;
        ahb_write(REG_IRQ, 32'h1);
        wait_swaths("regs: W1C collision");
      end
      if (collisions > 0)
        $display("regs: done event and clearing write met in one cycle, event kept");
      else
        $display("regs: note: %0d attempts did not place the done event on the clearing write",
                 attempts);

      check_counters("regs: end", -1);
      ahb_read(REG_EDGES, value);
      if (value < edges_before)
        fail($sformatf("regs: EDGES fell from %0d to %0d", edges_before, value));
      ahb_read(REG_LONGEST, value);
      if (value == 0)
        fail("regs: LONGEST_SCANLINE reads 0 after swaths with trapezoids");
    endtask

    task automatic test_order();
      int          index;
      int          swath;
      int          telling;
      bit          order;
      int          action;
      int          accepted;
      logic [31:0] control;
      logic [31:0] value;

      load_case(case_for("basic"), index);
      reset_all();
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;

      telling = -1;
      for (int s = case_swath_first[index]; s < case_swath_first[index] + case_swath_count[index]; s++)
        if (telling < 0 && revisions_differ(s))
          telling = s;
      if (rev_eco && telling < 0)
        fail($sformatf("order: no swath of case %s tells the revisions apart", case_name[index]));
      if (telling < 0)
        telling = case_swath_first[index];

      // Base: the order bit is not there
      if (!rev_eco) begin
        ahb_write(REG_CONTROL, CTRL_ORDER);
        expect_reg(REG_CONTROL, 0, "order: edge_order in the base revision");
      end

      // Each swath keeps the order it copied at its header. The output is held
      // until the settings have changed, so every change lands mid-swath.
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < case_swath_count[index]; s++) begin
          swath = case_swath_first[index] + s;
          order = (s + round) % 3 != 1;
          control = CTRL_ENABLE | CTRL_DONE_IE | (order ? CTRL_ORDER : 0);
          set_control(control);
          sink_mode = SINK_HOLD;
          plan.push_back(swath);
          wait_headers(headers_accepted + 1, "order: header");
          core_cycles(rand_range(0, 60));
          action = rand_range(0, 2);
          if (action != 1) begin
            ahb_write(REG_CONTROL, control ^ CTRL_ORDER);
            control_shadow = control ^ CTRL_ORDER;
          end
          if (action != 0) begin
            fabric_reset_pulse(3);
            ahb_read(REG_CONTROL, value);
            if (value !== 0)
              fail($sformatf("order: CONTROL reads 0x%08h after a fabric reset", value));
          end
          sink_mode = SINK_ALWAYS;
          wait_swaths("order: swath");
        end
      end

      // Enable and order in one write while a header waits
      set_control(0);
      accepted = beats_accepted;
      plan.push_back(telling);
      core_cycles(100);
      if (beats_accepted != accepted)
        fail("order: header taken while CONTROL.enable is 0");
      source_eco_next = rev_eco;
      ahb_write(REG_CONTROL, CTRL_ENABLE | CTRL_ORDER);
      control_shadow = CTRL_ENABLE | CTRL_ORDER;
      wait_swaths("order: enable and order set together");

      set_control(CTRL_ORDER);
      plan.push_back(telling);
      core_cycles(100);
      source_eco_next = 0;
      ahb_write(REG_CONTROL, CTRL_ENABLE);
      control_shadow = CTRL_ENABLE;
      wait_swaths("order: enable set with order cleared");

      check_counters("order: end", -1);
    endtask

    // -------------------------------------------------------------------------
    // Watchdog

    task automatic watchdog();
      int limit_us;
      limit_us = 500;
      void'($value$plusargs("watchdog_us=%d", limit_us));
      #(real'(limit_us) * 1000.0);
      fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // Run

    task automatic run();
      string rev;

      test_name = "";
      case_override = "";
      rev = "base";
      seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("case=%s", case_override));
      void'($value$plusargs("rev=%s", rev));
      void'($value$plusargs("seed=%d", seed));
      rev_eco = rev == "eco";
      rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
      if (rng_state == 0)
        rng_state = 32'h1;
      $display("test %s, revision %s, seed %0d, core period %0.3f ns", test_name, rev, seed,
               core_period_ns);
      if (rev != "eco" && rev != "base")
        fatal($sformatf("unknown revision %s", rev));

      fork
        watchdog();
        shape_source();
        trap_sink();
        output_monitor();
        core_reset_monitor();
        irq_monitor();
      join_none

      case (test_name)
        "workload":     test_workload();
        "basic":        test_basic();
        "moves":        test_moves();
        "errors":       test_errors();
        "backpressure": test_backpressure();
        "core_reset":   test_core_reset();
        "fabric_reset": test_fabric_reset();
        "regs":         test_regs();
        "order":        test_order();
        default:        fatal($sformatf("unknown test '%s'", test_name));
      endcase

      // Nothing may follow the last end record
      core_cycles(200);
      if (flight_swath.size() != 0 || !source_idle())
        fail("swaths left unfinished at the end of the test");
      finish_run();
    endtask

  endclass

endpackage
