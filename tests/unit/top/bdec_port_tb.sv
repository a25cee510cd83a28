// ============================================================================
// bdec_port_tb.sv: port bench of bdec for resets and decisions
// ============================================================================

`timescale 1ns / 1ps

module bdec_port_tb #(
  parameter int EQ_LANES = 3
);

  // ==========================================================================
  // Stimulus file
  // ==========================================================================

  // Entry: [63:56] opcode, [55:32] argument, [31:0] data.
  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int SLOTS          = 16;
  localparam int REPORT_LIMIT   = 16;
  localparam real POWER_UP_NS   = 200.0;

  localparam logic [31:0] CASE_MAGIC = 32'hbdec_0002;

  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_SEND           = 8'h01;
  localparam logic [7:0] OP_IDLE           = 8'h02;
  localparam logic [7:0] OP_FE_RESET       = 8'h03;
  localparam logic [7:0] OP_CORE_RESET     = 8'h04;
  localparam logic [7:0] OP_READY          = 8'h05;
  localparam logic [7:0] OP_MARK           = 8'h0c;
  localparam logic [7:0] OP_WAIT_HEADER    = 8'h10;
  localparam logic [7:0] OP_FE_RESET_AHEAD = 8'h11;
  localparam logic [7:0] OP_HEADER         = 8'h48;

  logic [63:0] stimulus [STIMULUS_DEPTH];
  string       stimulus_file;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period_ns    = 9.615;
  real  fe_clk_period_ns = 38.46;
  logic clk              = 1'b0;
  logic fe_clk           = 1'b0;

  // The front-end clock starts 7 ns late, so its edges never meet core edges.
  initial begin
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #7.0;
    forever #(fe_clk_period_ns / 2.0) fe_clk = ~fe_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n      = 1'b1;
  logic        fe_rst_n   = 1'b1;
  logic        fe_valid   = 1'b0;
  logic [31:0] fe_data    = 32'd0;
  logic        out_valid;
  logic        out_ready  = 1'b1;
  logic [31:0] out_data;
  logic        out_last;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = 8'd0;
  logic [7:0]  scan_out;
  logic        bist_en    = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [13:0] bist_fail;

  bdec #(
    .EQ_LANES (EQ_LANES)
  ) dut (
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .fe_valid   (fe_valid),
    .fe_data    (fe_data),
    .clk        (clk),
    .rst_n      (rst_n),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ==========================================================================
  // Record log
  // ==========================================================================

  // Every record is printed with the core cycle of its header word. The
  // headers that left since the last timed timeslot-end word are kept for
  // the waits and measurements of the stimulus.
  longint unsigned cycle            = 0;
  longint unsigned watchdog_limit   = 64'd1000000;
  longint unsigned end_cycle        = 0;
  longint unsigned header_cycle     = 0;
  longint unsigned measured [SLOTS];
  logic [31:0]     recent_header [$];
  longint unsigned recent_cycle [$];
  logic [31:0]     words [$];
  logic            reset_seen       = 1'b0;
  logic            stalled          = 1'b0;
  logic [31:0]     stalled_data     = 32'd0;
  logic            stalled_last     = 1'b0;
  int unsigned     failures         = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL %0d %s", cycle, message);
  endtask

  function automatic string record_text();
    string text;
    text = $sformatf("RECORD %0d %0d", header_cycle, words.size());
    foreach (words[index])
      text = {text, $sformatf(" %08h", words[index])};
    return text;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n)
      reset_seen <= 1'b1;

    if (reset_seen) begin
      if (!rst_n) begin
        if (out_valid)
          fail("out_valid high while rst_n is asserted");
        if (words.size() != 0) begin
          $display("%s CUT", record_text());
          words.delete();
        end
        stalled <= 1'b0;
      end else begin
        if (stalled && (!out_valid || out_data !== stalled_data || out_last !== stalled_last))
          fail("output word changed or withdrawn while stalled");
        if (out_valid && out_ready) begin
          if (words.size() == 0) begin
            header_cycle = cycle;
            recent_header.push_back(out_data);
            recent_cycle.push_back(cycle);
          end
          words.push_back(out_data);
          if (out_last) begin
            $display("%s", record_text());
            words.delete();
          end
        end
        stalled <= out_valid && !out_ready;
        stalled_data <= out_data;
        stalled_last <= out_last;
        if (bist_done || bist_fail != 14'd0)
          fail("bist_done or bist_fail high outside memory BIST");
      end
    end

    if (cycle == watchdog_limit) begin
      fail("watchdog");
      $display("END %0d", cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Stimulus player
  // ==========================================================================

  // Stream words and resets are applied 1 ns after a front-end edge, except
  // a reset placed at a core cycle, which is applied 1 ns after a core edge.
  task automatic next_cycle();
    @(posedge fe_clk);
    #1;
  endtask

  task automatic idle_cycle();
    fe_valid = 1'b0;
    fe_data = 32'd0;
    next_cycle();
  endtask

  function automatic logic find_header(input logic [31:0] header, output longint unsigned found_cycle);
    foreach (recent_header[index]) begin
      if (recent_header[index] == header) begin
        found_cycle = recent_cycle[index];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_header(input logic [3:0] slot, input int unsigned timeout, input logic [31:0] header);
    longint unsigned found_cycle;
    int unsigned     waited;

    waited = 0;
    while (!find_header(header, found_cycle) && waited < timeout) begin
      idle_cycle();
      waited++;
    end
    if (find_header(header, found_cycle)) begin
      $display("MEASURE %0d %0d %08h %0d", cycle, slot, header, found_cycle - end_cycle);
      if (slot != 0)
        measured[slot] = found_cycle - end_cycle;
    end else begin
      $display("TIMEOUT %0d %08h after %0d fe_clk cycles", cycle, header, timeout);
    end
  endtask

  task automatic fe_reset_ahead(input logic [3:0] slot, input int unsigned offset, input int unsigned hold);
    longint unsigned target;

    fe_valid = 1'b0;
    if (measured[slot] == 0) begin
      fail($sformatf("no departure measured in slot %0d", slot));
      return;
    end
    target = end_cycle + measured[slot] - longint'(offset);
    if (cycle >= target) begin
      fail($sformatf("reset target cycle %0d already passed", target));
      return;
    end
    while (cycle < target) begin
      @(posedge clk);
      #1;
    end
    fe_rst_n = 1'b0;
    $display("FE_RESET %0d asserted, %0d cycles after the timeslot-end word, for %0d cycles",
             cycle, cycle - end_cycle, hold);
    repeat (hold) @(posedge clk);
    #1;
    fe_rst_n = 1'b1;
    $display("FE_RESET %0d released", cycle);
    next_cycle();
  endtask

  task automatic play();
    int unsigned index;
    logic [7:0]  opcode;
    logic [23:0] argument;
    logic [31:0] data;

    index = 1;
    forever begin
      if (index >= STIMULUS_DEPTH) begin
        fail("stimulus has no end entry");
        break;
      end
      {opcode, argument, data} = stimulus[index];
      index++;

      case (opcode)
        OP_SEND: begin
          fe_valid = 1'b1;
          fe_data = data;
          @(posedge fe_clk);
          if (argument[0]) begin
            end_cycle = cycle;
            recent_header.delete();
            recent_cycle.delete();
          end
          #1;
        end

        OP_IDLE:
          repeat (int'(argument)) idle_cycle();

        OP_FE_RESET:
          fe_rst_n = data[0];

        OP_CORE_RESET:
          rst_n = data[0];

        OP_READY:
          out_ready = data[0];

        OP_MARK:
          $display("MARK %0d %0d", cycle, argument);

        OP_WAIT_HEADER:
          wait_header(argument[23:20], int'(argument[19:0]), data);

        OP_FE_RESET_AHEAD:
          fe_reset_ahead(argument[23:20], int'(argument[19:0]), int'(data));

        OP_END:
          break;

        default: begin
          fail($sformatf("unknown stimulus opcode %02h at entry %0d", opcode, index - 1));
          break;
        end
      endcase
    end
    idle_cycle();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Assertions are held off until both resets are first released, because
  // the design runs on its power-up state before the resets fall.
  logic assertions_on = 1'b0;

  initial
    $assertoff;

  always @(posedge clk) begin
    if (reset_seen && rst_n && fe_rst_n && !assertions_on) begin
      $asserton;
      assertions_on <= 1'b1;
      $display("ASSERTIONS %0d on", cycle);
    end
  end

  initial begin
    foreach (measured[slot])
      measured[slot] = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      fail("no +stimulus=FILE given");
    end else begin
      for (int index = 0; index < STIMULUS_DEPTH; index++)
        stimulus[index] = 64'd0;
      $readmemh(stimulus_file, stimulus);
      if (stimulus[0][63:56] !== OP_HEADER || stimulus[0][31:0] !== CASE_MAGIC)
        fail($sformatf("%s is missing or not a stimulus file", stimulus_file));
      else
        watchdog_limit = longint'(stimulus[0][55:32]) * 1024;
    end

    // Both resets fall only after the clocks have run for a while. The
    // asynchronous resets act on an edge in simulation, and a synchronizer
    // output that powers up low would otherwise never reset the registers
    // behind a clock gate that is closed, as the reset level does in silicon.
    if (failures == 0) begin
      $display("INFO EQ_LANES %0d, stimulus %s", EQ_LANES, stimulus_file);
      #(POWER_UP_NS);
      rst_n = 1'b0;
      fe_rst_n = 1'b0;
      next_cycle();
      play();
    end
    $display("END %0d", cycle);
    $finish;
  end

endmodule
