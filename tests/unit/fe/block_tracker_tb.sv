// ============================================================================
// block_tracker_tb.sv: closing, drop and queue rules against a reference
// ============================================================================

module block_tracker_tb;

  typedef struct {
    int channel;
    int tag;
    bit complete;
    bit psk8;
    int erase;
  } block_t;

  logic       clk;
  logic       rst_n;
  logic       record_valid;
  logic       record_ready;
  logic [6:0] record_channel;
  logic [1:0] record_place;
  logic [1:0] record_tag;
  logic       record_modulation;
  logic       record_present;
  logic [6:0] drop_query_channel;
  logic       drop_query_busy;
  logic       close_valid;
  logic       close_ready;
  logic [6:0] close_channel;
  logic [1:0] close_tag;
  logic       close_complete;
  logic       close_8psk;
  logic [3:0] close_erase;
  logic       record_left;
  logic       flush;
  logic       flush_busy;

  block_tracker dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_channel     (record_channel),
    .record_place       (record_place),
    .record_tag         (record_tag),
    .record_modulation  (record_modulation),
    .record_present     (record_present),
    .drop_query_channel (drop_query_channel),
    .drop_query_busy    (drop_query_busy),
    .close_valid        (close_valid),
    .close_ready        (close_ready),
    .close_channel      (close_channel),
    .close_tag          (close_tag),
    .close_complete     (close_complete),
    .close_8psk         (close_8psk),
    .close_erase        (close_erase),
    .record_left        (record_left),
    .flush              (flush),
    .flush_busy         (flush_busy)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  bit     held_valid    [96];
  int     held_tag      [96];
  bit     held_present  [96][4];
  bit     held_psk8     [96][4];
  int     waiting       [96];
  bit     waiting_whole [96];
  block_t queue         [$];
  block_t taken         [$];
  int     errors;
  int     closes;
  int     lost;
  int     wholes;
  int     erased;
  int     corrupt;
  int     stale_records;
  bit     stale;

  function automatic bit is_pending(int channel);
    return waiting[channel] > 0;
  endfunction

  function automatic bit is_blocked(int channel);
    return waiting_whole[channel];
  endfunction

  function automatic void close_block(int channel, int tag, bit whole_allowed, bit present[4], bit psk8[4]);
    block_t block;
    int     count_8psk;
    int     count_gmsk;
    bit     all_present;
    count_8psk  = 0;
    count_gmsk  = 0;
    all_present = 1;
    for (int place = 0; place < 4; place++) begin
      if (present[place] && psk8[place]) count_8psk++;
      if (present[place] && !psk8[place]) count_gmsk++;
      if (!present[place]) all_present = 0;
    end
    block.channel  = channel;
    block.tag      = tag;
    block.psk8     = count_8psk > count_gmsk;
    block.complete = whole_allowed && all_present && count_8psk != 2;
    block.erase    = 0;
    if (block.complete) begin
      for (int place = 0; place < 4; place++) begin
        if (psk8[place] != block.psk8) block.erase |= 1 << place;
      end
    end
    if (is_pending(channel)) begin
      lost++;
      return;
    end
    if (corrupt == closes + 1) begin
      block.tag ^= 1;
    end
    closes++;
    if (block.complete) wholes++;
    if (block.erase != 0) erased++;
    queue.push_back(block);
    waiting[channel]++;
    if (block.complete) begin
      waiting_whole[channel] = 1;
    end
  endfunction

  function automatic void apply_record(int channel, int place, int tag, bit present, bit psk8);
    if (held_valid[channel] && held_tag[channel] != tag) begin
      close_block(channel, held_tag[channel], 0, held_present[channel], held_psk8[channel]);
      held_valid[channel] = 0;
    end
    if (!held_valid[channel]) begin
      held_valid[channel] = 1;
      held_tag[channel]   = tag;
      for (int index = 0; index < 4; index++) begin
        held_present[channel][index] = 0;
      end
    end
    held_present[channel][place] = present;
    if (present) begin
      held_psk8[channel][place] = psk8;
    end
    if (place == 3) begin
      close_block(channel, tag, 1, held_present[channel], held_psk8[channel]);
      held_valid[channel] = 0;
    end
  endfunction

  function automatic void apply_flush();
    for (int channel = 0; channel < 96; channel++) begin
      if (held_valid[channel]) begin
        close_block(channel, held_tag[channel], 0, held_present[channel], held_psk8[channel]);
        held_valid[channel] = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Decoder side and checks
  // ---------------------------------------------------------------------------

  int  leave_timer;
  bit  expected_busy;
  bit  expected_busy_valid;
  int  channels [12] = '{0, 1, 2, 3, 4, 5, 47, 90, 91, 93, 94, 95};

  // The bench drives just after the rising edge and samples at the falling
  // edge, where every handshake shows the transfer of the next rising edge.
  always @(negedge clk) begin
    if (rst_n) begin
      // drop flag, one cycle after the query
      if (expected_busy_valid && drop_query_busy != expected_busy) begin
        $display("ERROR drop_query_busy %0d, expected %0d", drop_query_busy, expected_busy);
        errors++;
      end
      expected_busy       = is_blocked(drop_query_channel);
      expected_busy_valid = 1'b1;

      if (close_valid && close_ready) begin
        if (queue.size() == 0) begin
          $display("ERROR close of channel %0d with an empty reference queue", close_channel);
          errors++;
        end else begin
          block_t block;
          block = queue.pop_front();
          if (close_channel != block.channel || close_tag != block.tag || close_complete != block.complete
              || close_8psk != block.psk8 || close_erase != block.erase) begin
            $display("ERROR close ch %0d tag %0d complete %0d 8psk %0d erase %h, expected ch %0d tag %0d complete %0d 8psk %0d erase %h",
                     close_channel, close_tag, close_complete, close_8psk, close_erase,
                     block.channel, block.tag, block.complete, block.psk8, block.erase);
            errors++;
          end
          taken.push_back(block);
        end
      end

      if (record_left) begin
        block_t block;
        block = taken.pop_front();
        waiting[block.channel]--;
        if (block.complete) begin
          waiting_whole[block.channel] = 0;
        end
      end

      if (record_valid && record_ready && !stale) begin
        apply_record(record_channel, record_place, record_tag, record_present, record_modulation);
      end
    end
  end

  // Random take and leave
  always @(posedge clk) begin
    #1;
    close_ready = ($urandom_range(0, 3) != 0);
    if (record_left) begin
      record_left = 1'b0;
    end else if (taken.size() > 0) begin
      if (leave_timer == 0) begin
        record_left = 1'b1;
        leave_timer = $urandom_range(0, 40);
      end else begin
        leave_timer = leave_timer - 1;
      end
    end
    drop_query_channel = 7'(channels[$urandom_range(0, 11)]);
  end

  // ---------------------------------------------------------------------------
  // Record stream
  // ---------------------------------------------------------------------------

  int  next_place [96];
  int  next_tag   [96];
  int  records;
  int  seed;
  int  drain_cycles;

  task automatic send_record();
    int channel;
    int place;
    int tag;
    bit present;
    channel = channels[$urandom_range(0, 11)];
    place   = next_place[channel];
    tag     = next_tag[channel];
    // occasional lost bursts and tag jumps
    if ($urandom_range(0, 9) == 0) place = $urandom_range(0, 3);
    if ($urandom_range(0, 14) == 0) tag = $urandom_range(0, 3);
    present = $urandom_range(0, 5) != 0;
    // a channel with a complete block waiting has its bursts dropped
    if (is_blocked(channel)) present = 0;
    record_channel    = 7'(channel);
    record_place      = 2'(place);
    record_tag        = 2'(tag);
    record_present    = present;
    record_modulation = $urandom_range(0, 4) == 0 ? !next_tag[channel][0] : next_tag[channel][0];
    record_valid      = 1'b1;
    @(negedge clk);
    while (!record_ready) @(negedge clk);
    @(posedge clk);
    #1;
    record_valid = 1'b0;
    next_place[channel] = (place + 1) % 4;
    next_tag[channel]   = place == 3 ? (tag + 1) % 4 : tag;
  endtask

  // A record made before the front end went down and still offered while
  // the flush runs must be taken during the flush, without effect.
  task automatic send_stale_record();
    record_channel    = 7'(channels[$urandom_range(0, 11)]);
    record_place      = 2'($urandom_range(0, 3));
    record_tag        = 2'($urandom_range(0, 3));
    record_present    = 1'b1;
    record_modulation = 1'b0;
    stale             = 1'b1;
    record_valid      = 1'b1;
    @(negedge clk);
    while (!record_ready) @(negedge clk);
    if (!flush_busy) begin
      $display("ERROR record offered during the flush taken after it");
      errors++;
    end
    stale_records++;
    @(posedge clk);
    #1;
    record_valid = 1'b0;
    stale        = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    void'($urandom(seed));
    rst_n         = 1'b0;
    record_valid  = 1'b0;
    stale         = 1'b0;
    stale_records = 0;
    flush        = 1'b0;
    leave_timer  = 0;
    record_left  = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    for (records = 0; records < 3000; records++) begin
      send_record();
      // a long output stall now and then
      if ($urandom_range(0, 199) == 0) begin
        force record_left = 1'b0;
        repeat ($urandom_range(200, 2000)) @(posedge clk);
        #1;
        release record_left;
      end
      if ($urandom_range(0, 299) == 0) begin
        // no block leaves during the flush, so the lost rule sees one state
        force record_left = 1'b0;
        @(negedge clk);
        apply_flush();
        flush = 1'b1;
        @(posedge clk);
        #1;
        flush = 1'b0;
        if ($urandom_range(0, 1) == 0) begin
          send_stale_record();
        end
        @(posedge clk);
        while (flush_busy) @(posedge clk);
        #1;
        release record_left;
      end
    end
    drain_cycles = 0;
    while ((queue.size() > 0 || taken.size() > 0) && drain_cycles < 100000) begin
      @(posedge clk);
      drain_cycles++;
    end
    repeat (300) @(posedge clk);
    if (close_valid || queue.size() > 0) begin
      $display("ERROR %0d blocks left over", queue.size());
      errors++;
    end
    $display("records %0d, closes %0d (complete %0d, with erasures %0d), lost %0d, dropped in a flush %0d, errors %0d",
             records, closes, wholes, erased, lost, stale_records, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
