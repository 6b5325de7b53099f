{
  "top": "ssc_top_12slot",
  "files": [
    "build/12slot/ready_edge/rtl/ssc_sync.sv",
    "build/12slot/ready_edge/rtl/ssc_reset_sync.sv",
    "build/12slot/ready_edge/rtl/ssc_clock_gate.sv",
    "build/12slot/ready_edge/rtl/ssc_sram.sv",
    "build/12slot/ready_edge/rtl/ssc_feeder.sv",
    "build/12slot/ready_edge/rtl/ssc_lane.sv",
    "build/12slot/ready_edge/rtl/ssc_reduce.sv",
    "build/12slot/ready_edge/rtl/ssc_accumulator.sv",
    "build/12slot/ready_edge/rtl/ssc_tile_12slot.sv",
    "build/12slot/ready_edge/rtl/ssc_refill_fifo.sv",
    "build/12slot/ready_edge/rtl/ssc_packet_decoder.sv",
    "build/12slot/ready_edge/rtl/ssc_input_stage.sv",
    "build/12slot/ready_edge/rtl/ssc_broadcast.sv",
    "build/12slot/ready_edge/rtl/ssc_sequencer.sv",
    "build/12slot/ready_edge/rtl/ssc_blend.sv",
    "build/12slot/ready_edge/rtl/ssc_top_12slot.sv"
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
      "build/12slot/ready_edge/tb/ssc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/12slot/ready_edge/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=power_up +cases=build/12slot/ready_edge/tests/cases",
      "+case=crossing +cases=build/12slot/ready_edge/tests/cases",
      "+case=fabric_reset +cases=build/12slot/ready_edge/tests/cases",
      "+case=compute_reset +cases=build/12slot/ready_edge/tests/cases",
      "+case=wrong_length +cases=build/12slot/ready_edge/tests/cases",
      "+case=both_resets +cases=build/12slot/ready_edge/tests/cases",
      "+case=slots12_errors +cases=build/12slot/ready_edge/tests/cases",
      "+case=slots12_error_mask +cases=build/12slot/ready_edge/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/12slot/ready_edge/model/ssc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "ssc_tile_12slot"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ssc_top_12slot/config.mk",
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
