{
  "top": "saida_pdet",
  "files": [
    "build/src/rtl/sync_2ff.sv",
    "build/src/rtl/reset_sync.sv",
    "build/src/rtl/reset_sync_sync.sv",
    "build/src/rtl/clock_gate.sv",
    "build/src/rtl/context_bank.sv",
    "build/src/rtl/table_ram.sv",
    "build/src/rtl/async_fifo.sv",
    "build/src/rtl/lane_input.sv",
    "build/src/rtl/lane_aligner.sv",
    "build/src/rtl/bank_pair.sv",
    "build/src/rtl/context_sequencer.sv",
    "build/src/rtl/combiner.sv",
    "build/src/rtl/context_pipe.sv",
    "build/src/rtl/edge_store.sv",
    "build/src/rtl/detector.sv",
    "build/src/rtl/estimate_updater.sv",
    "build/src/rtl/stream_table.sv",
    "build/src/rtl/context_engine.sv",
    "build/src/rtl/status_counters.sv",
    "build/src/rtl/report_queue.sv",
    "build/src/rtl/packet_decoder.sv",
    "build/src/rtl/link_rx.sv",
    "build/src/rtl/link_tx.sv",
    "build/src/rtl/saida_pdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/src/tb/reference_model.sv",
      "build/src/tb/stimulus_pkg.sv",
      "build/src/tb/saida_pdet_tb.sv"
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
  "model": "build/src/tb/reference_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/saida_pdet/setup.tcl",
    "sdc": [
      "constraints/saida_pdet_func.sdc"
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
