tb/reference_model.sv
tb/stimulus_pkg.sv
tb/cells/icg_cell.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram7_64x256.sv
rtl/async_fifo.sv
rtl/bank_pair.sv
rtl/clock_gate.sv
rtl/combiner.sv
rtl/context_bank.sv
rtl/context_engine.sv
rtl/context_pipe.sv
rtl/context_sequencer.sv
rtl/detector.sv
rtl/edge_store.sv
rtl/estimate_updater.sv
rtl/lane_aligner.sv
rtl/lane_input.sv
rtl/link_rx.sv
rtl/link_tx.sv
rtl/packet_decoder.sv
rtl/report_queue.sv
rtl/reset_sync.sv
rtl/reset_sync_sync.sv
rtl/saida_pdet.sv
rtl/status_counters.sv
rtl/stream_table.sv
rtl/sync_2ff.sv
rtl/table_ram.sv
tb/saida_pdet_tb.sv
