// ============================================================================
// block_tracker.sv: burst records, block closing and decoder queue
// ============================================================================

module block_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       record_valid,
  output logic       record_ready,
  input  logic [6:0] record_channel,
  input  logic [1:0] record_place,
  input  logic [1:0] record_tag,
  input  logic       record_modulation,
  input  logic       record_present,
  input  logic [6:0] drop_query_channel,
  output logic       drop_query_busy,
  output logic       close_valid,
  input  logic       close_ready,
  output logic [6:0] close_channel,
  output logic [1:0] close_tag,
  output logic       close_complete,
  output logic       close_8psk,
  output logic [3:0] close_erase,
  input  logic       record_left,
  input  logic       flush,
  output logic       flush_busy
);

  localparam int         CHANNELS     = 96;
  localparam logic [6:0] LAST_CHANNEL = 7'd95;

  // ---------------------------------------------------------------------------
  // Channel ring
  // ---------------------------------------------------------------------------
  // The state of the 96 channels circulates through a shift ring that moves
  // only while an operation waits. Every operation is applied to the entry at
  // the ring head, so no entry needs a read or write port of its own.

  typedef struct packed {
    logic       held;
    logic [1:0] tag;
    logic [3:0] present;
    logic [3:0] modulation;
    logic       queued;
    logic [6:0] ticket;
    logic [1:0] block_tag;
    logic       block_complete;
    logic       block_8psk;
  } entry_t;

  entry_t     ring [CHANNELS];
  entry_t     head;
  entry_t     head_next;
  logic [6:0] position;
  logic       rotate;
  logic       ring_clk;
  logic       active;
  logic       unit_clk;

  assign head = ring[0];

  // ---------------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------------
  // Tickets are issued in closing order and served in the same order. At most
  // 96 blocks wait, so 7-bit tickets never alias.

  logic [6:0]  issue;
  logic [6:0]  serve;
  logic        search;
  logic        found;
  logic        head_valid;
  logic        taken_valid    [2];
  logic [6:0]  taken_channel  [2];
  logic        taken_complete [2];
  logic [95:0] blocked;
  logic        close_take;

  assign search     = !head_valid && issue != serve;
  assign found      = rotate && search && head.queued && head.ticket == serve;
  assign close_take = close_valid && close_ready;

  // ---------------------------------------------------------------------------
  // Flush scan
  // ---------------------------------------------------------------------------

  logic flush_active;
  logic flush_started;
  logic flush_scan;

  assign flush_busy = flush_active;
  assign flush_scan = flush_active && (flush_started || position == 7'd0);

  // ---------------------------------------------------------------------------
  // Operation at the ring head
  // ---------------------------------------------------------------------------

  logic       record_hit;
  logic       pending;
  logic       early_close;
  logic       final_close;
  logic [3:0] place_bit;
  logic [3:0] new_present;
  logic [3:0] new_modulation;
  logic       enqueue_early;
  logic       enqueue_final;
  logic       enqueue_flush;
  logic       enqueue;
  logic [3:0] closed_present;
  logic [3:0] closed_modulation;
  logic [1:0] closed_tag;
  logic [2:0] count_8psk;
  logic [2:0] count_gmsk;
  logic       closed_8psk;
  logic       closed_complete;

  // A record that is offered while the flush runs was made before the front
  // end went down. The flush takes it without effect, so that it cannot join
  // the blocks that start after the restart.
  assign rotate       = record_valid || search || flush_active;
  assign record_hit   = rotate && record_valid && !flush_active && position == record_channel;
  assign record_ready = record_hit || (record_valid && flush_active);

  assign pending = head.queued
                   || (head_valid && close_channel == position)
                   || (taken_valid[0] && taken_channel[0] == position)
                   || (taken_valid[1] && taken_channel[1] == position);

  // Record merge. Modulation bits count only where present is set. They are
  // kept through a close, because every later record of a channel with a
  // complete block waiting is absent, and the queue head takes the erasure
  // mask from them.
  assign early_close    = head.held && head.tag != record_tag;
  assign final_close    = record_place == 2'd3;
  assign place_bit      = 4'b0001 << record_place;
  assign new_present    = ((early_close ? 4'd0 : head.present) & ~place_bit) | (record_present ? place_bit : 4'd0);
  assign new_modulation = record_present ? (head.modulation & ~place_bit) | (record_modulation ? place_bit : 4'd0)
                                         : head.modulation;

  // A record that closes two blocks queues the first, so the second is lost.
  assign enqueue_early = record_hit && early_close && !pending;
  assign enqueue_final = record_hit && final_close && !early_close && !pending;
  assign enqueue_flush = flush_scan && head.held && !pending;
  assign enqueue       = enqueue_early || enqueue_final || enqueue_flush;

  // Closed block
  always_comb begin
    if (enqueue_final) begin
      closed_present    = new_present;
      closed_modulation = new_modulation;
      closed_tag        = record_tag;
    end else begin
      closed_present    = head.present;
      closed_modulation = head.modulation;
      closed_tag        = head.tag;
    end
    count_8psk = 3'd0;
    count_gmsk = 3'd0;
    for (int place = 0; place < 4; place++) begin
      count_8psk = count_8psk + 3'(closed_present[place] && closed_modulation[place]);
      count_gmsk = count_gmsk + 3'(closed_present[place] && !closed_modulation[place]);
    end
  end

  assign closed_8psk     = count_8psk > count_gmsk;
  assign closed_complete = enqueue_final && &closed_present && count_8psk != 3'd2;

  // Entry written back
  always_comb begin
    head_next = head;
    if (found) begin
      head_next.queued = 1'b0;
    end
    if (enqueue) begin
      head_next.queued         = 1'b1;
      head_next.ticket         = issue;
      head_next.block_tag      = closed_tag;
      head_next.block_complete = closed_complete;
      head_next.block_8psk     = closed_8psk;
    end
    if (record_hit) begin
      head_next.held       = !final_close;
      head_next.tag        = record_tag;
      head_next.present    = final_close ? 4'd0 : new_present;
      head_next.modulation = new_modulation;
    end
    if (flush_scan) begin
      head_next.held    = 1'b0;
      head_next.present = 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring registers
  // ---------------------------------------------------------------------------

  clock_gate u_ring_clock_gate (
    .clk       (clk),
    .enable    (rotate),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < CHANNELS; index++) begin
        ring[index] <= '0;
      end
    end else begin
      for (int index = 0; index < CHANNELS - 1; index++) begin
        ring[index] <= ring[index + 1];
      end
      ring[CHANNELS - 1] <= head_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  // Position, flush, queue, taken blocks and drop flags stop while no record,
  // search or flush moves the ring and no block is taken or leaves. The drop
  // flag answer stays on the free clock, because its query channel changes
  // without any of these.
  assign active = rotate || flush || close_take || record_left;

  clock_gate u_unit_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 7'd0;
    end else if (rotate) begin
      position <= position == LAST_CHANNEL ? 7'd0 : position + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush control
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active  <= 1'b0;
      flush_started <= 1'b0;
    end else if (flush) begin
      flush_active  <= 1'b1;
      flush_started <= 1'b0;
    end else if (flush_scan) begin
      flush_started <= 1'b1;
      if (position == LAST_CHANNEL) begin
        flush_active  <= 1'b0;
        flush_started <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue head and taken blocks
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 7'd0;
      serve <= 7'd0;
    end else begin
      if (enqueue) begin
        issue <= issue + 7'd1;
      end
      if (found) begin
        serve <= serve + 7'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      close_channel  <= 7'd0;
      close_tag      <= 2'd0;
      close_complete <= 1'b0;
      close_8psk     <= 1'b0;
      close_erase   <= 4'd0;
    end else if (found) begin
      head_valid     <= 1'b1;
      close_channel  <= position;
      close_tag      <= head.block_tag;
      close_complete <= head.block_complete;
      close_8psk     <= head.block_8psk;
      close_erase   <= head.block_complete ? head.modulation ^ {4{head.block_8psk}} : 4'd0;
    end else if (close_take) begin
      head_valid <= 1'b0;
    end
  end

  assign close_valid = head_valid && !taken_valid[1];

  // Blocks leave the output in the order they were taken.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        taken_valid[index]    <= 1'b0;
        taken_channel[index]  <= 7'd0;
        taken_complete[index] <= 1'b0;
      end
    end else if (record_left) begin
      taken_valid[0]    <= taken_valid[1];
      taken_channel[0]  <= taken_channel[1];
      taken_complete[0] <= taken_complete[1];
      taken_valid[1]    <= 1'b0;
      if (close_take) begin
        taken_valid[taken_valid[1]]    <= 1'b1;
        taken_channel[taken_valid[1]]  <= close_channel;
        taken_complete[taken_valid[1]] <= close_complete;
      end
    end else if (close_take) begin
      taken_valid[taken_valid[0]]    <= 1'b1;
      taken_channel[taken_valid[0]]  <= close_channel;
      taken_complete[taken_valid[0]] <= close_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      if (record_left && taken_complete[0]) begin
        blocked[taken_channel[0]] <= 1'b0;
      end
      if (enqueue && closed_complete) begin
        blocked[position] <= 1'b1;
      end
    end
  end

  // The query channel is not reset and may pass 95 before the first header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_query_busy <= 1'b0;
    end else begin
      drop_query_busy <= drop_query_channel < 7'd96 && blocked[drop_query_channel];
    end
  end

  // ---------------------------------------------------------------------------
  // Index range checks
  // ---------------------------------------------------------------------------
  // Simulation only: synthesis removes assertions.

  always @(posedge clk) begin
    if (rst_n && record_left && taken_complete[0]) begin
      tracker_cleared_channel: assert (taken_channel[0] < 96);
    end
    if (rst_n && enqueue && closed_complete) begin
      tracker_closed_channel: assert (position < 96);
    end
  end

endmodule
