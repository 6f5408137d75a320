{
  "top": "fast_decoder",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_2p_128x64.sv",
    "build/eco/src/rtl/sram_1p_128x64.sv",
    "build/eco/src/rtl/channel_lane.sv",
    "build/eco/src/rtl/ingress_stage.sv",
    "build/eco/src/rtl/gap_tracker.sv",
    "build/eco/src/rtl/distributor.sv",
    "build/eco/src/rtl/reseed_stage.sv",
    "build/eco/src/rtl/lane_input_fifo.sv",
    "build/eco/src/rtl/tokenizer.sv",
    "build/eco/src/rtl/item_queue.sv",
    "build/eco/src/rtl/field_extractor.sv",
    "build/eco/src/rtl/dictionary_unit.sv",
    "build/eco/src/rtl/template_sequencer.sv",
    "build/eco/src/rtl/decode_lane.sv",
    "build/eco/src/rtl/egress_packer.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/control_registers.sv",
    "build/eco/src/rtl/fast_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fast_decoder_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_L.v",
      "sim/fakeregfile_128x64.v",
      "sim/fakeram7_128x64.v",
      "build/eco/src/tb/fast_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tb/vectors"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=peak_workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=values",
      "+test=sequence",
      "+test=snapshots",
      "+test=table_race",
      "+test=errors",
      "+test=long_packets",
      "+test=short_messages"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/ref/fast_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_1g1.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fields_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
