{
  "top": "saida_pdet",
  "files": [
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/reset_sync_sync.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/context_bank.sv",
    "build/lp/src/rtl/table_ram.sv",
    "build/lp/src/rtl/async_fifo.sv",
    "build/lp/src/rtl/lane_input.sv",
    "build/lp/src/rtl/lane_aligner.sv",
    "build/lp/src/rtl/bank_pair.sv",
    "build/lp/src/rtl/context_sequencer.sv",
    "build/lp/src/rtl/combiner.sv",
    "build/lp/src/rtl/context_pipe.sv",
    "build/lp/src/rtl/edge_store.sv",
    "build/lp/src/rtl/detector.sv",
    "build/lp/src/rtl/estimate_updater.sv",
    "build/lp/src/rtl/stream_table.sv",
    "build/lp/src/rtl/context_engine.sv",
    "build/lp/src/rtl/status_counters.sv",
    "build/lp/src/rtl/report_queue.sv",
    "build/lp/src/rtl/packet_decoder.sv",
    "build/lp/src/rtl/link_rx.sv",
    "build/lp/src/rtl/link_tx.sv",
    "build/lp/src/rtl/saida_pdet.sv"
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
      "build/lp/src/tb/reference_model.sv",
      "build/lp/src/tb/stimulus_pkg.sv",
      "build/lp/src/tb/saida_pdet_tb.sv"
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
      "+test=resets_crossing +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/src/tb/reference_model.sv",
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
