{
  "top": "saida_pdet",
  "files": [
    "build/speed/src/rtl/sync_2ff.sv",
    "build/speed/src/rtl/reset_sync.sv",
    "build/speed/src/rtl/reset_sync_sync.sv",
    "build/speed/src/rtl/clock_gate.sv",
    "build/speed/src/rtl/context_bank.sv",
    "build/speed/src/rtl/table_ram.sv",
    "build/speed/src/rtl/async_fifo.sv",
    "build/speed/src/rtl/lane_input.sv",
    "build/speed/src/rtl/lane_aligner.sv",
    "build/speed/src/rtl/bank_pair.sv",
    "build/speed/src/rtl/context_sequencer.sv",
    "build/speed/src/rtl/combiner.sv",
    "build/speed/src/rtl/context_pipe.sv",
    "build/speed/src/rtl/edge_store.sv",
    "build/speed/src/rtl/detector.sv",
    "build/speed/src/rtl/estimate_updater.sv",
    "build/speed/src/rtl/stream_table.sv",
    "build/speed/src/rtl/context_engine.sv",
    "build/speed/src/rtl/status_counters.sv",
    "build/speed/src/rtl/report_queue.sv",
    "build/speed/src/rtl/packet_decoder.sv",
    "build/speed/src/rtl/link_rx.sv",
    "build/speed/src/rtl/link_tx.sv",
    "build/speed/src/rtl/saida_pdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_link",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saida_pdet_tb",
    "files": [
      "build/speed/src/tb/reference_model.sv",
      "build/speed/src/tb/stimulus_pkg.sv",
      "build/speed/src/tb/saida_pdet_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew,mismatch,reopen_mismatch +seed=2",
      "+test=clears,intervals +seed=4",
      "+test=cut +seed=5",
      "+test=boundary,offset,in_flight +seed=6",
      "+test=report_full,write_skew,reopen +seed=8",
      "+test=config,write_timing +seed=9",
      "+test=random,dropped_hold,reopen_streams +seed=10",
      "+test=resets_packet,resets_report,reset_status +seed=11",
      "+test=meetings,write_meetings +seed=13",
      "+test=saturation,behind_drop +seed=14",
      "+test=resets_crossing,reset_request +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/speed/src/tb/reference_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/saida_pdet/setup.tcl",
    "sdc": [
      "speed/saida_pdet_func.sdc"
    ]
  },
  "goal": {
    "figure": "burst_throughput_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
