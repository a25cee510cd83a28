// ============================================================================
// bdec.sv: GSM/EDGE blind-modulation burst decoder, top level
// ============================================================================

module bdec #(
  parameter int EQ_LANES = 3
) (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [13:0] bist_fail
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic fe_reset_n;
  logic core_reset_n;

  reset_sync u_fe_reset_sync (
    .clk       (fe_clk),
    .rst_n     (fe_rst_n),
    .test_mode (test_mode),
    .reset_n   (fe_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Burst buffers
  // ---------------------------------------------------------------------------

  logic [3:0]  bb_write_enable;
  logic [9:0]  bb_write_address;
  logic [31:0] bb_write_data;
  logic [3:0]  bb_read_enable;
  logic [9:0]  bb_read_address [4];
  logic [31:0] bb_read_data    [4];

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  logic [1:0] fe_req;
  logic       fe_up;
  logic [1:0] fe_ack_sync;
  logic       fe_core_up_sync;
  logic [1:0] core_req_sync;
  logic       core_fe_up_sync;
  logic [1:0] core_ack;
  logic       core_up;

  fe_ingest u_fe_ingest (
    .clk                  (fe_clk),
    .rst_n                (fe_reset_n),
    .scan_en              (scan_en),
    .stream_valid         (fe_valid),
    .stream_data          (fe_data),
    .ack_sync             (fe_ack_sync),
    .core_up_sync         (fe_core_up_sync),
    .req                  (fe_req),
    .fe_up                (fe_up),
    .buffer_write_enable  (bb_write_enable),
    .buffer_write_address (bb_write_address),
    .buffer_write_data    (bb_write_data)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_fe_status_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     ({fe_up, fe_req}),
    .q     ({core_fe_up_sync, core_req_sync})
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_core_status_sync (
    .clk   (fe_clk),
    .rst_n (fe_reset_n),
    .d     ({core_up, core_ack}),
    .q     ({fe_core_up_sync, fe_ack_sync})
  );

  // ---------------------------------------------------------------------------
  // Timeslot handshake and block tracker
  // ---------------------------------------------------------------------------

  logic       half_valid;
  logic       half_index;
  logic       half_done;
  logic       tracker_flush;
  logic       tracker_flush_busy;
  logic       burst_record_valid;
  logic       burst_record_ready;
  logic [6:0] burst_record_channel;
  logic [1:0] burst_record_place;
  logic [1:0] burst_record_tag;
  logic       burst_record_modulation;
  logic       burst_record_present;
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

  burst_handshake u_burst_handshake (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .req_sync           (core_req_sync),
    .fe_up_sync         (core_fe_up_sync),
    .ack                (core_ack),
    .core_up            (core_up),
    .half_valid         (half_valid),
    .half_index         (half_index),
    .half_done          (half_done),
    .tracker_flush      (tracker_flush),
    .tracker_flush_busy (tracker_flush_busy)
  );

  // A channel stays pending until the last word of its record has left.
  assign record_left = out_valid && out_ready && out_last;

  block_tracker u_block_tracker (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .record_valid       (burst_record_valid),
    .record_ready       (burst_record_ready),
    .record_channel     (burst_record_channel),
    .record_place       (burst_record_place),
    .record_tag         (burst_record_tag),
    .record_modulation  (burst_record_modulation),
    .record_present     (burst_record_present),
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
    .flush              (tracker_flush),
    .flush_busy         (tracker_flush_busy)
  );

  // ---------------------------------------------------------------------------
  // Burst path
  // ---------------------------------------------------------------------------

  logic                    start_valid;
  logic                    start_ready;
  logic [6:0]              start_channel;
  logic [1:0]              start_place;
  logic [1:0]              start_tag;
  logic [2:0]              start_tsc;
  logic                    detector_read_valid;
  logic [7:0]              detector_read_symbol;
  logic                    detector_sample_valid;
  logic signed [11:0]      detector_sample_i;
  logic signed [11:0]      detector_sample_q;
  logic                    detect_valid;
  logic                    detect_ready;
  logic                    detect_modulation;
  logic [4:0][12:0]        detect_tap_i;
  logic [4:0][12:0]        detect_tap_q;
  logic [6:0]              detect_channel;
  logic [1:0]              detect_place;
  logic [1:0]              detect_tag;
  logic [2:0]              detect_tsc;
  logic [3:0]              detect_bank;
  logic [9:0]              detect_row_base;
  logic                    sample_read_valid;
  logic [7:0]              sample_read_symbol;
  logic                    sample_valid;
  logic signed [12:0]      sample_i;
  logic signed [12:0]      sample_q;
  logic                    burst_abort;
  logic                    soft_valid;
  logic [8:0]              soft_index;
  logic [3:0]              soft_value;
  logic                    soft_last;
  logic                    absent_valid;
  logic                    absent_ready;
  logic [6:0]              absent_channel;
  logic [1:0]              absent_place;
  logic [1:0]              absent_tag;
  logic                    burst_recorded;
  logic [8:0]              store_write_enable;
  logic [9:0]              store_address;
  logic [63:0]             store_data;

  burst_reader u_burst_reader (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .half_valid            (half_valid),
    .half_index            (half_index),
    .half_done             (half_done),
    .fe_up                 (core_fe_up_sync),
    .bb_read_enable        (bb_read_enable),
    .bb_read_address       (bb_read_address),
    .bb_read_data          (bb_read_data),
    .drop_query_channel    (drop_query_channel),
    .drop_query_busy       (drop_query_busy),
    .start_valid           (start_valid),
    .start_ready           (start_ready),
    .start_channel         (start_channel),
    .start_place           (start_place),
    .start_tag             (start_tag),
    .start_tsc             (start_tsc),
    .detector_read_valid   (detector_read_valid),
    .detector_read_symbol  (detector_read_symbol),
    .detector_sample_valid (detector_sample_valid),
    .detector_sample_i     (detector_sample_i),
    .detector_sample_q     (detector_sample_q),
    .detect_valid          (detect_valid),
    .detect_ready          (detect_ready),
    .detect_modulation     (detect_modulation),
    .sample_read_valid     (sample_read_valid),
    .sample_read_symbol    (sample_read_symbol),
    .sample_valid          (sample_valid),
    .sample_i              (sample_i),
    .sample_q              (sample_q),
    .soft_valid            (soft_valid),
    .soft_last             (soft_last),
    .burst_abort           (burst_abort),
    .absent_valid          (absent_valid),
    .absent_ready          (absent_ready),
    .absent_channel        (absent_channel),
    .absent_place          (absent_place),
    .absent_tag            (absent_tag),
    .burst_recorded        (burst_recorded)
  );

  // The fit values are read by no other unit.
  /* verilator lint_off PINCONNECTEMPTY */
  blind_detector u_blind_detector (
    .clk                (clk),
    .rst_n              (core_reset_n),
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
    .detect_fit_gmsk    (),
    .detect_fit_8psk    (),
    .detect_channel     (detect_channel),
    .detect_place       (detect_place),
    .detect_tag         (detect_tag),
    .detect_tsc         (detect_tsc),
    .detect_bank        (detect_bank),
    .detect_row_base    (detect_row_base)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  equalizer #(
    .EQ_LANES (EQ_LANES)
  ) u_equalizer (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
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

  softbit_writer u_softbit_writer (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .burst_abort        (burst_abort),
    .detect_valid       (detect_valid),
    .detect_ready       (detect_ready),
    .detect_modulation  (detect_modulation),
    .detect_channel     (detect_channel),
    .detect_place       (detect_place),
    .detect_tag         (detect_tag),
    .detect_bank        (detect_bank),
    .detect_row_base    (detect_row_base),
    .soft_valid         (soft_valid),
    .soft_index         (soft_index),
    .soft_value         (soft_value),
    .soft_last          (soft_last),
    .store_write_enable (store_write_enable),
    .store_address      (store_address),
    .store_data         (store_data),
    .absent_valid       (absent_valid),
    .absent_ready       (absent_ready),
    .absent_channel     (absent_channel),
    .absent_place       (absent_place),
    .absent_tag         (absent_tag),
    .record_valid       (burst_record_valid),
    .record_ready       (burst_record_ready),
    .record_channel     (burst_record_channel),
    .record_place       (burst_record_place),
    .record_tag         (burst_record_tag),
    .record_modulation  (burst_record_modulation),
    .record_present     (burst_record_present),
    .burst_recorded     (burst_recorded)
  );

  // ---------------------------------------------------------------------------
  // Deinterleave store ports
  // ---------------------------------------------------------------------------
  // The soft-bit writer always wins a bank. A decoder read that meets a write
  // in its bank is dropped here, and the decoder repeats it in the next cycle
  // because it sees the write enables in the same cycle.

  logic [8:0]  decoder_read_enable;
  logic [9:0]  decoder_read_address [9];
  logic [8:0]  di_read_enable;
  logic [9:0]  di_address   [9];
  logic [63:0] di_read_data [9];

  for (genvar bank = 0; bank < 9; bank++) begin : gen_store_port
    assign di_read_enable[bank] = decoder_read_enable[bank] && !store_write_enable[bank];
    assign di_address[bank]     = store_write_enable[bank] ? store_address : decoder_read_address[bank];
  end

  // ---------------------------------------------------------------------------
  // Block decoder and Viterbi decoder
  // ---------------------------------------------------------------------------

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
  logic        step_valid;
  logic        step_ready;
  logic        step_accept;
  logic [11:0] step_soft;
  logic        acs_start;
  logic        code_k7;
  logic        code_hard;
  logic        tail_biting;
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

  block_decoder u_block_decoder (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .queue_valid       (close_valid),
    .queue_ready       (close_ready),
    .queue_channel     (close_channel),
    .queue_tag         (close_tag),
    .queue_complete    (close_complete),
    .queue_8psk        (close_8psk),
    .queue_erased      (close_erase),
    .di_read_enable    (decoder_read_enable),
    .di_read_address   (decoder_read_address),
    .di_write_busy     (store_write_enable),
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

  viterbi_acs u_viterbi_acs (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .start          (acs_start),
    .code_k7        (code_k7),
    .code_hard      (code_hard),
    .tail_biting    (tail_biting),
    .step_valid     (step_accept),
    .step_soft      (step_soft),
    .decision_valid (decision_valid),
    .decision       (decision)
  );

  viterbi_traceback u_viterbi_traceback (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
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

  block_check u_block_check (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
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

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------

  out_stream u_out_stream (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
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

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic        bist_clk;
  logic        bist_read;
  logic        bist_write;
  logic [9:0]  bist_address;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [13:0] collar_fail;

  // The controller and the collars run in BIST mode only.
  clock_gate u_bist_clock_gate (
    .clk       (clk),
    .enable    (bist_en),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  mbist_ctrl #(
    .MACROS (14)
  ) u_mbist_ctrl (
    .clk          (bist_clk),
    .rst_n        (core_reset_n),
    .bist_en      (bist_en),
    .bist_start   (bist_start),
    .collar_fail  (collar_fail),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Memory wrappers
  // ---------------------------------------------------------------------------

  sram_2p u_bb0 (
    .write_clk     (fe_clk),
    .write_rst_n   (fe_reset_n),
    .write_enable  (bb_write_enable[0]),
    .write_address (bb_write_address),
    .write_data    (bb_write_data),
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bb_read_enable[0]),
    .read_address  (bb_read_address[0]),
    .read_data     (bb_read_data[0]),
    .bist_clk      (bist_clk),
    .bist_en       (bist_en),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (collar_fail[0])
  );

  sram_2p u_bb1 (
    .write_clk     (fe_clk),
    .write_rst_n   (fe_reset_n),
    .write_enable  (bb_write_enable[1]),
    .write_address (bb_write_address),
    .write_data    (bb_write_data),
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bb_read_enable[1]),
    .read_address  (bb_read_address[1]),
    .read_data     (bb_read_data[1]),
    .bist_clk      (bist_clk),
    .bist_en       (bist_en),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (collar_fail[1])
  );

  sram_2p u_bb2 (
    .write_clk     (fe_clk),
    .write_rst_n   (fe_reset_n),
    .write_enable  (bb_write_enable[2]),
    .write_address (bb_write_address),
    .write_data    (bb_write_data),
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bb_read_enable[2]),
    .read_address  (bb_read_address[2]),
    .read_data     (bb_read_data[2]),
    .bist_clk      (bist_clk),
    .bist_en       (bist_en),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (collar_fail[2])
  );

  sram_2p u_bb3 (
    .write_clk     (fe_clk),
    .write_rst_n   (fe_reset_n),
    .write_enable  (bb_write_enable[3]),
    .write_address (bb_write_address),
    .write_data    (bb_write_data),
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bb_read_enable[3]),
    .read_address  (bb_read_address[3]),
    .read_data     (bb_read_data[3]),
    .bist_clk      (bist_clk),
    .bist_en       (bist_en),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (collar_fail[3])
  );

  sram_1p u_di0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (di_read_enable[0]),
    .write_enable (store_write_enable[0]),
    .address      (di_address[0]),
    .write_data   (store_data),
    .read_data    (di_read_data[0]),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[4])
  );

  sram_1p u_di1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (di_read_enable[1]),
    .write_enable (store_write_enable[1]),
    .address      (di_address[1]),
    .write_data   (store_data),
    .read_data    (di_read_data[1]),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[5])
  );

  sram_1p u_di2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (di_read_enable[2]),
    .write_enable (store_write_enable[2]),
    .address      (di_address[2]),
    .write_data   (store_data),
    .read_data    (di_read_data[2]),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[6])
  );

  sram_1p u_di3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (di_read_enable[3]),
    .write_enable (store_write_enable[3]),
    .address      (di_address[3]),
    .write_data   (store_data),
    .read_data    (di_read_data[3]),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[7])
  );

  sram_1p u_di4 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (di_read_enable[4]),
    .write_enable (store_write_enable[4]),
    .address      (di_address[4]),
    .write_data   (store_data),
    .read_data    (di_read_data[4]),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[8])
  );

  sram_1p u_di5 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (di_read_enable[5]),
    .write_enable (store_write_enable[5]),
    .address      (di_address[5]),
    .write_data   (store_data),
    .read_data    (di_read_data[5]),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[9])
  );

  sram_1p u_di6 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (di_read_enable[6]),
    .write_enable (store_write_enable[6]),
    .address      (di_address[6]),
    .write_data   (store_data),
    .read_data    (di_read_data[6]),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[10])
  );

  sram_1p u_di7 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (di_read_enable[7]),
    .write_enable (store_write_enable[7]),
    .address      (di_address[7]),
    .write_data   (store_data),
    .read_data    (di_read_data[7]),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[11])
  );

  sram_1p u_di8 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (di_read_enable[8]),
    .write_enable (store_write_enable[8]),
    .address      (di_address[8]),
    .write_data   (store_data),
    .read_data    (di_read_data[8]),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[12])
  );

  sram_1p u_tb (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (tb_read_enable),
    .write_enable (tb_write_enable),
    .address      (tb_address),
    .write_data   (tb_write_data),
    .read_data    (tb_read_data),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (collar_fail[13])
  );

endmodule
