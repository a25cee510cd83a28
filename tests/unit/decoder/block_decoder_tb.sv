// ============================================================================
// block_decoder_tb.sv: block decoder with the Viterbi units against the model
// ============================================================================

`timescale 1ns / 1ps

module block_decoder_tb;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.8075 clk = !clk;

  // Reset falls after time 0, so the asynchronous resets act on power-up
  // values before the first clock edge.
  initial begin
    #1;
    rst_n = 1'b0;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        queue_valid;
  logic        queue_ready;
  logic [6:0]  queue_channel;
  logic [1:0]  queue_tag;
  logic        queue_complete;
  logic        queue_8psk;
  logic [3:0]  queue_erased;
  logic [8:0]  di_read_enable;
  logic [9:0]  di_read_address [9];
  logic [8:0]  di_write_busy;
  logic [63:0] di_read_data [9];
  logic        block_valid;
  logic        block_ready;
  logic [1:0]  block_code;
  logic        block_tail_biting;
  logic [9:0]  block_length;
  logic [2:0]  block_parity;
  logic [1:0]  block_usf;
  logic [1:0]  block_slot;
  logic        block_first;
  logic        block_area;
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
  logic        record_area;
  logic        record_busy;
  logic        decoder_idle;
  logic [10:0] payload_bits [2];
  logic        payload_read;
  logic [4:0]  payload_address;
  logic        payload_word_valid;
  logic        tb_read_enable;
  logic        tb_write_enable;
  logic [9:0]  tb_address;
  logic [63:0] tb_write_data;
  logic [63:0] tb_read_data;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_last;

  block_decoder dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .queue_valid       (queue_valid),
    .queue_ready       (queue_ready),
    .queue_channel     (queue_channel),
    .queue_tag         (queue_tag),
    .queue_complete    (queue_complete),
    .queue_8psk        (queue_8psk),
    .queue_erased      (queue_erased),
    .di_read_enable    (di_read_enable),
    .di_read_address   (di_read_address),
    .di_write_busy     (di_write_busy),
    .di_read_data      (di_read_data),
    .block_valid       (block_valid),
    .block_ready       (block_ready),
    .block_code        (block_code),
    .block_tail_biting (block_tail_biting),
    .block_length      (block_length),
    .block_parity      (block_parity),
    .block_usf         (block_usf),
    .block_slot        (block_slot),
    .block_first       (block_first),
    .block_area        (block_area),
    .block_done        (block_done),
    .block_pass        (block_pass),
    .step_valid        (step_valid),
    .step_ready        (step_ready),
    .step_soft         (step_soft),
    .decoded_valid     (decoded_valid),
    .decoded_bit       (decoded_bit),
    .decoded_index     (decoded_index),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_channel    (record_channel),
    .record_scheme     (record_scheme),
    .record_incomplete (record_incomplete),
    .record_8psk       (record_8psk),
    .record_tag        (record_tag),
    .record_payload    (record_payload),
    .record_area       (record_area)
  );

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

  // ==========================================================================
  // Memories
  // ==========================================================================
  // Both follow the single-port wrapper: a request is registered, the macro
  // answers one cycle later and the word is registered again, so it is seen
  // three cycles after the request and held until the next answer. A bank
  // that the soft-bit writer takes answers with noise, so a read that was
  // not repeated gives a wrong word.

  logic [63:0] bank_memory [9][1024];
  logic [63:0] trace_memory [1024];
  logic [8:0]  bank_request;
  logic [8:0]  bank_written;
  logic [9:0]  bank_address [9];
  logic [63:0] bank_answer [9];
  logic        trace_read;
  logic        trace_write;
  logic [9:0]  trace_address;
  logic [63:0] trace_data;
  logic [63:0] trace_answer;

  always @(posedge clk) begin
    bank_request  <= di_read_enable & ~di_write_busy;
    bank_written  <= di_write_busy;
    bank_address  <= di_read_address;
    for (int bank = 0; bank < 9; bank++) begin
      if (bank_request[bank]) begin
        bank_answer[bank] <= bank_memory[bank][bank_address[bank]];
      end else if (bank_written[bank]) begin
        bank_answer[bank] <= {$urandom(), $urandom()};
      end
      di_read_data[bank] <= bank_answer[bank];
    end

    trace_read    <= tb_read_enable;
    trace_write   <= tb_write_enable;
    trace_address <= tb_address;
    trace_data    <= tb_write_data;
    if (trace_write) begin
      trace_memory[trace_address] <= trace_data;
    end else if (trace_read) begin
      trace_answer <= trace_memory[trace_address];
    end
    tb_read_data <= trace_answer;
  end

  // ==========================================================================
  // Soft-bit writer and output back-pressure
  // ==========================================================================

  int busy_percent;
  int stall_percent;
  int reset_every;
  int resets_run;
  bit single;

  always @(posedge clk) begin
    for (int bank = 0; bank < 9; bank++) begin
      di_write_busy[bank] <= ($urandom() % 100) < busy_percent;
    end
    out_ready <= ($urandom() % 100) >= stall_percent;
  end

  // ==========================================================================
  // Expected records
  // ==========================================================================

  localparam int EXPECTED_DEPTH = 1024;

  logic [32:0] expected_words [EXPECTED_DEPTH];
  int          expected_case  [EXPECTED_DEPTH];
  int          expected_write;
  int          expected_read;
  int          errors;
  string       case_name      [256];
  longint      case_start     [256];
  int          case_cycles    [256];
  int          cases_done;
  longint      cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (expected_read >= expected_write) begin
        fail($sformatf("unexpected output word %08x", out_data));
      end else begin
        if ({out_last, out_data} != expected_words[expected_read % EXPECTED_DEPTH]) begin
          fail($sformatf("%s word: %0d %08x, expected %0d %08x",
                         case_name[expected_case[expected_read % EXPECTED_DEPTH] % 256], out_last, out_data,
                         expected_words[expected_read % EXPECTED_DEPTH][32],
                         expected_words[expected_read % EXPECTED_DEPTH][31:0]));
        end
        if (out_last) begin
          case_cycles[expected_case[expected_read % EXPECTED_DEPTH] % 256] =
              int'(cycle - case_start[expected_case[expected_read % EXPECTED_DEPTH] % 256]);
          cases_done++;
        end
      end
      expected_read <= expected_read + 1;
    end
  end

  // No port takes or offers a transfer in reset.
  always @(posedge clk) begin
    if (!rst_n && (queue_ready || out_valid)) begin
      fail("queue_ready or out_valid high in reset");
    end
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
  // Cycle figures
  // ==========================================================================
  // Cycles from the queue transfer of a block to the transfer of its last
  // word, largest for each scheme name.

  int scheme_cycles [string];

  task automatic note_cycles(input int first, input int count);
    string scheme;
    for (int index = first; index < first + count; index++) begin
      scheme = case_name[index % 256];
      for (int position = 0; position < scheme.len(); position++) begin
        if (scheme[position] == "_") begin
          scheme = scheme.substr(0, position - 1);
          break;
        end
      end
      if (!scheme_cycles.exists(scheme) || case_cycles[index % 256] > scheme_cycles[scheme]) begin
        scheme_cycles[scheme] = case_cycles[index % 256];
      end
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int         file;
  int         cases_run;
  int         batch_first;
  logic [6:0] batch_channel  [8];
  logic [1:0] batch_tag      [8];
  logic       batch_8psk     [8];
  logic       batch_complete [8];
  logic [3:0] batch_erased   [8];

  task automatic load_batch(input int count);
    string       kind;
    string       name;
    int          channel;
    int          tag;
    int          psk8;
    int          complete;
    int          erased;
    int          writes;
    int          words;
    int          bank;
    int          address;
    logic [63:0] word;
    int          last;
    logic [31:0] value;

    for (int entry = 0; entry < count; entry++) begin
      void'($fscanf(file, " %s %h %h %h %h %h %h %h %s",
                    kind, channel, tag, psk8, complete, erased, writes, words, name));
      batch_channel[entry]  = 7'(channel);
      batch_tag[entry]      = 2'(tag);
      batch_8psk[entry]     = psk8[0];
      batch_complete[entry] = complete[0];
      batch_erased[entry]   = 4'(erased);
      case_name[(cases_run + entry) % 256] = name;
      for (int index = 0; index < writes; index++) begin
        void'($fscanf(file, " %s %h %h %h", kind, bank, address, word));
        bank_memory[bank][address] = word;
      end
      for (int index = 0; index < words; index++) begin
        void'($fscanf(file, " %s %h %h", kind, last, value));
        expected_words[expected_write % EXPECTED_DEPTH] = {last[0], value};
        expected_case[expected_write % EXPECTED_DEPTH]  = cases_run + entry;
        expected_write++;
      end
    end
  endtask

  // Core reset in the middle of a batch: the unit forgets the blocks it
  // holds, and the whole batch is queued again from the first cycle after the
  // reset ends.
  task automatic reset_batch(input int count, input int first_word);
    repeat (20 + $urandom() % 2500) @(posedge clk);
    @(negedge clk);
    rst_n       = 1'b0;
    queue_valid = 1'b0;
    repeat (3) @(negedge clk);
    expected_read = first_word;
    cases_done    = cases_run;
    resets_run++;
    rst_n = 1'b1;
    queue_batch(count);
  endtask

  task automatic queue_batch(input int count);
    for (int entry = 0; entry < count; entry++) begin
      @(negedge clk);
      queue_valid    = 1'b1;
      queue_channel  = batch_channel[entry];
      queue_tag      = batch_tag[entry];
      queue_8psk     = batch_8psk[entry];
      queue_complete = batch_complete[entry];
      queue_erased   = batch_erased[entry];
      @(posedge clk);
      while (!queue_ready) begin
        @(posedge clk);
      end
      case_start[(cases_run + entry) % 256] = cycle;
      @(negedge clk);
      queue_valid = 1'b0;
      while (single && cases_done < cases_run + entry + 1) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic run_batch(input int count, input int first_word);
    int waited;

    queue_batch(count);
    if (reset_every != 0 && (cases_run / 8) % reset_every == 1) begin
      reset_batch(count, first_word);
    end

    waited = 0;
    while (expected_read < expected_write && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (expected_read < expected_write) begin
      fail($sformatf("%0d words missing after case %0d", expected_write - expected_read, cases_run + count - 1));
      expected_read = expected_write;
    end
    note_cycles(cases_run, count);
    cases_run += count;
  endtask

  initial begin
    string cases_file;
    string kind;
    int    count;
    int    first_word;

    errors         = 0;
    cycle          = 0;
    cases_run      = 0;
    cases_done     = 0;
    expected_write = 0;
    expected_read  = 0;
    queue_valid    = 1'b0;
    queue_channel  = '0;
    queue_tag      = '0;
    queue_8psk     = 1'b0;
    queue_complete = 1'b0;
    queue_erased   = '0;
    held_valid     = 1'b0;
    if (!$value$plusargs("cases=%s", cases_file)) begin
      cases_file = "build/coding/unit/block_cases.txt";
    end
    if (!$value$plusargs("busy=%d", busy_percent)) begin
      busy_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("reset=%d", reset_every)) begin
      reset_every = 0;
    end
    resets_run = 0;
    single = $test$plusargs("single");
    file = $fopen(cases_file, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no case file %s", cases_file);
      $finish;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    forever begin
      void'($fscanf(file, " %s %h", kind, count));
      if (kind != "B" || count == 0) begin
        break;
      end
      first_word = expected_write;
      load_batch(count);
      run_batch(count, first_word);
    end
    $fclose(file);

    repeat (20) @(posedge clk);
    if (out_valid) begin
      fail("output still valid after the last record");
    end
    foreach (scheme_cycles[scheme]) begin
      $display("CYCLES %-10s %0d", scheme, scheme_cycles[scheme]);
    end
    $display("block decoder bench: %0d blocks, %0d records, %0d resets, %0d errors", cases_run, cases_done,
             resets_run, errors);
    if (errors == 0 && cases_done == cases_run && cases_run > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
