{
  "top": "bdec",
  "files": [
    "rtl/bdec.sv",
    "rtl/blind_detector.sv",
    "rtl/block_check.sv",
    "rtl/block_decoder.sv",
    "rtl/block_decoder_gmsk_address.sv",
    "rtl/block_decoder_header_address.sv",
    "rtl/block_decoder_mcs5_address.sv",
    "rtl/block_decoder_mcs7_address.sv",
    "rtl/block_decoder_puncture.sv",
    "rtl/block_decoder_read.sv",
    "rtl/block_decoder_stealing.sv",
    "rtl/block_tracker.sv",
    "rtl/burst_handshake.sv",
    "rtl/burst_reader.sv",
    "rtl/clock_gate.sv",
    "rtl/derotator.sv",
    "rtl/equalizer.sv",
    "rtl/equalizer_acs.sv",
    "rtl/equalizer_lane.sv",
    "rtl/equalizer_soft.sv",
    "rtl/equalizer_tap_table.sv",
    "rtl/fe_ingest.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/out_stream.sv",
    "rtl/reset_sync.sv",
    "rtl/softbit_writer.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/sync_2ff.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "fe_clk",
      "period_ns": 38.46,
      "target_ns": 38.46
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdec_tb",
    "files": [
      "tb/bdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_load",
      "+test=bist",
      "+test=core_reset",
      "+test=fe_reset",
      "+test=lost_bursts",
      "+test=output_stall",
      "+test=shared_code",
      "+test=psk_schemes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bdec.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_timeslot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
