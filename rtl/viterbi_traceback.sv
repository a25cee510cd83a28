// ============================================================================
// viterbi_traceback.sv: decision store, traceback and payload words
// ============================================================================

module viterbi_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_valid,
  output logic        block_ready,
  input  logic [1:0]  block_code,
  input  logic        block_tail_biting,
  input  logic [9:0]  block_length,
  input  logic [2:0]  block_parity,
  input  logic [1:0]  block_usf,
  input  logic        block_first,
  input  logic        block_area,
  output logic        block_start,
  output logic        block_done,

  output logic        acs_start,
  output logic        code_k7,
  output logic        code_hard,
  output logic        tail_biting,
  input  logic        step_valid,
  output logic        step_ready,
  output logic        step_accept,
  input  logic        decision_valid,
  input  logic [63:0] decision,

  output logic        decoded_valid,
  output logic        decoded_bit,
  output logic [9:0]  decoded_index,
  input  logic        payload_valid,
  input  logic        payload_bit,
  input  logic        check_done,

  input  logic        record_valid,
  input  logic        record_busy,
  output logic        decoder_idle,
  output logic [10:0] payload_bits [2],
  input  logic        payload_read,
  input  logic [4:0]  payload_address,
  output logic        payload_word_valid,

  output logic        tb_read_enable,
  output logic        tb_write_enable,
  output logic [9:0]  tb_address,
  output logic [63:0] tb_write_data,
  input  logic [63:0] tb_read_data
);

  // ==========================================================================
  // Store layout
  // ==========================================================================

  // Step t of a code block keeps its decision word at address t. Payload
  // area 0 is packed from address 992 on, payload bit p in bit 63 - p mod 64
  // of word 992 + p div 64, and area 1 in the same way from address 1008.
  // Area 1 holds at most 16 words, and area 0 ends below it whenever
  // area 1 is in use.
  localparam logic [9:0] PAYLOAD_BASE = 10'd992;

  function automatic logic [9:0] payload_word_address(input logic area, input logic [4:0] word);
    return {PAYLOAD_BASE[9:5], area | word[4], word[3:0]};
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    TRACE,
    FLUSH,
    MERGE,
    DONE
  } phase_t;

  phase_t phase;

  // ==========================================================================
  // Unit clock
  // ==========================================================================
  // Open while a code block is offered or in work. In IDLE only the read
  // line moves, for the payload reads of the output stream, so it stays on
  // the free clock. The decoded bit and index that IDLE skips are used only
  // with decoded_valid, which is low there.

  logic unit_active;
  logic unit_clk;

  assign unit_active = phase != IDLE || block_valid;

  clock_gate u_unit_clock_gate (
    .clk       (clk),
    .enable    (unit_active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // ==========================================================================
  // Descriptor
  // ==========================================================================

  logic [9:0]  total_steps;
  logic [9:0]  kept_bits;
  logic [9:0]  stop_address;
  logic [10:0] block_end;
  logic [5:0]  tail_bits;
  logic [5:0]  parity_bits;
  logic [3:0]  usf_shrink;
  logic [9:0]  payload_count;
  logic        area;
  logic [10:0] area_bits;
  logic [10:0] start_bits;

  assign block_ready = phase == IDLE && !record_busy && !record_valid;
  assign block_start = block_valid && block_ready;

  always_comb begin
    tail_bits = 6'd0;
    if (!block_tail_biting && block_code == 2'd0) begin
      tail_bits = 6'd4;
    end
    if (!block_tail_biting && block_code == 2'd1) begin
      tail_bits = 6'd6;
    end

    case (block_parity)
      3'd1:    parity_bits = 6'd40;
      3'd2:    parity_bits = 6'd16;
      3'd3:    parity_bits = 6'd8;
      3'd4:    parity_bits = 6'd12;
      default: parity_bits = 6'd0;
    endcase

    // Precoded USF bits leave three payload bits in place of six or twelve
    case (block_usf)
      2'd1:    usf_shrink = 4'd3;
      2'd2:    usf_shrink = 4'd9;
      default: usf_shrink = 4'd0;
    endcase
  end

  assign payload_count = block_length - 10'(tail_bits) - 10'(parity_bits) - 10'(usf_shrink);
  assign area_bits     = payload_bits[area];
  assign start_bits    = block_first ? 11'd0 : payload_bits[block_area];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_k7      <= 1'b0;
      code_hard    <= 1'b0;
      tail_biting  <= 1'b0;
      total_steps  <= '0;
      kept_bits    <= '0;
      stop_address <= '0;
      block_end    <= '0;
      area         <= 1'b0;
      payload_bits <= '{default: '0};
    end else begin
      if (block_start) begin
        code_k7      <= block_code == 2'd1;
        code_hard    <= block_code == 2'd2;
        tail_biting  <= block_tail_biting;
        total_steps  <= block_tail_biting ? 10'(3 * block_length) : block_length;
        kept_bits    <= block_length - 10'(tail_bits);
        stop_address <= block_tail_biting ? block_length : 10'd0;
        block_end    <= start_bits + 11'(payload_count);
        area         <= block_area;
        if (block_first) begin
          payload_bits[block_area] <= '0;
        end
      end
      if (phase == DONE) begin
        payload_bits[area] <= block_end;
      end
    end
  end

  // ==========================================================================
  // Forward pass
  // ==========================================================================

  logic [9:0] steps_accepted;
  logic       steps_left;
  logic [9:0] address;
  logic       start_q;

  // The count is compared one cycle ahead, so that the step handshake, which
  // enables the branch clock of the array, comes straight from registers.
  // Every code block has at least one step.
  assign step_ready  = phase == FORWARD && steps_left;
  assign step_accept = step_valid && step_ready;
  assign acs_start   = start_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q        <= 1'b0;
      steps_accepted <= '0;
      steps_left     <= 1'b0;
    end else begin
      start_q <= block_start;
      if (block_start) begin
        steps_accepted <= '0;
        steps_left     <= 1'b1;
      end else if (step_accept) begin
        steps_accepted <= steps_accepted + 10'd1;
        steps_left     <= steps_accepted + 10'd1 != total_steps;
      end
    end
  end

  // ==========================================================================
  // Traceback
  // ==========================================================================

  logic [2:0] read_pipe;
  logic       read_issue;
  logic       trace_data;
  logic [5:0] trace_state;
  logic [9:0] trace_index;
  logic       survivor;
  logic       trace_bit;
  logic       reads_finished;

  assign trace_data = read_pipe[2] && phase == TRACE;
  assign survivor   = tb_read_data[trace_state];
  assign trace_bit  = code_hard ? tb_read_data[0] : code_k7 ? trace_state[5] : trace_state[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_issue};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state    <= '0;
      trace_index    <= '0;
      reads_finished <= 1'b0;
      decoded_valid  <= 1'b0;
      decoded_bit    <= 1'b0;
      decoded_index  <= '0;
    end else begin
      if (phase == FORWARD) begin
        trace_state    <= '0;
        trace_index    <= total_steps - stop_address - 10'd1;
        reads_finished <= 1'b0;
      end

      if (read_issue && phase == TRACE && address == stop_address) begin
        reads_finished <= 1'b1;
      end

      // Survivor step: the newest input bit is the top state bit
      if (trace_data) begin
        trace_state <= code_k7 ? {trace_state[4:0], survivor} : {2'b00, trace_state[2:0], survivor};
        trace_index <= trace_index - 10'd1;
      end

      decoded_valid <= trace_data && trace_index < kept_bits;
      decoded_bit   <= trace_bit;
      decoded_index <= trace_index;
    end
  end

  // ==========================================================================
  // Payload words
  // ==========================================================================

  logic        word_clk;
  logic        word_shift;
  logic [63:0] word;
  logic [63:0] merged_word;
  logic [63:0] keep_old;
  logic [5:0]  base_low;
  logic [10:0] position;
  logic        write_pending;
  logic [4:0]  write_word;
  logic [5:0]  pad_left;
  logic        merge_data;
  logic        merge_write;

  // A block that starts inside a word shares its lowest word with the
  // previous block. That word is read back, and the bits below the block's
  // first payload bit are kept.
  assign base_low = area_bits[5:0];

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : gen_keep
    assign keep_old[bit_index] = phase == MERGE && 7'(bit_index) + 7'(base_low) >= 7'd64;
  end

  // Padding shifts zeros into the kept bits.
  assign merged_word = word | (tb_read_data & keep_old);
  assign word_shift  = payload_valid || (phase == MERGE && pad_left != '0);

  clock_gate u_word_clock_gate (
    .clk       (clk),
    .enable    (block_start || word_shift),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // Bits arrive from the highest position down and enter at bit 63
  always_ff @(posedge word_clk) begin
    if (block_start) begin
      word <= '0;
    end else begin
      word <= {payload_valid && payload_bit, word[63:1]};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      position      <= '0;
      write_pending <= 1'b0;
      write_word    <= '0;
      pad_left      <= '0;
      merge_data    <= 1'b0;
    end else begin
      if (block_start) begin
        position <= start_bits + 11'(payload_count) - 11'd1;
      end else if (payload_valid) begin
        position <= position - 11'd1;
      end

      write_pending <= payload_valid && position[5:0] == 6'd0;
      if (payload_valid) begin
        write_word <= position[10:6];
      end

      // Alignment of the lowest word
      if (phase == FLUSH) begin
        pad_left   <= base_low;
        merge_data <= 1'b0;
      end else if (phase == MERGE) begin
        if (pad_left != '0) begin
          pad_left <= pad_left - 6'd1;
        end
        if (read_pipe[2]) begin
          merge_data <= 1'b1;
        end
      end
    end
  end

  assign merge_write = phase == MERGE && pad_left == '0 && merge_data;

  // ==========================================================================
  // Phase
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (block_start) begin
            phase <= FORWARD;
          end
        end
        FORWARD: begin
          if (decision_valid && address == total_steps - 10'd1) begin
            phase <= TRACE;
          end
        end
        TRACE: begin
          if (check_done) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (!write_pending) begin
            phase <= base_low == 6'd0 ? DONE : MERGE;
          end
        end
        MERGE: begin
          if (merge_write) begin
            phase <= DONE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign decoder_idle = phase == IDLE;
  assign block_done   = phase == DONE;

  // ==========================================================================
  // Store port
  // ==========================================================================

  // A payload word write wins the port, and the traceback read waits a cycle.
  logic merge_read;

  assign merge_read = phase == FLUSH && !write_pending && base_low != 6'd0;
  assign read_issue = (phase == TRACE && !write_pending && !reads_finished)
                   || merge_read
                   || (phase == IDLE && payload_read);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      if (block_start) begin
        address <= '0;
      end else if (phase == FORWARD && decision_valid && address != total_steps - 10'd1) begin
        address <= address + 10'd1;
      end else if (phase == TRACE && read_issue && address != stop_address) begin
        address <= address - 10'd1;
      end
    end
  end

  assign tb_write_data = phase == FORWARD ? decision : merged_word;

  always_comb begin
    tb_write_enable = 1'b0;
    tb_read_enable  = 1'b0;
    tb_address      = address;

    if (phase == FORWARD) begin
      tb_write_enable = decision_valid;
    end else if (write_pending) begin
      tb_write_enable = 1'b1;
      tb_address      = payload_word_address(area, write_word);
    end else if (merge_write) begin
      tb_write_enable = 1'b1;
      tb_address      = payload_word_address(area, area_bits[10:6]);
    end else if (merge_read) begin
      tb_read_enable = 1'b1;
      tb_address     = payload_word_address(area, area_bits[10:6]);
    end else if (phase == IDLE) begin
      tb_read_enable = payload_read;
      tb_address     = PAYLOAD_BASE + 10'(payload_address);
    end else begin
      tb_read_enable = read_issue;
    end
  end

  assign payload_word_valid = read_pipe[2] && phase == IDLE;

endmodule
