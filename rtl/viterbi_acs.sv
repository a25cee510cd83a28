// ============================================================================
// viterbi_acs.sv: 64-state radix-2 add-compare-select array
// ============================================================================

module viterbi_acs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        code_k7,
  input  logic        code_hard,
  input  logic        tail_biting,
  input  logic        step_valid,
  input  logic [11:0] step_soft,
  output logic        decision_valid,
  output logic [63:0] decision
);

  // ==========================================================================
  // Trellis constants
  // ==========================================================================

  localparam int STATES       = 64;
  localparam int K5_STATES    = 16;
  localparam int METRIC_BITS  = 9;
  localparam int BRANCH_BITS  = 5;

  // Start penalty of every state but 0 in a terminated block. It exceeds the
  // largest cost of reaching any state (6 steps of 21), so no survivor leaves
  // another state, and 128 + 126 still fits the 9-bit modulo window.
  localparam logic [METRIC_BITS-1:0] START_PENALTY = 9'd128;

  // Generator taps over the register word, bit 0 = oldest input
  localparam logic [6:0] TAPS_G4 = 7'b1011011;
  localparam logic [6:0] TAPS_G7 = 7'b1111001;
  localparam logic [6:0] TAPS_G5 = 7'b1100101;
  localparam logic [4:0] TAPS_G0 = 5'b10011;
  localparam logic [4:0] TAPS_G1 = 5'b11011;

  // Label of the branch from state 2i to state i (input 0, oldest bit 0)
  function automatic logic [2:0] label_k7(input int butterfly);
    logic [6:0] register_word;
    register_word = 7'(butterfly << 1);
    return {^(register_word & TAPS_G5), ^(register_word & TAPS_G7), ^(register_word & TAPS_G4)};
  endfunction

  function automatic logic [2:0] label_k5(input int butterfly);
    logic [4:0] register_word;
    register_word = 5'(butterfly << 1);
    return {1'b0, ^(register_word & TAPS_G1), ^(register_word & TAPS_G0)};
  endfunction

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  logic [2:0] agree_one  [3];
  logic [2:0] agree_zero [3];

  // A coded bit costs the soft magnitude when the sign disagrees. The value
  // -8 is never produced and is taken as -7.
  for (genvar soft_index = 0; soft_index < 3; soft_index++) begin : gen_soft
    logic [3:0] value;
    logic [2:0] negated;

    assign value   = step_soft[4*soft_index +: 4];
    assign negated = 3'd0 - value[2:0];

    assign agree_one[soft_index]  = value[3] ? 3'd0 : value[2:0];
    assign agree_zero[soft_index] = !value[3] ? 3'd0 : (value == 4'b1000) ? 3'd7 : negated;
  end

  logic [BRANCH_BITS-1:0] branch_metric   [8];
  logic [BRANCH_BITS-1:0] branch_metric_q [8];
  logic                   valid_q;
  logic                   hard_bit_q;

  for (genvar label = 0; label < 8; label++) begin : gen_branch
    logic [2:0] term [3];

    for (genvar soft_index = 0; soft_index < 3; soft_index++) begin : gen_term
      assign term[soft_index] = label[soft_index] ? agree_one[soft_index] : agree_zero[soft_index];
    end

    assign branch_metric[label] = BRANCH_BITS'(term[0]) + BRANCH_BITS'(term[1]) + BRANCH_BITS'(term[2]);
  end

  // Branch clock
  // Open only for a step that enters. The metrics and the hard bit are read
  // only in the cycle after a step, so the loads it skips are never used.
  logic branch_clk;

  clock_gate u_branch_clock_gate (
    .clk       (clk),
    .enable    (step_valid),
    .scan_en   (scan_en),
    .gated_clk (branch_clk)
  );

  always_ff @(posedge branch_clk) begin
    branch_metric_q <= branch_metric;
    hard_bit_q      <= step_soft[3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= step_valid;
    end
  end

  // ==========================================================================
  // Add-compare-select
  // ==========================================================================

  logic                   metric_clk;
  logic [METRIC_BITS-1:0] path_metric      [STATES];
  logic [METRIC_BITS-1:0] next_path_metric [STATES];
  logic [STATES-1:0]      select_odd;

  // Path metrics, code copies and decision word
  // Open for a registered step or the block start. The decision word is
  // written to TB only with decision_valid, one cycle after a step, and the
  // code copies load only at the start.
  clock_gate u_metric_clock_gate (
    .clk       (clk),
    .enable    (valid_q || start),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  for (genvar state = 0; state < STATES; state++) begin : gen_state
    localparam int         BUTTERFLY_K7  = state % (STATES / 2);
    localparam int         BUTTERFLY_K5  = state % (K5_STATES / 2);
    localparam logic [2:0] EVEN_LABEL_K7 = label_k7(BUTTERFLY_K7) ^ ((state >= STATES / 2) ? 3'b111 : 3'b000);
    localparam logic [2:0] EVEN_LABEL_K5 = label_k5(BUTTERFLY_K5) ^ ((state >= K5_STATES / 2) ? 3'b011 : 3'b000);

    logic [METRIC_BITS-1:0] even_metric;
    logic [METRIC_BITS-1:0] odd_metric;
    logic [BRANCH_BITS-1:0] even_branch;
    logic [BRANCH_BITS-1:0] odd_branch;
    logic [METRIC_BITS-1:0] even_candidate;
    logic [METRIC_BITS-1:0] odd_candidate;
    logic [METRIC_BITS-1:0] difference;
    logic [METRIC_BITS-1:0] start_metric;

    // Each state that both codes share takes its own copy of the code at the
    // start of a block, so that the selection drives few inputs and starts
    // the cycle settled.
    if (state < K5_STATES) begin : gen_code
      logic code_k7_copy;

      always_ff @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n) begin
          code_k7_copy <= 1'b0;
        end else if (start) begin
          code_k7_copy <= code_k7;
        end
      end

      // Simulation only: synthesis removes assertions.
      always @(posedge clk) begin
        if (rst_n && valid_q) begin
          acs_code_copy: assert (code_k7_copy == code_k7);
        end
      end
    end

    // Predecessors and labels
    if (state >= K5_STATES / 2 && state < K5_STATES) begin : gen_shared
      assign even_metric = gen_code.code_k7_copy ? path_metric[2*BUTTERFLY_K7] : path_metric[2*BUTTERFLY_K5];
      assign odd_metric  = gen_code.code_k7_copy ? path_metric[2*BUTTERFLY_K7+1] : path_metric[2*BUTTERFLY_K5+1];
    end else begin : gen_fixed
      assign even_metric = path_metric[2*BUTTERFLY_K7];
      assign odd_metric  = path_metric[2*BUTTERFLY_K7+1];
    end

    if (state < K5_STATES) begin : gen_branch_k5
      assign even_branch = gen_code.code_k7_copy ? branch_metric_q[EVEN_LABEL_K7] : branch_metric_q[EVEN_LABEL_K5];
      assign odd_branch  = gen_code.code_k7_copy ? branch_metric_q[~EVEN_LABEL_K7] : branch_metric_q[EVEN_LABEL_K5 ^ 3'b011];
    end else begin : gen_branch_k7
      assign even_branch = branch_metric_q[EVEN_LABEL_K7];
      assign odd_branch  = branch_metric_q[~EVEN_LABEL_K7];
    end

    // Modulo compare, a tie keeps the even predecessor
    assign even_candidate = even_metric + METRIC_BITS'(even_branch);
    assign odd_candidate  = odd_metric + METRIC_BITS'(odd_branch);
    assign difference     = odd_candidate - even_candidate;
    assign select_odd[state] = difference[METRIC_BITS-1];

    assign start_metric = (state == 0 || tail_biting) ? '0 : START_PENALTY;

    assign next_path_metric[state] = start ? start_metric : select_odd[state] ? odd_candidate : even_candidate;
  end

  always_ff @(posedge metric_clk) begin
    path_metric <= next_path_metric;
  end

  // ==========================================================================
  // Decision word
  // ==========================================================================

  // A hard block carries the sign of its soft value in bit 0.
  always_ff @(posedge metric_clk) begin
    decision <= {select_odd[STATES-1:1], code_hard ? hard_bit_q : select_odd[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= valid_q;
    end
  end

endmodule
