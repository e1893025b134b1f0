{
  "top": "saida_pdet",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/context_bank.sv",
    "rtl/table_ram.sv",
    "rtl/async_fifo.sv",
    "rtl/lane_input.sv",
    "rtl/lane_aligner.sv",
    "rtl/bank_pair.sv",
    "rtl/context_sequencer.sv",
    "rtl/combiner.sv",
    "rtl/context_pipe.sv",
    "rtl/edge_store.sv",
    "rtl/detector.sv",
    "rtl/estimate_updater.sv",
    "rtl/stream_table.sv",
    "rtl/context_engine.sv",
    "rtl/status_counters.sv",
    "rtl/report_queue.sv",
    "rtl/packet_decoder.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/saida_pdet.sv"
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
      "tb/reference_model.sv",
      "tb/stimulus_pkg.sv",
      "tb/saida_pdet_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew,mismatch +seed=2",
      "+test=clears +seed=4",
      "+test=cut +seed=5",
      "+test=boundary,offset +seed=6",
      "+test=report_full +seed=8",
      "+test=config +seed=9",
      "+test=random +seed=10",
      "+test=resets_packet,resets_report +seed=11",
      "+test=meetings +seed=13",
      "+test=saturation +seed=14",
      "+test=resets_crossing +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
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
