{
  "top": "ssc_top",
  "files": [
    "build/ready_edge/rtl/ssc_sync.sv",
    "build/ready_edge/rtl/ssc_reset_sync.sv",
    "build/ready_edge/rtl/ssc_clock_gate.sv",
    "build/ready_edge/rtl/ssc_sram.sv",
    "build/ready_edge/rtl/ssc_feeder.sv",
    "build/ready_edge/rtl/ssc_lane.sv",
    "build/ready_edge/rtl/ssc_reduce.sv",
    "build/ready_edge/rtl/ssc_accumulator.sv",
    "build/ready_edge/rtl/ssc_tile.sv",
    "build/ready_edge/rtl/ssc_refill_fifo.sv",
    "build/ready_edge/rtl/ssc_packet_decoder.sv",
    "build/ready_edge/rtl/ssc_input_stage.sv",
    "build/ready_edge/rtl/ssc_broadcast.sv",
    "build/ready_edge/rtl/ssc_sequencer.sv",
    "build/ready_edge/rtl/ssc_blend.sv",
    "build/ready_edge/rtl/ssc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/ready_edge/tb/ssc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ready_edge/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=wrong_length +cases=build/ready_edge/tests/cases",
      "+case=bad_codes +cases=build/ready_edge/tests/cases",
      "+case=errors +cases=build/ready_edge/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ready_edge/model/ssc_model.py",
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
