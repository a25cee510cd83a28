// ============================================================================
// equalizer.sv: 8-state soft-output equalizer with per-survivor feedback
// ============================================================================

module equalizer #(
  parameter int EQ_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    detect_valid,
  output logic                    detect_ready,
  input  logic                    detect_modulation,
  input  logic [4:0][12:0]        detect_tap_i,
  input  logic [4:0][12:0]        detect_tap_q,
  input  logic [2:0]              detect_tsc,

  output logic                    sample_read_valid,
  output logic [7:0]              sample_read_symbol,
  input  logic                    sample_valid,
  input  logic [12:0]             sample_i,
  input  logic [12:0]             sample_q,
  input  logic                    burst_abort,

  output logic                    soft_valid,
  output logic [8:0]              soft_index,
  output logic [3:0]              soft_value,
  output logic                    soft_last
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LANES          = EQ_LANES;
  localparam int GMSK_WIDTH     = (LANES >= 4) ? 4 : 2;
  localparam int FORCED_WIDTH   = 2;
  localparam int PSK_GROUPS     = (64 + LANES - 1) / LANES;
  localparam int GMSK_GROUPS    = 16 / GMSK_WIDTH;
  localparam int FORCED_GROUPS  = 8 / FORCED_WIDTH;
  localparam int HALF_STEPS     = 61;
  localparam int FREE_STEPS     = 58;
  localparam int OUTPUT_DEPTH   = 2;
  localparam int QUEUE_DEPTH    = 3;
  localparam int GMSK_LATENCY   = 7;
  localparam int PSK_LATENCY    = 13;

  // Issue spacing of consecutive steps. A GMSK step may start one cycle
  // early, because its first groups read only states that the previous
  // step finished in its first three groups.
  localparam logic [4:0] PSK_SPACING    = 5'(PSK_GROUPS + 1);
  localparam logic [4:0] GMSK_SPACING   = 5'(GMSK_GROUPS);
  localparam logic [4:0] FORCED_SPACING = 5'(FORCED_GROUPS + 1);

  typedef enum logic [2:0] {
    IDLE,
    BUILD,
    ACCEPT,
    START,
    STEPS,
    DRAIN,
    FINISH
  } state_t;

  state_t                       state;
  state_t                       next_state;
  logic                         datapath_enable;
  logic                         datapath_clk;
  logic                         stage_active;
  logic                         stage_clk;
  logic                         table_load;
  logic                         abort;
  logic                         half;
  logic [2:0]                   build_index;
  logic                         modulation;
  logic [2:0]                   tsc;
  logic [2:0]                   opening;
  logic [3:0]                   closing;
  logic                         pipeline_empty;

  logic                         request_now;
  logic                         requests_done;
  logic [7:0]                   request_symbol;
  logic [1:0]                   reserved;
  logic [12:0]                  request_pipe;
  logic [2:0]                   request_gap;
  logic                         arrival;
  logic [1:0]                   stored;
  logic [1:0]                   write_pointer;
  logic [1:0]                   read_pointer;
  logic [QUEUE_DEPTH-1:0][9:0]  queue_i;
  logic [QUEUE_DEPTH-1:0][9:0]  queue_q;
  logic [9:0]                   head_sample_i;
  logic [9:0]                   head_sample_q;

  logic                         in_step;
  logic                         start_step;
  logic                         issue_now;
  logic                         pop;
  logic [6:0]                   branch_base;
  logic [6:0]                   current_base;
  logic [6:0]                   group_width;
  logic [6:0]                   branch_count;
  logic                         group_last;
  logic [4:0]                   spacing;
  logic [5:0]                   step_count;
  logic                         step_forced;
  logic [1:0]                   known_index;
  logic [2:0]                   step_known;

  logic [LANES-1:0]             lane_active;
  logic [LANES-1:0][2:0]        lane_predecessor;
  logic [LANES-1:0][2:0]        lane_target;
  logic [LANES-1:0][2:0]        lane_phase;
  logic [LANES-1:0]             lane_in_a;
  logic [LANES-1:0]             lane_in_b;
  logic [7:0]                   lane_select_a;
  logic [7:0]                   lane_select_b;

  logic [LANES-1:0][2:0]        issue_predecessor;
  logic [LANES-1:0][2:0]        issue_phase;
  logic [LANES-1:0]             issue_in_a;
  logic [LANES-1:0]             issue_in_b;
  logic [7:0]                   issue_select_a;
  logic [7:0]                   issue_select_b;
  logic [9:0]                   issue_sample_i;
  logic [9:0]                   issue_sample_q;
  logic                         issue_valid;
  logic                         issue_last;
  logic                         issue_continue;
  logic                         issue_forced;
  logic                         issue_known;
  logic                         issue_output;

  logic                         error_valid;
  logic                         error_last;
  logic                         error_continue;
  logic                         error_forced;
  logic                         error_known;
  logic                         error_output;
  logic [LANES-1:0]             error_in_a;
  logic [LANES-1:0]             error_in_b;
  logic [7:0]                   error_select_a;
  logic [7:0]                   error_select_b;

  logic                         compare_valid;
  logic                         compare_last;
  logic                         compare_continue;
  logic                         compare_output;
  logic [LANES-1:0]             compare_in_a;
  logic [LANES-1:0]             compare_in_b;
  logic [7:0]                   compare_select_a;
  logic [7:0]                   compare_select_b;

  logic [4:0][1:0][8:0]         base_i;
  logic [4:0][1:0][8:0]         base_q;
  logic [7:0][11:0]             head;
  logic [7:0][12:0]             read_metric;
  logic [7:0]                   read_valid;
  logic [7:0][12:0]             path_metric;
  logic [7:0]                   path_valid;
  logic [7:0][3:0][2:0]         survivor;
  logic                         exchange;
  logic                         exchange_output;
  logic [LANES-1:0]             candidate_valid;
  logic [LANES-1:0][2:0]        candidate_predecessor;
  logic [LANES-1:0][12:0]       candidate_metric;
  logic                         start_half;
  logic [2:0]                   start_state;
  logic [3:0]                   start_history;
  logic                         soft_reading;
  logic                         soft_busy;

  // ===========================================================================
  // Burst control
  // ===========================================================================

  assign abort = burst_abort && (state != IDLE);

  assign pipeline_empty = !issue_valid && !error_valid && !compare_valid && !exchange;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        // The detector drops its result at an abort, so a result offered in
        // the abort cycle must not start a burst.
        if (detect_valid && !burst_abort) begin
          next_state = BUILD;
        end
      end
      BUILD: begin
        if (build_index == 3'd4) begin
          next_state = ACCEPT;
        end
      end
      ACCEPT: begin
        next_state = START;
      end
      START: begin
        next_state = STEPS;
      end
      STEPS: begin
        if (step_count == 6'(HALF_STEPS)) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (pipeline_empty && !soft_reading) begin
          next_state = half ? FINISH : START;
        end
      end
      FINISH: begin
        if (!soft_busy) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
    if (abort) begin
      next_state = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      datapath_enable <= 1'b0;
      table_load      <= 1'b0;
    end else begin
      state           <= next_state;
      datapath_enable <= (next_state != IDLE);
      table_load      <= (next_state == BUILD) || (next_state == ACCEPT);
    end
  end

  // The whole datapath stops while no burst is in work
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  assign detect_ready = (state == ACCEPT);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      build_index <= 3'd0;
      half        <= 1'b0;
      modulation  <= 1'b0;
      tsc         <= 3'd0;
    end else begin
      // The datapath clock stops in the cycle after an abort, and the step
      // from idle into the build is not clocked, so the index clears here.
      if (state != BUILD || abort) begin
        build_index <= 3'd0;
      end else if (build_index != 3'd4) begin
        build_index <= build_index + 3'd1;
      end

      if (state == ACCEPT) begin
        half       <= 1'b0;
        modulation <= detect_modulation;
        tsc        <= detect_tsc;
      end else if (state == DRAIN && next_state == START) begin
        half <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Training symbols around each half
  // ---------------------------------------------------------------------------

  // Bit m of opening is training bit m (the look-ahead of the first half).
  // Bit k of closing is training bit 25-k (the known start of the second half).
  always_comb begin
    case (tsc)
      3'd0:    begin opening = 3'b100; closing = 4'b0111; end
      3'd1:    begin opening = 3'b100; closing = 4'b0111; end
      3'd2:    begin opening = 3'b010; closing = 4'b1110; end
      3'd3:    begin opening = 3'b010; closing = 4'b1110; end
      3'd4:    begin opening = 3'b000; closing = 4'b1011; end
      3'd5:    begin opening = 3'b010; closing = 4'b1010; end
      3'd6:    begin opening = 3'b101; closing = 4'b1111; end
      default: begin opening = 3'b111; closing = 4'b1100; end
    endcase
  end

  assign start_half = (state == START);

  always_comb begin
    if (!half) begin
      start_state   = 3'd0;
      start_history = 4'd0;
    end else begin
      start_state   = modulation ? {closing[0], 2'b00} : {closing[0], closing[1], closing[2]};
      start_history = closing;
    end
  end

  // ===========================================================================
  // Sample requests and queue
  // ===========================================================================

  // Symbols 3 to 63 feed the first half and 87 to 147 the second. The reader
  // answers after 7 cycles (GMSK) or 13 cycles (8PSK), and takes 8PSK requests
  // at most one in 7 cycles.
  assign request_now = (state == START || state == STEPS || state == DRAIN)
                    && !requests_done && (reserved != 2'(QUEUE_DEPTH))
                    && (request_gap == 3'd0);

  assign arrival = sample_valid
                && (modulation ? request_pipe[PSK_LATENCY - 1] : request_pipe[GMSK_LATENCY - 1]);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_read_valid  <= 1'b0;
      sample_read_symbol <= 8'd0;
      request_symbol     <= 8'd3;
      requests_done      <= 1'b0;
      reserved           <= 2'd0;
      request_pipe       <= 13'd0;
      request_gap        <= 3'd0;
      stored             <= 2'd0;
      write_pointer      <= 2'd0;
      read_pointer       <= 2'd0;
    end else if (abort || state == ACCEPT) begin
      sample_read_valid  <= 1'b0;
      request_symbol     <= 8'd3;
      requests_done      <= 1'b0;
      reserved           <= 2'd0;
      request_pipe       <= 13'd0;
      request_gap        <= 3'd0;
      stored             <= 2'd0;
      write_pointer      <= 2'd0;
      read_pointer       <= 2'd0;
    end else begin
      sample_read_valid  <= request_now;
      sample_read_symbol <= request_symbol;
      request_pipe       <= {request_pipe[11:0], sample_read_valid};

      if (request_now && modulation) begin
        request_gap <= 3'd6;
      end else if (request_gap != 3'd0) begin
        request_gap <= request_gap - 3'd1;
      end

      if (request_now) begin
        if (request_symbol == 8'd63) begin
          request_symbol <= 8'd87;
        end else begin
          request_symbol <= request_symbol + 8'd1;
        end
        if (request_symbol == 8'd147) begin
          requests_done <= 1'b1;
        end
      end

      reserved <= reserved + 2'(request_now) - 2'(pop);
      stored   <= stored + 2'(arrival) - 2'(pop);

      if (arrival) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // Samples are kept divided by eight, rounded half up. Each entry has its
  // own gate, open only in the cycle of an arrival into it. No sample
  // arrives while the datapath clock is stopped.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic       load;
    logic       entry_clk;
    logic [9:0] entry_i;
    logic [9:0] entry_q;

    assign load = arrival && (write_pointer == 2'(entry));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_i <= 10'((14'(signed'(sample_i)) + 14'sd4) >>> 3);
      entry_q <= 10'((14'(signed'(sample_q)) + 14'sd4) >>> 3);
    end

    assign queue_i[entry] = entry_i;
    assign queue_q[entry] = entry_q;
  end

  // The read pointer counts 0 to 2. Its unused code reads entry 2, so that
  // the read is defined in every state and no state reads an unknown word.
  always_comb begin
    case (read_pointer)
      2'd0:    head_sample_i = queue_i[0];
      2'd1:    head_sample_i = queue_i[1];
      default: head_sample_i = queue_i[2];
    endcase
    case (read_pointer)
      2'd0:    head_sample_q = queue_q[0];
      2'd1:    head_sample_q = queue_q[1];
      default: head_sample_q = queue_q[2];
    endcase
  end

  // ===========================================================================
  // Branch issue
  // ===========================================================================

  // The index passes the end of opening in the drain, while the issue
  // registers still load. The read is held to the three known steps.
  assign step_forced = (step_count >= 6'(FREE_STEPS));
  assign known_index = 2'(step_count - 6'(FREE_STEPS));
  assign step_known  = (!half && step_forced && step_count < 6'(HALF_STEPS))
                     ? {opening[known_index], 2'b00} : 3'd0;

  always_comb begin
    if (step_forced) begin
      group_width  = 7'(FORCED_WIDTH);
      branch_count = 7'd8;
    end else if (modulation) begin
      group_width  = 7'(LANES);
      branch_count = 7'd64;
    end else begin
      group_width  = 7'(GMSK_WIDTH);
      branch_count = 7'd16;
    end
  end

  assign start_step   = (state == STEPS) && !in_step && (spacing == 5'd0)
                     && (stored != 2'd0) && (step_count != 6'(HALF_STEPS));
  assign issue_now    = start_step || in_step;
  assign current_base = start_step ? 7'd0 : branch_base;
  assign group_last   = (current_base + group_width >= branch_count);
  assign pop          = issue_now && group_last;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step     <= 1'b0;
      branch_base <= 7'd0;
      spacing     <= 5'd0;
      step_count  <= 6'd0;
    end else if (abort || state == START) begin
      in_step     <= 1'b0;
      branch_base <= 7'd0;
      spacing     <= 5'd0;
      step_count  <= 6'd0;
    end else begin
      if (issue_now) begin
        branch_base <= current_base + group_width;
        in_step     <= !group_last;
        if (group_last) begin
          step_count <= step_count + 6'd1;
        end
      end

      if (start_step) begin
        if (step_forced) begin
          spacing <= FORCED_SPACING;
        end else if (modulation) begin
          spacing <= PSK_SPACING;
        end else begin
          spacing <= GMSK_SPACING;
        end
      end else if (spacing != 5'd0) begin
        spacing <= spacing - 5'd1;
      end
    end
  end

  // Branch order. 8PSK runs by new state, then predecessor. GMSK runs by the
  // two shared state bits, then the new bit, then the oldest bit. A known
  // symbol has one branch per state.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [6:0] branch;

      branch = current_base + 7'(lane);
      if (step_forced) begin
        lane_active[lane]      = (lane < FORCED_WIDTH) && (branch < 7'd8);
        lane_target[lane]      = branch[2:0];
        lane_predecessor[lane] = branch[2:0];
        lane_phase[lane]       = step_known;
      end else if (modulation) begin
        lane_active[lane]      = (branch < 7'd64);
        lane_target[lane]      = branch[5:3];
        lane_predecessor[lane] = branch[2:0];
        lane_phase[lane]       = branch[5:3];
      end else begin
        lane_active[lane]      = (lane < GMSK_WIDTH) && (branch < 7'd16);
        lane_target[lane]      = {branch[1], branch[3:2]};
        lane_predecessor[lane] = {branch[3:2], branch[0]};
        lane_phase[lane]       = {branch[1], 2'b00};
      end
    end
  end

  // Target A is the target of lane 0, and every other lane of the group
  // belongs to target B
  always_comb begin
    lane_select_a = 8'd1 << lane_target[0];
    lane_select_b = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_a[lane] = lane_active[lane] && (lane_target[lane] == lane_target[0]);
      lane_in_b[lane] = lane_active[lane] && (lane_target[lane] != lane_target[0]);
      lane_select_b   = lane_select_b | (lane_in_b[lane] ? 8'd1 << lane_target[lane] : 8'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Group pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      error_valid   <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      issue_valid   <= issue_now && !abort;
      error_valid   <= issue_valid && !abort;
      compare_valid <= error_valid && !abort;
    end
  end

  always_ff @(posedge datapath_clk) begin
    issue_predecessor <= lane_predecessor;
    issue_phase       <= lane_phase;
    issue_in_a        <= lane_in_a;
    issue_in_b        <= lane_in_b;
    issue_select_a    <= lane_select_a;
    issue_select_b    <= lane_select_b;
    issue_sample_i    <= head_sample_i;
    issue_sample_q    <= head_sample_q;
    issue_last        <= group_last;
    issue_continue    <= modulation && !step_forced && (current_base[2:0] != 3'd0);
    issue_forced      <= step_forced;
    issue_known       <= step_known[2];
    issue_output      <= (step_count >= 6'(OUTPUT_DEPTH))
                      && (step_count < 6'(FREE_STEPS + OUTPUT_DEPTH));
  end

  // The error and compare stages, here and in the lanes, load only behind a
  // valid group. Both valid flags are clear whenever the datapath clock is
  // stopped.
  assign stage_active = issue_valid || error_valid;

  clock_gate u_stage_clock_gate (
    .clk       (clk),
    .enable    (stage_active),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    error_last        <= issue_last;
    error_continue    <= issue_continue;
    error_forced      <= issue_forced;
    error_known       <= issue_known;
    error_output      <= issue_output;
    error_in_a        <= issue_in_a;
    error_in_b        <= issue_in_b;
    error_select_a    <= issue_select_a;
    error_select_b    <= issue_select_b;

    compare_last      <= error_last;
    compare_continue  <= error_continue;
    compare_output    <= error_output;
    compare_in_a      <= error_in_a;
    compare_in_b      <= error_in_b;
    compare_select_a  <= error_select_a;
    compare_select_b  <= error_select_b;
  end

  // ===========================================================================
  // Datapath
  // ===========================================================================

  equalizer_tap_table u_tap_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (table_load),
    .load_index (build_index),
    .tap_i      (detect_tap_i),
    .tap_q      (detect_tap_q),
    .base_i     (base_i),
    .base_q     (base_q)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    equalizer_lane u_lane (
      .clk                   (stage_clk),
      .issue_predecessor     (issue_predecessor[lane]),
      .issue_phase           (issue_phase[lane]),
      .issue_sample_i        (issue_sample_i),
      .issue_sample_q        (issue_sample_q),
      .head                  (head),
      .base_i                (base_i),
      .base_q                (base_q),
      .read_metric           (read_metric),
      .read_valid            (read_valid),
      .candidate_valid       (candidate_valid[lane]),
      .candidate_predecessor (candidate_predecessor[lane]),
      .candidate_metric      (candidate_metric[lane])
    );
  end

  equalizer_acs #(
    .LANES (LANES)
  ) u_acs (
    .clk                   (datapath_clk),
    .root_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .abort                 (abort),
    .modulation            (modulation),
    .start                 (start_half),
    .start_state           (start_state),
    .start_history         (start_history),
    .ahead_valid           (error_valid),
    .ahead_last            (error_last),
    .ahead_forced          (error_forced),
    .ahead_known           (error_known),
    .group_valid           (compare_valid),
    .group_last            (compare_last),
    .group_continue        (compare_continue),
    .group_output          (compare_output),
    .group_in_a            (compare_in_a),
    .group_in_b            (compare_in_b),
    .group_select_a        (compare_select_a),
    .group_select_b        (compare_select_b),
    .candidate_valid       (candidate_valid),
    .candidate_predecessor (candidate_predecessor),
    .candidate_metric      (candidate_metric),
    .head                  (head),
    .read_metric           (read_metric),
    .read_valid            (read_valid),
    .path_metric           (path_metric),
    .path_valid            (path_valid),
    .survivor              (survivor),
    .exchange              (exchange),
    .exchange_output       (exchange_output)
  );

  equalizer_soft u_soft (
    .clk             (datapath_clk),
    .root_clk        (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .abort           (abort),
    .modulation      (modulation),
    .begin_burst     (state == ACCEPT),
    .exchange        (exchange),
    .exchange_output (exchange_output),
    .path_metric     (path_metric),
    .path_valid      (path_valid),
    .survivor        (survivor),
    .reading         (soft_reading),
    .busy            (soft_busy),
    .soft_valid      (soft_valid),
    .soft_index      (soft_index),
    .soft_value      (soft_value),
    .soft_last       (soft_last)
  );

  // ---------------------------------------------------------------------------
  // Index range checks
  // ---------------------------------------------------------------------------
  // Simulation only: synthesis removes assertions.

  always @(posedge clk) begin
    if (rst_n && !half && step_forced && step_count < 6'(HALF_STEPS)) begin
      equalizer_opening_step: assert (known_index < 3);
    end
    if (rst_n && arrival) begin
      equalizer_queue_entry: assert (write_pointer < 3);
    end
  end

endmodule
