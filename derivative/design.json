{
  "top": "fast_decoder",
  "files": [
    "build/4lane/src/rtl/sync_2ff.sv",
    "build/4lane/src/rtl/reset_sync.sv",
    "build/4lane/src/rtl/clock_gate.sv",
    "build/4lane/src/rtl/sram_2p_128x64.sv",
    "build/4lane/src/rtl/sram_1p_128x64.sv",
    "build/4lane/src/rtl/channel_lane.sv",
    "build/4lane/src/rtl/ingress_stage.sv",
    "build/4lane/src/rtl/gap_tracker.sv",
    "build/4lane/src/rtl/distributor.sv",
    "build/4lane/src/rtl/reseed_stage.sv",
    "build/4lane/src/rtl/lane_input_fifo.sv",
    "build/4lane/src/rtl/tokenizer.sv",
    "build/4lane/src/rtl/item_queue.sv",
    "build/4lane/src/rtl/field_extractor.sv",
    "build/4lane/src/rtl/dictionary_unit.sv",
    "build/4lane/src/rtl/template_sequencer.sv",
    "build/4lane/src/rtl/decode_lane.sv",
    "build/4lane/src/rtl/egress_packer.sv",
    "build/4lane/src/rtl/apb_bridge.sv",
    "build/4lane/src/rtl/control_registers.sv",
    "build/4lane/src/rtl/fast_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/4lane/src/tb/fast_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/4lane/src/tb/vectors"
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
  "model": "build/4lane/src/ref/fast_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
