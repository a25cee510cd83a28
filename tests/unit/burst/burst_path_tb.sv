// ============================================================================
// burst_path_tb.sv: burst reader, detector and soft-bit writer on one half
// ============================================================================

`timescale 1ns / 1ps

module burst_path_tb;

  localparam int HALF_LIMIT = 100000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               half_valid = 1'b0;
  logic               half_index = 1'b1;
  logic               half_done;
  logic               fe_up = 1'b1;
  logic [3:0]         bb_read_enable;
  logic [9:0]         bb_read_address [4];
  logic [31:0]        bb_read_data [4];
  logic [6:0]         drop_query_channel;
  logic               drop_query_busy;
  logic               start_valid;
  logic               start_ready;
  logic [6:0]         start_channel;
  logic [1:0]         start_place;
  logic [1:0]         start_tag;
  logic [2:0]         start_tsc;
  logic               detector_read_valid;
  logic [7:0]         detector_read_symbol;
  logic               detector_sample_valid;
  logic signed [11:0] detector_sample_i;
  logic signed [11:0] detector_sample_q;
  logic               detect_valid;
  logic               detect_ready = 1'b0;
  logic               detect_modulation;
  logic [4:0][12:0]   detect_tap_i;
  logic [4:0][12:0]   detect_tap_q;
  logic [19:0]        detect_fit_gmsk;
  logic [19:0]        detect_fit_8psk;
  logic [6:0]         detect_channel;
  logic [1:0]         detect_place;
  logic [1:0]         detect_tag;
  logic [2:0]         detect_tsc;
  logic [3:0]         detect_bank;
  logic [9:0]         detect_row_base;
  logic               sample_read_valid = 1'b0;
  logic [7:0]         sample_read_symbol = '0;
  logic               sample_valid;
  logic signed [12:0] sample_i;
  logic signed [12:0] sample_q;
  logic               soft_valid = 1'b0;
  logic [8:0]         soft_index = '0;
  logic [3:0]         soft_value = '0;
  logic               soft_last = 1'b0;
  logic               burst_abort;
  logic               absent_valid;
  logic               absent_ready;
  logic [6:0]         absent_channel;
  logic [1:0]         absent_place;
  logic [1:0]         absent_tag;
  logic               burst_recorded;
  logic [8:0]         store_write_enable;
  logic [9:0]         store_address;
  logic [63:0]        store_data;
  logic               record_valid;
  logic               record_ready;
  logic [6:0]         record_channel;
  logic [1:0]         record_place;
  logic [1:0]         record_tag;
  logic               record_modulation;
  logic               record_present;

  logic [31:0]        memory [4096];
  logic [25:0]        expected_samples [8192];
  logic [15:0]        expected_records [16];
  logic [77:0]        expected_writes [512];
  logic [31:0]        counts [4];
  logic [31:0]        read_data [4][3];
  string              directory;
  int                 errors = 0;
  int                 sample_count = 0;
  int                 record_count = 0;
  int                 write_count = 0;
  int                 record_delay = 0;
  int                 read_count;
  int                 eq_bursts = 0;
  int                 buffer_overlaps = 0;
  logic               checking = 1'b1;
  int                 buffer_waits = 0;
  logic               delayed_ready = 1'b0;
  logic               hold_present = 1'b0;
  logic               take_at_abort = 1'b0;
  logic               take_after_abort = 1'b0;
  logic               aborted = 1'b0;
  logic               abandoned = 1'b0;
  int                 late_records = 0;

  burst_reader u_reader (.*);

  blind_detector u_detector (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .burst_abort        (burst_abort),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_channel      (start_channel),
    .start_place        (start_place),
    .start_tag          (start_tag),
    .start_tsc          (start_tsc),
    .sample_read_valid  (detector_read_valid),
    .sample_read_symbol (detector_read_symbol),
    .sample_valid       (detector_sample_valid),
    .sample_i           (detector_sample_i),
    .sample_q           (detector_sample_q),
    .detect_valid       (detect_valid),
    .detect_ready       (detect_ready),
    .detect_modulation  (detect_modulation),
    .detect_tap_i       (detect_tap_i),
    .detect_tap_q       (detect_tap_q),
    .detect_fit_gmsk    (detect_fit_gmsk),
    .detect_fit_8psk    (detect_fit_8psk),
    .detect_channel     (detect_channel),
    .detect_place       (detect_place),
    .detect_tag         (detect_tag),
    .detect_tsc         (detect_tsc),
    .detect_bank        (detect_bank),
    .detect_row_base    (detect_row_base)
  );

  softbit_writer u_writer (.*);

  always #4.8075 clk = !clk;

  // Burst buffers: read data three cycles after the request
  always @(posedge clk) begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      read_data[buffer][0] <= bb_read_enable[buffer] ? memory[buffer * 1024 + int'(bb_read_address[buffer])] : read_data[buffer][0];
      read_data[buffer][1] <= read_data[buffer][0];
      read_data[buffer][2] <= read_data[buffer][1];
    end
    if (u_reader.state == u_reader.HEADER && start_ready && !u_reader.buffer_free) begin
      buffer_waits++;
    end
    if (bb_read_enable[0] + bb_read_enable[1] + bb_read_enable[2] + bb_read_enable[3] > 2) begin
      buffer_overlaps++;
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      bb_read_data[buffer] = read_data[buffer][2];
    end
  end

  // Tracker: one channel has a complete block pending; records taken late.
  // Around an abort the stand-in can hold present records back and take
  // records in the abort cycle or in every cycle after it.
  assign record_ready = delayed_ready || (take_at_abort && burst_abort) || (take_after_abort && aborted);

  always @(posedge clk) begin
    drop_query_busy <= drop_query_channel == 7'(counts[3]);
    delayed_ready   <= 1'b0;
    if (record_valid && !delayed_ready && !(hold_present && record_present)) begin
      record_delay <= record_delay + 1;
      if (record_delay == 37) begin
        delayed_ready <= 1'b1;
        record_delay  <= 0;
        if (checking && record_count >= int'(counts[1])) begin
          $display("extra record");
          errors++;
        end else if (checking && {3'd0, record_present, record_present && record_modulation, record_channel, record_place, record_tag} !== expected_records[record_count]) begin
          $display("record %0d: %h expected %h", record_count,
                   {3'd0, record_present, record_present && record_modulation, record_channel, record_place, record_tag},
                   expected_records[record_count]);
          errors++;
        end
        if (checking) begin
          record_count++;
        end
      end
    end
  end

  // No record may be taken from the abort cycle until the front end is back
  always @(posedge clk) begin
    if (burst_abort) begin
      aborted <= 1'b1;
    end
    if (record_valid && record_ready && (burst_abort || aborted)) begin
      if (burst_abort) begin
        $display("record of channel %0d place %0d taken in the abort cycle", record_channel, record_place);
      end else begin
        $display("record of channel %0d place %0d taken after the abort", record_channel, record_place);
      end
      late_records++;
      errors++;
    end
  end

  // Store writes
  always @(posedge clk) begin
    if (store_write_enable != 9'd0 && checking) begin
      if (write_count >= int'(counts[2])) begin
        $display("extra store write");
        errors++;
      end else if (store_write_enable !== 9'(1 << expected_writes[write_count][77:74]) ||
                   store_address !== expected_writes[write_count][73:64] ||
                   store_data !== expected_writes[write_count][63:0]) begin
        $display("write %0d: bank %b address %0d data %h expected bank %0d address %0d data %h", write_count,
                 store_write_enable, store_address, store_data, expected_writes[write_count][77:74],
                 expected_writes[write_count][73:64], expected_writes[write_count][63:0]);
        errors++;
      end
      write_count++;
    end
  end

  // Derotated samples seen by the equalizer
  always @(posedge clk) begin
    if (sample_valid && checking) begin
      if (sample_count >= int'(counts[0]) || {sample_i, sample_q} !== expected_samples[sample_count]) begin
        $display("equalizer sample %0d: %0d %0d", sample_count, sample_i, sample_q);
        errors++;
      end
      sample_count++;
    end
  end

  // Equalizer stand-in: reads every sample, then sends the burst's soft
  // values. Like the equalizer, it drops its burst at an abort.
  always @(posedge clk) begin
    if (burst_abort) begin
      abandoned = 1'b1;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (detect_valid && rst_n) begin
        abandoned = 1'b0;
        repeat (6) @(negedge clk);
        if (!abandoned) begin
          detect_ready <= 1'b1;
          @(negedge clk);
          detect_ready <= 1'b0;
          eq_bursts++;
        end
        for (int symbol = 0; symbol < 156 && !abandoned; symbol++) begin
          sample_read_valid  <= 1'b1;
          sample_read_symbol <= 8'(symbol);
          @(negedge clk);
          sample_read_valid <= 1'b0;
          repeat (u_reader.equalizer_modulation ? 6 : 1) @(negedge clk);
        end
        sample_read_valid <= 1'b0;
        repeat (20) @(negedge clk);
        read_count = u_writer.burst_modulation ? 348 : 116;
        for (int index = 0; index < read_count && !abandoned; index++) begin
          soft_valid <= 1'b1;
          soft_index <= 9'(index);
          soft_value <= 4'((index * 5 + int'(u_writer.burst_channel)) % 15 - 7);
          soft_last  <= index == read_count - 1;
          @(negedge clk);
          if (index % 3 == 2) begin
            soft_valid <= 1'b0;
            @(negedge clk);
          end
        end
        soft_valid <= 1'b0;
        soft_last  <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Halves
  // ---------------------------------------------------------------------------

  // One half, processed completely and checked
  task automatic checked_half(input string name);
    int cycles;
    sample_count = 0;
    record_count = 0;
    write_count  = 0;
    record_delay = 0;
    checking     = 1'b1;
    if (u_reader.in_flight != 2'd0) begin
      $display("%s: in-flight count %0d before the half", name, u_reader.in_flight);
      errors++;
    end
    half_valid <= 1'b1;
    cycles = 0;
    while (!half_done && cycles < HALF_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    half_valid <= 1'b0;
    if (!half_done) begin
      $display("%s: half not done after %0d cycles", name, cycles);
      errors++;
    end
    repeat (5) @(negedge clk);
    if (sample_count != int'(counts[0]) || record_count != int'(counts[1]) || write_count != int'(counts[2])) begin
      $display("%s: half incomplete, %0d samples, %0d records, %0d writes", name, sample_count, record_count, write_count);
      errors++;
    end
    checking = 1'b0;
  endtask

  // The front end goes down a few cycles after the first burst's record is
  // ready, while the stand-in holds it back.
  task automatic lost_with_waiting_record(input logic at_abort);
    int cycles;
    hold_present     = 1'b1;
    take_at_abort    = at_abort;
    take_after_abort = !at_abort;
    half_valid <= 1'b1;
    cycles = 0;
    while (!(record_valid && record_present) && cycles < HALF_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!record_valid) begin
      $display("no record before the front end was lost");
      errors++;
    end
    repeat (3) @(negedge clk);
    fe_up <= 1'b0;
    while (!half_done) @(negedge clk);
    half_valid <= 1'b0;
    repeat (100) @(negedge clk);
    if (!start_ready || detect_valid || record_valid || store_write_enable != 9'd0) begin
      $display("burst path not idle after the front end was lost with a record waiting");
      errors++;
    end
    hold_present     = 1'b0;
    take_at_abort    = 1'b0;
    take_after_abort = 1'b0;
    fe_up   <= 1'b1;
    aborted <= 1'b0;
    repeat (5) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/burst/vectors";
    end
    $readmemh({directory, "/path_memory.hex"}, memory);
    $readmemh({directory, "/path_samples.hex"}, expected_samples);
    $readmemh({directory, "/path_records.hex"}, expected_records);
    $readmemh({directory, "/path_writes.hex"}, expected_writes);
    $readmemh({directory, "/path_counts.hex"}, counts);

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    checked_half("first half");

    // The same half again, lost when the front end goes down in mid-burst
    half_valid <= 1'b1;
    repeat (900) @(negedge clk);
    fe_up <= 1'b0;
    while (!half_done) @(negedge clk);
    half_valid <= 1'b0;
    repeat (100) @(negedge clk);
    if (!start_ready || detect_valid || record_valid || store_write_enable != 9'd0) begin
      $display("burst path not idle after the front end was lost");
      errors++;
    end
    fe_up   <= 1'b1;
    aborted <= 1'b0;
    repeat (5) @(negedge clk);

    // A waiting record, offered in the abort cycle, then after it; each time
    // the next half must run complete from a zero burst count.
    lost_with_waiting_record(1'b1);
    checked_half("half after a take in the abort cycle");
    lost_with_waiting_record(1'b0);
    checked_half("half after takes following the abort");

    if (buffer_overlaps != 0) begin
      $display("%0d cycles with more than two buffer reads", buffer_overlaps);
      errors++;
    end
    if (buffer_waits == 0) begin
      $display("the shared-buffer wait was never exercised");
      errors++;
    end
    $display("%0d equalizer samples, %0d records, %0d store writes checked, %0d cycles of shared-buffer wait, %0d records taken late",
             sample_count, record_count, write_count, buffer_waits, late_records);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #12000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
