{
  "top": "ssc_top",
  "files": [
    "build/error_mask/rtl/ssc_sync.sv",
    "build/error_mask/rtl/ssc_reset_sync.sv",
    "build/error_mask/rtl/ssc_clock_gate.sv",
    "build/error_mask/rtl/ssc_sram.sv",
    "build/error_mask/rtl/ssc_feeder.sv",
    "build/error_mask/rtl/ssc_lane.sv",
    "build/error_mask/rtl/ssc_reduce.sv",
    "build/error_mask/rtl/ssc_accumulator.sv",
    "build/error_mask/rtl/ssc_tile.sv",
    "build/error_mask/rtl/ssc_refill_fifo.sv",
    "build/error_mask/rtl/ssc_packet_decoder.sv",
    "build/error_mask/rtl/ssc_input_stage.sv",
    "build/error_mask/rtl/ssc_broadcast.sv",
    "build/error_mask/rtl/ssc_sequencer.sv",
    "build/error_mask/rtl/ssc_blend.sv",
    "build/error_mask/rtl/ssc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "fabric_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssc_top_tb",
    "files": [
      "build/error_mask/tb/ssc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/error_mask/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=power_up",
      "+case=latency_refill",
      "+case=crossing",
      "+case=fabric_reset",
      "+case=compute_reset",
      "+case=wrong_length",
      "+case=bad_codes",
      "+case=errors",
      "+case=both_resets",
      "+case=stalls",
      "+case=error_mask"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/error_mask/model/ssc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ssc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ssc_top/config.mk",
    "sdc": [
      "constraints/ssc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
