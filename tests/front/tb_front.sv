// Front-end bench: feeds shape beats and checks the edge bus against the model's pieces
`timescale 1ns/1ps

module tb_front;

  parameter int LANES = 4;

  localparam int STALL_LIMIT = 200000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [127:0]     shape_tdata = '0;
  logic             shape_tvalid = 1'b0;
  logic             shape_tlast = 1'b0;
  logic             shape_tready;
  logic             edge_valid;
  logic             edge_ready;
  logic [127:0]     edge_entry;
  logic [LANES-1:0] edge_lanes;
  logic [15:0]      edge_beat;
  logic             swath_start;
  logic [15:0]      swath_number;
  logic [12:0]      swath_height;
  logic             load_done;
  logic             load_error;
  logic [3:0]       load_error_code;
  logic [15:0]      load_error_where;
  logic             header_enable;
  logic             abort;

  always #0.625 clk = !clk;

  frc_front_end #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .shape_tdata      (shape_tdata),
    .shape_tvalid     (shape_tvalid),
    .shape_tlast      (shape_tlast),
    .shape_tready     (shape_tready),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_entry       (edge_entry),
    .edge_lanes       (edge_lanes),
    .edge_beat        (edge_beat),
    .swath_start      (swath_start),
    .swath_number     (swath_number),
    .swath_height     (swath_height),
    .load_done        (load_done),
    .load_error       (load_error),
    .load_error_code  (load_error_code),
    .load_error_where (load_error_where),
    .header_enable    (header_enable),
    .abort            (abort),
    .edge_order       (1'b0)
  );

  // Options
  string folder;
  int    valid_percent = 70;
  int    ready_percent = 70;
  int    enable_percent = 97;
  int    failures = 0;

  // Stimulus and expectations
  byte          stimulus_kind [$];
  logic         stimulus_last [$];
  logic [127:0] stimulus_data [$];
  int           stimulus_cycles [$];
  byte          expect_kind [$];
  logic [127:0] expect_value [$];
  int           expect_lanes [$];
  int           expect_beat [$];

  task automatic load_files();
    int           file;
    int           count;
    string        kind;
    int           a;
    int           b;
    logic [127:0] wide;

    file = $fopen({folder, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s/stimulus.txt", folder);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", kind);
      if (count != 1) begin
        break;
      end
      if (kind == "B") begin
        count = $fscanf(file, "%d %h", a, wide);
        stimulus_kind.push_back("B");
        stimulus_last.push_back(a[0]);
        stimulus_data.push_back(wide);
        stimulus_cycles.push_back(0);
      end else begin
        count = $fscanf(file, "%d", a);
        stimulus_kind.push_back("R");
        stimulus_last.push_back(1'b0);
        stimulus_data.push_back('0);
        stimulus_cycles.push_back(a);
      end
    end
    $fclose(file);

    file = $fopen({folder, "/expect.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s/expect.txt", folder);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", kind);
      if (count != 1) begin
        break;
      end
      wide = '0;
      a = 0;
      b = 0;
      if (kind == "S" || kind == "E") begin
        count = $fscanf(file, "%h %h", a, b);
      end else if (kind == "P" || kind == "Q") begin
        count = $fscanf(file, "%h %h %h", wide, a, b);
      end
      expect_kind.push_back(kind[0]);
      expect_value.push_back(wide);
      expect_lanes.push_back(a);
      expect_beat.push_back(b);
    end
    $fclose(file);
    $display("loaded %0d stimulus lines and %0d expectations", stimulus_kind.size(), expect_kind.size());
  endtask

  task automatic fail(string message);
    failures++;
    $error("FAIL %0t: %s", $time, message);
    if (failures >= 10) begin
      $fatal(1, "FAIL too many failures");
    end
  endtask

  // Back end: busy from swath_start or load_error until some time after
  // load_done. The bench drives every input on the falling edge.
  logic idle;
  logic enabled;
  int   busy_left;
  logic abort_request;
  logic abort_sent;
  logic aborting;

  assign header_enable = idle && enabled && !rst;

  always @(negedge clk) begin
    if (rst) begin
      idle      <= 1'b1;
      enabled   <= 1'b1;
      busy_left <= 0;
      abort      <= 1'b0;
      abort_sent <= 1'b0;
    end else begin
      if ($urandom_range(99) >= enable_percent) begin
        enabled <= !enabled;
      end
      if (swath_start || load_error) begin
        idle <= 1'b0;
      end else if (load_done) begin
        busy_left <= 1 + $urandom_range(30);
      end else if (busy_left == 1) begin
        idle      <= 1'b1;
        busy_left <= 0;
      end else if (busy_left != 0) begin
        busy_left <= busy_left - 1;
      end
      abort      <= abort_request && !abort_sent;
      abort_sent <= abort_request;
    end
    edge_ready <= !aborting && $urandom_range(99) < ready_percent;
  end

  // Beat driver
  int   beats_sent = 0;
  logic stimulus_done = 1'b0;
  logic at_first_beat = 1'b1;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "FAIL no +case=FOLDER");
    end
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("enable=%d", enable_percent));
    load_files();

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    for (int i = 0; i < stimulus_kind.size(); i++) begin
      if (stimulus_kind[i] == "R") begin
        @(negedge clk);
        rst <= 1'b1;
        repeat (stimulus_cycles[i]) @(negedge clk);
        rst <= 1'b0;
        at_first_beat <= 1'b1;
        continue;
      end
      while ($urandom_range(99) >= valid_percent) begin
        @(negedge clk);
      end
      shape_tvalid <= 1'b1;
      shape_tdata  <= stimulus_data[i];
      shape_tlast  <= stimulus_last[i];
      do begin
        @(posedge clk);
      end while (!shape_tready);
      @(negedge clk);
      shape_tvalid  <= 1'b0;
      shape_tdata   <= 'x;
      shape_tlast   <= 1'bx;
      at_first_beat <= stimulus_last[i];
      beats_sent++;
    end
    stimulus_done = 1'b1;
  end

  // Checker
  int   expect_index = 0;
  logic done_pending = 1'b0;
  logic skipping = 1'b0;
  logic rst_seen = 1'b0;
  logic rst_previous = 1'b1;
  logic stall_previous = 1'b0;
  logic header_enable_previous = 1'b0;
  logic [127:0] entry_previous;
  logic [127:0] compare_mask;
  int   pieces = 0;
  int   swaths = 0;
  int   idle_cycles = 0;
  int   load_cycles = 0;

  function automatic string describe_head();
    if (expect_index >= expect_kind.size()) begin
      return "nothing";
    end
    return $sformatf("%c at line %0d", expect_kind[expect_index], expect_index + 1);
  endfunction

  always @(posedge clk) begin
    // A reset ends the swath in progress
    if (rst) begin
      if (shape_tready) begin
        fail("shape_tready high in reset");
      end
      if (!rst_previous && !skipping) begin
        skipping <= 1'b1;
      end
      aborting      <= 1'b0;
      abort_request <= 1'b0;
      done_pending  <= 1'b0;
    end else if (rst_previous && shape_tready) begin
      fail("shape_tready high in the first cycle after reset");
    end

    if (skipping) begin
      while (expect_index < expect_kind.size() && expect_kind[expect_index] != "X") begin
        expect_index++;
      end
      expect_index++;
      skipping <= 1'b0;
    end

    // Four-state simulators see unknown values here
    if (!rst) begin
      if ($isunknown({shape_tready, edge_valid, swath_start, load_done, load_error})) begin
        fail("control output unknown");
      end
      if (edge_valid && $isunknown({edge_entry, edge_lanes, edge_beat})) begin
        fail("piece unknown");
      end
      if (swath_start && $isunknown({swath_number, swath_height})) begin
        fail("swath_number or swath_height unknown");
      end
      if (load_error && $isunknown({load_error_code, load_error_where})) begin
        fail("error code or place unknown");
      end
    end

    if (!rst && !skipping) begin
      if (shape_tvalid && shape_tready && at_first_beat && !header_enable_previous) begin
        fail("header taken while header_enable was low");
      end

      if (stall_previous && !aborting && !(edge_valid && edge_entry == entry_previous)) begin
        fail("edge bus changed before it was taken");
      end

      if (swath_start) begin
        swaths++;
        if (expect_index >= expect_kind.size() || expect_kind[expect_index] != "S") begin
          fail($sformatf("swath_start %0h, expected %s", swath_number, describe_head()));
        end else begin
          if (swath_number != expect_lanes[expect_index] || swath_height != expect_beat[expect_index]) begin
            fail($sformatf("swath_start %0h height %0d, expected %0h height %0d", swath_number, swath_height,
                           expect_lanes[expect_index], expect_beat[expect_index]));
          end
          expect_index++;
        end
      end

      if (edge_valid && edge_ready) begin
        pieces++;
        if (aborting) begin
          fail("piece after abort");
        end else if (expect_index >= expect_kind.size()
                     || (expect_kind[expect_index] != "P" && expect_kind[expect_index] != "Q")) begin
          fail($sformatf("piece %h, expected %s", edge_entry, describe_head()));
        end else begin
          if (expect_kind[expect_index] == "Q") begin
            compare_mask = ~(128'd1 << 89);
          end else begin
            compare_mask = '1;
          end
          if (((edge_entry ^ expect_value[expect_index]) & compare_mask) != '0
              || edge_lanes != LANES'(expect_lanes[expect_index])
              || edge_beat != 16'(expect_beat[expect_index])) begin
            fail($sformatf("line %0d: piece %h lanes %b beat %0h, expected %h lanes %b beat %0h",
                           expect_index + 1, edge_entry, edge_lanes, edge_beat, expect_value[expect_index],
                           LANES'(expect_lanes[expect_index]), expect_beat[expect_index]));
          end
          expect_index++;
          if (expect_index < expect_kind.size() && expect_kind[expect_index] == "A") begin
            expect_index++;
            abort_request <= 1'b1;
            aborting      <= 1'b1;
            done_pending  <= 1'b1;
          end
        end
      end

      if (load_error) begin
        if (aborting) begin
          fail("load_error after abort");
        end else if (expect_index >= expect_kind.size() || expect_kind[expect_index] != "E") begin
          fail($sformatf("load_error %0d at %0h, expected %s", load_error_code, load_error_where,
                         describe_head()));
        end else begin
          if (load_error_code != 4'(expect_lanes[expect_index])
              || load_error_where != 16'(expect_beat[expect_index])) begin
            fail($sformatf("load_error %0d at %0h, expected %0d at %0h", load_error_code, load_error_where,
                           expect_lanes[expect_index], expect_beat[expect_index]));
          end
          expect_index++;
          done_pending <= 1'b1;
        end
      end

      if (load_done) begin
        if (done_pending) begin
          done_pending  <= 1'b0;
          aborting      <= 1'b0;
          abort_request <= 1'b0;
        end else if (expect_index >= expect_kind.size() || expect_kind[expect_index] != "D") begin
          fail($sformatf("load_done, expected %s", describe_head()));
        end else begin
          expect_index++;
        end
      end
    end

    rst_previous           <= rst;
    stall_previous         <= edge_valid && !edge_ready && !rst;
    entry_previous         <= edge_entry;
    header_enable_previous <= header_enable;

    if (!idle || swath_start) begin
      load_cycles++;
    end

    // End of the run, or no progress at all
    if (stimulus_done && expect_index >= expect_kind.size() && idle && !rst) begin
      $display("%0d beats, %0d swaths, %0d pieces, %0d cycles in load", beats_sent, swaths, pieces,
               load_cycles);
      if (failures == 0) begin
        $display("all tests passed");
      end
      $finish;
    end
    if (swath_start || load_done || (edge_valid && edge_ready) || (shape_tvalid && shape_tready)) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles > STALL_LIMIT) begin
        $fatal(1, "FAIL no progress, expecting %s", describe_head());
      end
    end
  end

endmodule
