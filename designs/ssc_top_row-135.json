{
  "top": "ssc_top",
  "files": [
    "build/map_resend/rtl/ssc_sync.sv",
    "build/map_resend/rtl/ssc_reset_sync.sv",
    "build/map_resend/rtl/ssc_clock_gate.sv",
    "build/map_resend/rtl/ssc_sram.sv",
    "build/map_resend/rtl/ssc_feeder.sv",
    "build/map_resend/rtl/ssc_lane.sv",
    "build/map_resend/rtl/ssc_reduce.sv",
    "build/map_resend/rtl/ssc_accumulator.sv",
    "build/map_resend/rtl/ssc_tile.sv",
    "build/map_resend/rtl/ssc_refill_fifo.sv",
    "build/map_resend/rtl/ssc_packet_decoder.sv",
    "build/map_resend/rtl/ssc_input_stage.sv",
    "build/map_resend/rtl/ssc_broadcast.sv",
    "build/map_resend/rtl/ssc_sequencer.sv",
    "build/map_resend/rtl/ssc_blend.sv",
    "build/map_resend/rtl/ssc_top.sv"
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
      "build/map_resend/tb/ssc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/map_resend/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +cases=build/map_resend/tests/cases",
      "+case=power_up +cases=build/map_resend/tests/cases",
      "+case=latency_refill +cases=build/map_resend/tests/cases",
      "+case=crossing +cases=build/map_resend/tests/cases",
      "+case=fabric_reset +cases=build/map_resend/tests/cases",
      "+case=compute_reset +cases=build/map_resend/tests/cases",
      "+case=wrong_length +cases=build/map_resend/tests/cases",
      "+case=bad_codes +cases=build/map_resend/tests/cases",
      "+case=both_resets +cases=build/map_resend/tests/cases",
      "+case=stalls +cases=build/map_resend/tests/cases",
      "+case=error_mask +cases=build/map_resend/tests/cases",
      "+case=map_resend +cases=build/map_resend/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/map_resend/model/ssc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ssc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ssc_top_row/config.mk",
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
