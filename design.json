{
  "top": "fast_decoder",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/channel_lane.sv",
    "rtl/ingress_stage.sv",
    "rtl/gap_tracker.sv",
    "rtl/distributor.sv",
    "rtl/reseed_stage.sv",
    "rtl/lane_input_fifo.sv",
    "rtl/tokenizer.sv",
    "rtl/item_queue.sv",
    "rtl/field_extractor.sv",
    "rtl/dictionary_unit.sv",
    "rtl/template_sequencer.sv",
    "rtl/decode_lane.sv",
    "rtl/egress_packer.sv",
    "rtl/apb_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/fast_decoder.sv"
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
      "tb/fast_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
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
  "model": "ref/fast_model.py",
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
