// ============================================================================
// viterbi_unit_tb.sv: decoder datapath bench against the Viterbi model
// ============================================================================

`timescale 1ns / 1ps

module viterbi_unit_tb;

  localparam int CASE_DEPTH = 1 << 16;
  localparam int QUEUE_DEPTH = 4096;

  localparam logic [7:0] OP_END    = 8'h00;
  localparam logic [7:0] OP_BLOCK  = 8'h01;
  localparam logic [7:0] OP_STEP   = 8'h02;
  localparam logic [7:0] OP_BIT    = 8'h03;
  localparam logic [7:0] OP_RECORD = 8'h04;
  localparam logic [7:0] OP_WORD   = 8'h05;

  // ==========================================================================
  // Clock, reset, design
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = !clk;

  logic        block_valid;
  logic        block_ready;
  logic [1:0]  block_code;
  logic        block_tail_biting;
  logic [9:0]  block_length;
  logic [2:0]  block_parity;
  logic [1:0]  block_usf;
  logic [1:0]  block_slot;
  logic        block_first;
  logic        block_start;
  logic        block_done;
  logic        block_pass;
  logic        acs_start;
  logic        code_k7;
  logic        code_hard;
  logic        tail_biting;
  logic        step_valid;
  logic        step_ready;
  logic        step_accept;
  logic [11:0] step_soft;
  logic        decision_valid;
  logic [63:0] decision;
  logic        decoded_valid;
  logic        decoded_bit;
  logic [9:0]  decoded_index;
  logic        payload_valid;
  logic        payload_bit;
  logic        check_done;
  logic [2:0]  check_flags [2];
  logic        record_valid;
  logic        record_ready;
  logic [6:0]  record_channel;
  logic [3:0]  record_scheme;
  logic        record_incomplete;
  logic        record_8psk;
  logic [1:0]  record_tag;
  logic        record_payload;
  logic        record_busy;
  logic        decoder_idle;
  logic [10:0] payload_bits [2];
  logic        payload_read;
  logic [4:0]  payload_address;
  logic        payload_word_valid;

  // Payload area 1 is driven by the block decoder bench.
  logic block_area;
  logic record_area;

  assign block_area  = 1'b0;
  assign record_area = 1'b0;
  logic        tb_read_enable;
  logic        tb_write_enable;
  logic [9:0]  tb_address;
  logic [63:0] tb_write_data;
  logic [63:0] tb_read_data;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_last;
  logic        bist_fail;

  viterbi_acs u_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (acs_start),
    .code_k7        (code_k7),
    .code_hard      (code_hard),
    .tail_biting    (tail_biting),
    .step_valid     (step_accept),
    .step_soft      (step_soft),
    .decision_valid (decision_valid),
    .decision       (decision)
  );

  viterbi_traceback u_traceback (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .block_valid        (block_valid),
    .block_ready        (block_ready),
    .block_code         (block_code),
    .block_tail_biting  (block_tail_biting),
    .block_length       (block_length),
    .block_parity       (block_parity),
    .block_usf          (block_usf),
    .block_first        (block_first),
    .block_area         (block_area),
    .block_start        (block_start),
    .block_done         (block_done),
    .acs_start          (acs_start),
    .code_k7            (code_k7),
    .code_hard          (code_hard),
    .tail_biting        (tail_biting),
    .step_valid         (step_valid),
    .step_ready         (step_ready),
    .step_accept        (step_accept),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .decoded_valid      (decoded_valid),
    .decoded_bit        (decoded_bit),
    .decoded_index      (decoded_index),
    .payload_valid      (payload_valid),
    .payload_bit        (payload_bit),
    .check_done         (check_done),
    .record_valid       (record_valid),
    .record_busy        (record_busy),
    .decoder_idle       (decoder_idle),
    .payload_bits       (payload_bits),
    .payload_read       (payload_read),
    .payload_address    (payload_address),
    .payload_word_valid (payload_word_valid),
    .tb_read_enable     (tb_read_enable),
    .tb_write_enable    (tb_write_enable),
    .tb_address         (tb_address),
    .tb_write_data      (tb_write_data),
    .tb_read_data       (tb_read_data)
  );

  block_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .block_start   (block_start),
    .block_parity  (block_parity),
    .block_usf     (block_usf),
    .block_slot    (block_slot),
    .block_first   (block_first),
    .block_area    (block_area),
    .decoded_valid (decoded_valid),
    .decoded_bit   (decoded_bit),
    .decoded_index (decoded_index),
    .payload_valid (payload_valid),
    .payload_bit   (payload_bit),
    .check_done    (check_done),
    .block_pass    (block_pass),
    .check_flags   (check_flags)
  );

  out_stream u_out (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_channel     (record_channel),
    .record_scheme      (record_scheme),
    .record_incomplete  (record_incomplete),
    .record_8psk        (record_8psk),
    .record_tag         (record_tag),
    .record_payload     (record_payload),
    .record_area        (record_area),
    .record_busy        (record_busy),
    .decoder_idle       (decoder_idle),
    .check_flags        (check_flags),
    .payload_bits       (payload_bits),
    .payload_read       (payload_read),
    .payload_address    (payload_address),
    .payload_word_valid (payload_word_valid),
    .payload_word       (tb_read_data),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_last           (out_last)
  );

  sram_1p u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .read_enable  (tb_read_enable),
    .write_enable (tb_write_enable),
    .address      (tb_address),
    .write_data   (tb_write_data),
    .read_data    (tb_read_data),
    .bist_clk     (clk),
    .bist_en      (1'b0),
    .bist_read    (1'b0),
    .bist_write   (1'b0),
    .bist_address (10'd0),
    .bist_data    (1'b0),
    .bist_check   (1'b0),
    .bist_expect  (1'b0),
    .bist_fail    (bist_fail)
  );

  // ==========================================================================
  // Case file
  // ==========================================================================

  logic [63:0] cases [CASE_DEPTH];
  int          case_index;
  int          errors;
  int          seed;
  int          corrupt;
  int          stalls;
  int          blocks_run;
  int          records_run;
  longint      cycle;
  longint      record_first_cycle;
  logic        record_open;

  logic [10:0] expected_bits [QUEUE_DEPTH];
  int          expected_count;
  int          decoded_count;
  logic [32:0] expected_words [64];
  int          word_count;
  int          received_words;
  logic        expected_pass;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && decoded_valid) begin
      if (decoded_count >= expected_count) begin
        fail("decoded bit beyond the expected count");
      end else if ({decoded_index, decoded_bit} != expected_bits[decoded_count]) begin
        fail($sformatf("decoded bit %0d: index %0d bit %0d, expected index %0d bit %0d", decoded_count,
                       decoded_index, decoded_bit, expected_bits[decoded_count][10:1],
                       expected_bits[decoded_count][0]));
      end
      decoded_count <= decoded_count + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (received_words >= word_count) begin
        fail($sformatf("unexpected output word %08x", out_data));
      end else if ({out_last, out_data} != expected_words[received_words]) begin
        fail($sformatf("record word %0d: %0d %08x, expected %0d %08x", received_words, out_last, out_data,
                       expected_words[received_words][32], expected_words[received_words][31:0]));
      end
      received_words <= received_words + 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output back-pressure
  always @(posedge clk) begin
    out_ready <= stalls == 0 || ($urandom() % 4) != 0;
  end

  // The output holds its word while it waits.
  logic        held_valid;
  logic [32:0] held_word;

  always @(posedge clk) begin
    if (rst_n && held_valid && !(out_valid && {out_last, out_data} == held_word)) begin
      fail("output word changed while not accepted");
    end
    held_valid <= out_valid && !out_ready;
    held_word  <= {out_last, out_data};
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic run_block(input logic [63:0] entry);
    int steps [$];
    int cycles;

    steps.delete();
    expected_count = 0;
    while (cases[case_index][63:56] == OP_STEP || cases[case_index][63:56] == OP_BIT) begin
      if (cases[case_index][63:56] == OP_STEP) begin
        steps.push_back(int'(cases[case_index][11:0]));
      end else begin
        expected_bits[expected_count] = cases[case_index][10:0];
        expected_count++;
      end
      case_index++;
    end
    decoded_count = 0;
    expected_pass = entry[21];
    if (!record_open) begin
      record_first_cycle = cycle;
      record_open        = 1'b1;
    end

    // Inputs change at the falling edge, so each transfer is decided at the
    // rising edge that follows.
    @(negedge clk);
    block_code        = entry[1:0];
    block_tail_biting = entry[2];
    block_length      = entry[12:3];
    block_parity      = entry[15:13];
    block_usf         = entry[17:16];
    block_slot        = entry[19:18];
    block_first       = entry[20];
    block_valid       = 1'b1;
    while (!block_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    block_valid = 1'b0;

    foreach (steps[index]) begin
      while (stalls != 0 && ($urandom() % 5) == 0) begin
        step_valid = 1'b0;
        @(negedge clk);
      end
      step_valid = 1'b1;
      step_soft  = steps[index][11:0];
      while (!step_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    step_valid = 1'b0;

    cycles = 0;
    while (!block_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        fail("code block never finished");
        return;
      end
    end
    if (block_pass != expected_pass) begin
      fail($sformatf("check result %0d, expected %0d", block_pass, expected_pass));
    end
    if (decoded_count != expected_count) begin
      fail($sformatf("%0d decoded bits, expected %0d", decoded_count, expected_count));
    end
    blocks_run++;
  endtask

  task automatic run_record(input logic [63:0] entry);
    int cycles;

    word_count = 0;
    while (cases[case_index][63:56] == OP_WORD) begin
      expected_words[word_count] = cases[case_index][32:0];
      word_count++;
      case_index++;
    end
    if (corrupt != 0 && records_run == 2) begin
      expected_words[1] = expected_words[1] ^ 33'd1;
    end
    received_words = 0;

    @(negedge clk);
    record_channel    = entry[6:0];
    record_scheme     = entry[10:7];
    record_incomplete = entry[11];
    record_8psk       = entry[12];
    record_tag        = entry[14:13];
    record_payload    = entry[15];
    record_valid      = 1'b1;
    while (!record_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    record_valid = 1'b0;

    cycles = 0;
    while (received_words < word_count) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        fail("record never finished");
        return;
      end
    end
    $display("record %0d: %0d words, %0d cycles", records_run, word_count,
             record_open ? cycle - record_first_cycle : 0);
    record_open = 1'b0;
    records_run++;
  endtask

  initial begin
    string case_file;
    logic [63:0] entry;

    errors      = 0;
    cycle       = 0;
    record_open = 1'b0;
    blocks_run  = 0;
    records_run = 0;
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "build/viterbi/cases.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    corrupt = $test$plusargs("corrupt") ? 1 : 0;
    stalls  = $test$plusargs("no_stalls") ? 0 : 1;
    $readmemh(case_file, cases);

    block_valid    = 1'b0;
    record_valid   = 1'b0;
    step_valid     = 1'b0;
    step_soft      = '0;
    expected_count = 0;
    word_count     = 0;
    held_valid     = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    case_index = 0;
    forever begin
      entry = cases[case_index];
      case_index++;
      if (entry[63:56] == OP_BLOCK) begin
        run_block(entry);
      end else if (entry[63:56] == OP_RECORD) begin
        run_record(entry);
      end else begin
        break;
      end
    end

    repeat (20) @(posedge clk);
    if (out_valid) begin
      fail("output still valid after the last record");
    end
    $display("viterbi unit bench: %0d code blocks, %0d records, %0d errors", blocks_run, records_run, errors);
    if (errors == 0 && records_run > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
