// Core reset in mid-output, with the output stalled or flowing, and a header in the first cycle after
`timescale 1ns/1ps

package frc_reset_gate_pkg;

  import frc_tb_pkg::*;

  // Cycles after the reset in which the header may be taken. The enable must be seen for 4 core cycles after
  // the reset, and the core_reset test allows 12 cycles in all.
  localparam int HEADER_CYCLE_FIRST = 5;
  localparam int HEADER_CYCLE_LAST  = 12;

  // Most cycles that core_rst_n stays low once the core is in reset
  localparam int RESET_CYCLES_MAX = 6;

  // Records the output side can hold: the 512-entry buffer, the staging register, the read capture, the
  // two-entry skid buffer and the output register
  localparam int OUTPUT_HELD = 517;

  class frc_reset_gate_bench extends frc_bench;

    // Pin history of the core stream
    longint last_take_cycle;
    int     takes_while_pin_low;
    bit     take_in_entry_cycle;
    int     reset_cycles;
    bit     watch_release;
    bit     offered_first_cycle;
    int     ready_cycle;
    int     header_cycle;
    logic [128:0] end_records [$];
    longint       sweep_free_cycles;

    function new(virtual frc_tb_if vif);
      super.new(vif);
      last_take_cycle = -1;
      takes_while_pin_low = 0;
      take_in_entry_cycle = 0;
      reset_cycles = 0;
      watch_release = 0;
      offered_first_cycle = 0;
      ready_cycle = -1;
      header_cycle = -1;
    endfunction

    // Takes on the trapezoid port, the cycles after a reset, and every end record
    task automatic stream_monitor();
      int cycle;
      forever begin
        @(negedge vif.core_clk);
        if (!vif.bench_ready)
          continue;

        if (vif.core_in_reset())
          reset_cycles++;
        if (vif.trap_valid === 1'b1 && vif.trap_ready === 1'b1) begin
          last_take_cycle = vif.core_cycle_count;
          if (!vif.core_rst_n) begin
            takes_while_pin_low++;
            if (vif.core_edges_since_fall == 1)
              take_in_entry_cycle = 1;
          end else if (vif.core_edges_since_rise >= 2 && vif.trap_last === 1'b1) begin
            end_records.push_back({vif.trap_last, vif.trap_data});
          end
        end

        // Cycle 1 starts at the second core_clk edge after the pin rises
        if (watch_release && vif.core_rst_n && vif.core_edges_since_rise >= 2) begin
          cycle = vif.core_edges_since_rise - 1;
          $display("  cycle %0d after the reset: shape_tvalid %b shape_tready %b trap_valid %b trap_ready %b",
                   cycle, vif.shape_tvalid, vif.shape_tready, vif.trap_valid, vif.trap_ready);
          if (cycle == 1)
            offered_first_cycle = vif.shape_tvalid === 1'b1;
          if (vif.shape_tready === 1'b1 && ready_cycle < 0)
            ready_cycle = cycle;
          if (vif.shape_tvalid === 1'b1 && vif.shape_tready === 1'b1) begin
            header_cycle = cycle;
            watch_release = 0;
          end else if (cycle >= HEADER_CYCLE_LAST + 4) begin
            watch_release = 0;
          end
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // Steps

    task automatic read_longest(output logic [31:0] longest);
      logic [31:0] values [5];
      fabric_cycles(SETTLE_FABRIC);
      read_counters(values);
      longest = values[4];
    endtask

    // Counters before a reset must all hold something for the reset to clear
    task automatic check_counters_loaded(input string what);
      logic [31:0] values [5];
      fabric_cycles(SETTLE_FABRIC);
      read_counters(values);
      $display("%s: before the reset swaths %0d edges %0d trapezoids %0d extra passes %0d longest scanline %0d",
               what, values[0], values[1], values[2], values[3], values[4]);
      for (int i = 0; i < 5; i++)
        if (values[i] == 0)
          fatal($sformatf("%s: counter 0x%03h reads 0 before the reset, so the reset cannot be seen to clear it",
                          what, REG_SWATHS + 12'(4 * i)));
    endtask

    // Asserts core_rst_n and holds the core in reset for a few cycles
    task automatic pulse_core_reset(input string what, input bit flowing);
      int     cycles;
      longint fall_cycle;
      takes_while_pin_low = 0;
      take_in_entry_cycle = 0;
      reset_cycles = 0;
      drive_core_reset(1'b0);
      fall_cycle = vif.core_cycle_count - 1;
      while (!vif.core_in_reset())
        core_cycles(1);
      $display("%s: core_rst_n fell in core cycle %0d, core in reset from cycle %0d, last record taken in cycle %0d, %0d taken while the pin was low",
               what, fall_cycle, vif.core_cycle_count, last_take_cycle, takes_while_pin_low);
      if (flowing && !take_in_entry_cycle)
        fail($sformatf("%s: no record was taken in the cycle before the reset acted", what));
      if (!flowing && takes_while_pin_low != 0)
        fail($sformatf("%s: %0d records taken while trap_ready was held low", what, takes_while_pin_low));
      cycles = rand_range(1, RESET_CYCLES_MAX);
      core_cycles(cycles);
    endtask

    // Releases the reset with the next case offered from the first cycle after it, and checks when its header
    // is taken
    task automatic release_with_case(input int index, input string what);
      int first_end;
      int swath;
      int wanted;
      int got;

      ready_cycle = -1;
      header_cycle = -1;
      offered_first_cycle = 0;
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      watch_release = 1;
      drive_core_reset(1'b1);
      if (vif.core_edges_since_rise != 1)
        fatal($sformatf("%s: released %0d edges ago, 1 expected", what, vif.core_edges_since_rise));
      $display("%s: core_rst_n rose in core cycle %0d, core in reset for %0d cycles in all", what,
               vif.core_cycle_count - 1, reset_cycles + 1);

      // The source drives at the next edge, and the pin follows in the first cycle after the reset
      #(core_period_ns * 0.35);
      send_case(index);
      while (watch_release)
        core_cycles(1);
      if (!offered_first_cycle)
        fail($sformatf("%s: the header was not offered in the first cycle after the reset", what));
      if (header_cycle < 0)
        fail($sformatf("%s: header offered from the first cycle and not taken by cycle %0d", what,
                       HEADER_CYCLE_LAST + 4));
      else if (header_cycle < HEADER_CYCLE_FIRST || header_cycle > HEADER_CYCLE_LAST)
        fail($sformatf("%s: header taken in cycle %0d after the reset, cycles %0d to %0d allowed", what,
                       header_cycle, HEADER_CYCLE_FIRST, HEADER_CYCLE_LAST));
      else
        $display("%s: header offered in cycle 1, shape_tready high in cycle %0d, header taken in cycle %0d",
                 what, ready_cycle, header_cycle);

      // Every record is checked as it arrives, and the end records' counts again here
      first_end = end_records.size();
      wait_swaths(what);
      if (end_records.size() - first_end != case_swath_count[index])
        fail($sformatf("%s: %0d end records after the reset, the case has %0d swaths", what,
                       end_records.size() - first_end, case_swath_count[index]));
      for (int s = 0; s < case_swath_count[index] && first_end + s < end_records.size(); s++) begin
        swath = case_swath_first[index] + s;
        wanted = int'(expect_mem[source_eco_next][swath_expect_first[source_eco_next][swath] +
                                                  swath_expect_count[source_eco_next][swath] - 1][87:72]);
        got = int'(end_records[first_end + s][87:72]);
        $display("%s: end record of %s counts %0d trapezoid records, case has %0d", what, swath_label(swath),
                 got, wanted);
        if (got != wanted)
          fail($sformatf("%s: end record of %s counts %0d trapezoid records, case has %0d", what,
                         swath_label(swath), got, wanted));
      end
    endtask

    // Counters after the case sent once since the reset, and LONGEST_SCANLINE as after the first reset
    task automatic check_counters_after(input string what, input int index, input logic [31:0] longest_wanted);
      logic [31:0] longest;
      check_counters(what, index);
      read_longest(longest);
      if (longest != longest_wanted)
        fail($sformatf("%s: LONGEST_SCANLINE reads %0d, %0d after the same case following the first reset",
                       what, longest, longest_wanted));
    endtask

    // -------------------------------------------------------------------------
    // Test

    // Waits until the given number of the cut swath's records have been taken
    task automatic wait_records(input int target, input string what);
      last_progress_cycle = vif.core_cycle_count;
      while (traps_since_reset < target) begin
        core_cycles(1);
        if (flight_swath.size() == 0 && source_idle())
          fatal($sformatf("%s: swath ended before the reset", what));
        if (vif.core_cycle_count - last_progress_cycle > STALL_LIMIT)
          report_stall(what);
      end
    endtask

    // Runs a swath until some of its records have been taken and stalls the output. The core reset then lands
    // with the output stalled in the sweep (sweep), after the sweep (drain) or with the buffer full (full), or
    // with records flowing again from a full buffer (flow).
    task automatic reset_in_output(input string kind, input string what, input int warm_swath, input int cut_swath,
                                   input int next_index, input logic [31:0] longest_wanted);
      logic [31:0] status;
      int          records;
      int          taken_before;
      int          target;
      bit          flowing;
      flowing = kind == "flow";

      run_one(warm_swath, {what, ": warm-up swath"});
      check_counters_loaded(what);
      plan.push_back(cut_swath);
      records = swath_trapezoids(cut_swath, source_eco_next);
      taken_before = traps_since_reset;

      // An early cut leaves most of the sweep to come
      if (kind == "drain")
        wait_records(taken_before + rand_range(1, records - 3), what);
      else if (kind == "full" || flowing)
        wait_records(taken_before + rand_range(1, records - OUTPUT_HELD - 16), what);
      else
        wait_records(taken_before + rand_range(records / 8, records / 3), what);
      sink_mode = SINK_HOLD;

      if (kind == "drain") begin
        // Idle once the end record has been queued
        last_progress_cycle = vif.core_cycle_count;
        forever begin
          ahb_read(REG_STATUS, status);
          if (status[3:1] == 3'd4 || status[3:1] == 3'd0)
            break;
          if (vif.core_cycle_count - last_progress_cycle > STALL_LIMIT)
            report_stall(what);
        end
        core_cycles(rand_range(0, 200));
        if (vif.trap_valid !== 1'b1)
          fatal($sformatf("%s: no record waiting at the stalled output", what));
      end else begin
        // The buffer is full after as long as the whole swath takes with the output free
        if (kind == "full" || flowing)
          core_cycles(int'(sweep_free_cycles) + rand_range(0, 300));
        else
          core_cycles(rand_range(0, 16));
        ahb_read(REG_STATUS, status);
        if (status[3:1] != 3'd3)
          fatal($sformatf("%s: STATUS 0x%08h during the stall, the sweep was to be running", what, status));
        if ((kind == "full" || flowing) && vif.trap_valid !== 1'b1)
          fatal($sformatf("%s: no record waiting at the stalled output", what));
      end
      $display("%s: %s stalled after %0d of %0d records, trap_valid %b, STATUS 0x%08h, %0d cycles since the last take",
               what, swath_label(cut_swath), traps_since_reset - taken_before, records, vif.trap_valid, status,
               vif.core_cycle_count - last_take_cycle);

      // A full buffer gives hundreds of records back to back
      if (flowing) begin
        sink_mode = SINK_ALWAYS;
        target = rand_range(8, 200);
        last_progress_cycle = vif.core_cycle_count;
        while (transfer_run < target) begin
          core_cycles(1);
          if (vif.core_cycle_count - last_progress_cycle > STALL_LIMIT)
            report_stall(what);
        end
      end
      pulse_core_reset(what, flowing);
      release_with_case(next_index, what);
      check_counters_after(what, next_index, longest_wanted);
    endtask

    task automatic test_reset_gate();
      string       variant;
      int          small_index;
      int          reset_index;
      int          moves_index;
      int          warm_swath;
      int          cut_swath;
      logic [31:0] small_longest;
      logic [31:0] reset_longest;
      int          cuts;
      int          workload_index;
      int          full_swath;

      variant = "all";
      void'($value$plusargs("variant=%s", variant));
      cuts = 3;
      void'($value$plusargs("cuts=%d", cuts));
      if (variant != "all" && variant != "full" && variant != "sweep" && variant != "drain" && variant != "flow")
        fatal($sformatf("unknown variant %s", variant));
      load_case("small", small_index);
      load_case("reset", reset_index);
      load_case("moves", moves_index);
      load_case("workload", workload_index);

      // A swath with extra passes loads every counter, and a long one is cut
      warm_swath = case_swath_first[moves_index];
      for (int s = warm_swath; s < case_swath_first[moves_index] + case_swath_count[moves_index]; s++)
        if (swath_moves[s] > swath_moves[warm_swath])
          warm_swath = s;
      cut_swath = longest_swath(moves_index, 1);
      full_swath = longest_swath(workload_index, 1);
      if (swath_trapezoids(full_swath, 0) < OUTPUT_HELD + 32)
        fatal($sformatf("%s has too few records to fill the output buffer", swath_label(full_swath)));
      if (swath_moves[warm_swath] <= 2)
        fatal($sformatf("%s moves no piece more than two places", swath_label(warm_swath)));

      reset_all();
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      set_control(run_control());

      // Reference runs, each after a reset of the idle core
      send_case(reset_index);
      wait_swaths("reference");
      check_counters("reference", reset_index);
      read_longest(reset_longest);
      drive_core_reset(1'b0);
      core_cycles(4);
      drive_core_reset(1'b1);
      send_case(small_index);
      wait_swaths("reference");
      check_counters("reference", small_index);
      read_longest(small_longest);

      // With more records than the output can hold, a long stall leaves the merge nothing to take
      if (variant == "all" || variant == "full" || variant == "flow") begin
        plan.push_back(full_swath);
        wait_headers(headers_accepted + 1, "full: swath with the output free");
        sweep_free_cycles = vif.core_cycle_count;
        wait_swaths("full: swath with the output free");
        sweep_free_cycles = vif.core_cycle_count - sweep_free_cycles;
        $display("full: %s takes %0d cycles from its header to its end record with the output free",
                 swath_label(full_swath), sweep_free_cycles);
        if (variant != "flow")
          reset_in_output("full", "full", warm_swath, full_swath, small_index, small_longest);
      end
      if (variant == "all" || variant == "flow")
        reset_in_output("flow", "flow", warm_swath, full_swath, reset_index, reset_longest);

      // Whether the merge takes a record in the cycle the reset acts is not seen at the pins, so the stall in
      // the sweep is repeated at other points
      if (variant == "all" || variant == "sweep")
        for (int i = 0; i < cuts; i++)
          reset_in_output("sweep", $sformatf("sweep %0d", i + 1), warm_swath, cut_swath,
                          i % 2 ? reset_index : small_index, i % 2 ? reset_longest : small_longest);
      if (variant == "all" || variant == "drain")
        reset_in_output("drain", "drain", warm_swath, cut_swath, reset_index, reset_longest);
    endtask

    // -------------------------------------------------------------------------
    // Run

    task automatic run();
      string rev;
      test_name = "reset_gate";
      case_override = "";
      rev = "base";
      seed = 1;
      void'($value$plusargs("rev=%s", rev));
      void'($value$plusargs("seed=%d", seed));
      rev_eco = rev == "eco";
      rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
      if (rng_state == 0)
        rng_state = 32'h1;
      $display("test %s, revision %s, seed %0d, core period %0.3f ns", test_name, rev, seed, core_period_ns);
      if (rev != "eco" && rev != "base")
        fatal($sformatf("unknown revision %s", rev));

      fork
        watchdog();
        shape_source();
        trap_sink();
        output_monitor();
        core_reset_monitor();
        irq_monitor();
        stream_monitor();
      join_none

      test_reset_gate();

      core_cycles(200);
      if (flight_swath.size() != 0 || !source_idle())
        fail("swaths left unfinished at the end of the test");
      finish_run();
    endtask

  endclass

endpackage
