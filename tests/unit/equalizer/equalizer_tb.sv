// ============================================================================
// equalizer_tb.sv: equalizer unit bench against model vectors
// ============================================================================

module equalizer_tb;

  parameter int EQ_LANES = 4;

  localparam int RECORD_WORDS   = 674;
  localparam int MAXIMUM_BURSTS = 32;
  localparam int RESET_STOP     = 32'h8000;
  localparam int TAP_OFFSET     = 4;
  localparam int SAMPLE_OFFSET  = 14;
  localparam int SOFT_OFFSET    = 326;
  localparam int GMSK_LATENCY   = 7;
  localparam int PSK_LATENCY    = 13;
  localparam int PSK_SPACING    = 7;
  localparam int TRANSFER       = 6;
  localparam int WATCHDOG       = 10000;
  localparam int GMSK_LIMIT     = 800;
  localparam int PSK_LIMIT      = 2400;

  logic [15:0] vectors [0:1 + MAXIMUM_BURSTS * RECORD_WORDS];

  logic              clk;
  logic              rst_n;
  logic              detect_valid;
  logic              detect_ready;
  logic              detect_modulation;
  logic [4:0][12:0]  detect_tap_i;
  logic [4:0][12:0]  detect_tap_q;
  logic [2:0]        detect_tsc;
  logic              sample_read_valid;
  logic [7:0]        sample_read_symbol;
  logic              sample_valid;
  logic [12:0]       sample_i;
  logic [12:0]       sample_q;
  logic              burst_abort;
  logic              soft_valid;
  logic [8:0]        soft_index;
  logic [3:0]        soft_value;
  logic              soft_last;

  int                burst_count;
  int                record_base;
  int                expected_count;
  int                next_index;
  int                errors;
  int                check_errors;
  int                cycle;
  int                burst_start;
  int                burst_cycles;
  logic              burst_done;
  int                worst_gmsk;
  int                worst_psk;
  int                request_errors;
  int                last_request;

  logic [PSK_LATENCY-1:0]      pending_valid;
  logic [PSK_LATENCY-1:0][7:0] pending_symbol;

  equalizer #(
    .EQ_LANES (EQ_LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .detect_valid       (detect_valid),
    .detect_ready       (detect_ready),
    .detect_modulation  (detect_modulation),
    .detect_tap_i       (detect_tap_i),
    .detect_tap_q       (detect_tap_q),
    .detect_tsc         (detect_tsc),
    .sample_read_valid  (sample_read_valid),
    .sample_read_symbol (sample_read_symbol),
    .sample_valid       (sample_valid),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .burst_abort        (burst_abort),
    .soft_valid         (soft_valid),
    .soft_index         (soft_index),
    .soft_value         (soft_value),
    .soft_last          (soft_last)
  );

  // ---------------------------------------------------------------------------
  // Clock and cycle count
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #4.8075 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Sample read port: fixed latency per modulation, derotated samples of the
  // current burst, 8PSK requests at least 7 cycles apart
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    pending_valid  <= {pending_valid[PSK_LATENCY-2:0], sample_read_valid};
    pending_symbol <= {pending_symbol[PSK_LATENCY-2:0], sample_read_symbol};
    if (rst_n && sample_read_valid) begin
      if (detect_modulation && cycle - last_request < PSK_SPACING) begin
        $display("BENCH FAIL 8PSK requests %0d cycles apart", cycle - last_request);
        request_errors <= request_errors + 1;
      end
      last_request <= cycle;
    end
  end

  always_comb begin
    int symbol;
    int latency;

    latency      = detect_modulation ? PSK_LATENCY : GMSK_LATENCY;
    symbol       = int'(pending_symbol[latency - 1]);
    sample_valid = pending_valid[latency - 1];
    sample_i     = vectors[1 + record_base + SAMPLE_OFFSET + 2 * symbol][12:0];
    sample_q     = vectors[1 + record_base + SAMPLE_OFFSET + 2 * symbol + 1][12:0];
  end

  // ---------------------------------------------------------------------------
  // Soft-value checker
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && soft_valid) begin
      logic [3:0] expected;

      expected = vectors[1 + record_base + SOFT_OFFSET + next_index][3:0];
      if (int'(soft_index) != next_index) begin
        $display("BENCH FAIL index %0d, expected %0d", soft_index, next_index);
        check_errors <= check_errors + 1;
      end else if (soft_value != expected) begin
        $display("BENCH FAIL burst %0d index %0d value %0d, expected %0d",
                 record_base / RECORD_WORDS, soft_index, $signed(soft_value), $signed(expected));
        check_errors <= check_errors + 1;
      end
      if (soft_last != (next_index == expected_count - 1)) begin
        $display("BENCH FAIL soft_last %0b at index %0d", soft_last, soft_index);
        check_errors <= check_errors + 1;
      end
      next_index <= next_index + 1;
      if (soft_last) begin
        burst_done   <= 1'b1;
        burst_cycles <= cycle - burst_start + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bursts
  // ---------------------------------------------------------------------------

  task automatic run_burst(input int number);
    int stop_cycle;
    int waited;

    record_base       = number * RECORD_WORDS;
    detect_modulation = vectors[1 + record_base][0];
    detect_tsc        = vectors[1 + record_base + 1][2:0];
    stop_cycle        = int'(vectors[1 + record_base + 2]);
    expected_count    = int'(vectors[1 + record_base + 3]);
    for (int k = 0; k < 5; k++) begin
      detect_tap_i[k] = vectors[1 + record_base + TAP_OFFSET + 2 * k][12:0];
      detect_tap_q[k] = vectors[1 + record_base + TAP_OFFSET + 2 * k + 1][12:0];
    end
    next_index   = 0;
    burst_done   = 1'b0;
    burst_start  = cycle;
    detect_valid = 1'b1;

    // An abort before the transfer comes while the result is still held
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!detect_ready && waited != stop_cycle && waited < WATCHDOG);
    if (detect_ready) begin
      if (waited != TRANSFER) begin
        $display("BENCH FAIL burst %0d: detect_ready after %0d cycles, expected %0d", number,
                 waited, TRANSFER);
        errors++;
      end
      @(negedge clk);
      detect_valid = 1'b0;
      detect_tap_i = '0;
      detect_tap_q = '0;
    end else if (waited != stop_cycle) begin
      $display("BENCH FAIL burst %0d: no detect_ready after %0d cycles", number, waited);
      errors++;
    end

    if (stop_cycle >= RESET_STOP) begin
      while (waited < stop_cycle - RESET_STOP) begin
        @(negedge clk);
        waited++;
      end
      rst_n = 1'b0;
      repeat (3) begin
        @(negedge clk);
        if (soft_valid || sample_read_valid || detect_ready) begin
          $display("BENCH FAIL output active in reset");
          errors++;
        end
      end
      // The next burst is offered in the first cycle after the release
      rst_n = 1'b1;
      $display("burst %0d modulation %0d reset after %0d cycles, %0d values before",
               number, detect_modulation, stop_cycle - RESET_STOP, next_index);
    end else if (stop_cycle != 0) begin
      while (waited < stop_cycle) begin
        @(negedge clk);
        waited++;
      end
      // The next burst is offered in the cycle after the abort, while answers to
      // the aborted burst's requests are still on their way. A soft value of the
      // aborted burst would then fail the index check.
      burst_abort = 1'b1;
      @(negedge clk);
      burst_abort  = 1'b0;
      detect_valid = 1'b0;
      detect_tap_i = '0;
      detect_tap_q = '0;
      $display("burst %0d modulation %0d aborted after %0d cycles, %0d values before",
               number, detect_modulation, stop_cycle, next_index);
    end else begin
      while (!burst_done && waited < WATCHDOG) begin
        @(negedge clk);
        waited++;
      end
      if (!burst_done) begin
        $display("BENCH FAIL burst %0d: watchdog after %0d cycles", number, waited);
        errors++;
      end else if (next_index != expected_count) begin
        $display("BENCH FAIL burst %0d: %0d values, expected %0d", number, next_index,
                 expected_count);
        errors++;
      end else begin
        $display("burst %0d modulation %0d cycles %0d", number, detect_modulation,
                 burst_cycles);
        if (detect_modulation) begin
          worst_psk = (burst_cycles > worst_psk) ? burst_cycles : worst_psk;
        end else begin
          worst_gmsk = (burst_cycles > worst_gmsk) ? burst_cycles : worst_gmsk;
        end
      end
    end
  endtask

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/eq/unit/vectors.hex";
    end
    $readmemh(path, vectors);
    burst_count = int'(vectors[0]);
    if (burst_count == 0 || burst_count > MAXIMUM_BURSTS) begin
      $display("BENCH FAIL no vectors in %s", path);
      $finish;
    end

    cycle             = 0;
    errors            = 0;
    check_errors      = 0;
    request_errors    = 0;
    last_request      = -100;
    worst_gmsk        = 0;
    worst_psk         = 0;
    record_base       = 0;
    rst_n             = 1'b0;
    detect_valid      = 1'b0;
    detect_modulation = 1'b0;
    detect_tap_i      = '0;
    detect_tap_q      = '0;
    detect_tsc        = 3'd0;
    burst_abort       = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; number < burst_count; number++) begin
      run_burst(number);
    end

    // A result offered in the cycle of an abort belongs to the aborted half,
    // because the detector drops it at that edge.
    repeat (5) @(negedge clk);
    detect_valid = 1'b1;
    burst_abort  = 1'b1;
    @(negedge clk);
    detect_valid = 1'b0;
    burst_abort  = 1'b0;
    for (int waited = 0; waited < 200; waited++) begin
      @(negedge clk);
      if (detect_ready || sample_read_valid || soft_valid) begin
        $display("BENCH FAIL result offered in the abort cycle started a burst");
        errors++;
        break;
      end
    end

    $display("lanes %0d worst GMSK %0d cycles (limit %0d), worst 8PSK %0d cycles (limit %0d)",
             EQ_LANES, worst_gmsk, GMSK_LIMIT, worst_psk, PSK_LIMIT);
    if (EQ_LANES == 4 && (worst_gmsk > GMSK_LIMIT || worst_psk > PSK_LIMIT)) begin
      $display("BENCH FAIL cycle limit exceeded");
      errors++;
    end
    errors += check_errors + request_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
