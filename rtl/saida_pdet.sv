// -----------------------------------------------------------------------------
// saida_pdet.sv -- eight-antenna chirp preamble detector
// -----------------------------------------------------------------------------

module saida_pdet (
  // Antenna lanes
  input  logic [19:0]  ant0_bin,
  input  logic [11:0]  ant0_tag,
  input  logic         ant0_valid,
  input  logic [19:0]  ant1_bin,
  input  logic [11:0]  ant1_tag,
  input  logic         ant1_valid,
  input  logic [19:0]  ant2_bin,
  input  logic [11:0]  ant2_tag,
  input  logic         ant2_valid,
  input  logic [19:0]  ant3_bin,
  input  logic [11:0]  ant3_tag,
  input  logic         ant3_valid,
  input  logic [19:0]  ant4_bin,
  input  logic [11:0]  ant4_tag,
  input  logic         ant4_valid,
  input  logic [19:0]  ant5_bin,
  input  logic [11:0]  ant5_tag,
  input  logic         ant5_valid,
  input  logic [19:0]  ant6_bin,
  input  logic [11:0]  ant6_tag,
  input  logic         ant6_valid,
  input  logic [19:0]  ant7_bin,
  input  logic [11:0]  ant7_tag,
  input  logic         ant7_valid,

  // Packet input
  input  logic [63:0]  pkt_data,
  input  logic         pkt_valid,
  output logic         pkt_ready,

  // Report output
  output logic [127:0] rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,

  // Clocks, resets and scan
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic link_reset_n;
  logic either_reset_n;
  logic core_reset_in_link_n;
  logic core_reset_in_link_sync_n;
  logic link_reset_in_core_n;

  logic core_rst;
  logic link_rst;
  logic core_rst_in_link;
  logic link_rst_in_core;
  logic packet_input_rst;

  // Domain resets, asserted with the port
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_link_reset_sync (
    .clk       (clk_link),
    .rst_n_in  (rst_link_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  // Either reset in clk_link, asserted with its port, clears pkt_ready. The
  // ports are joined ahead of one synchronizer so that the clear cannot pulse
  // when one reset releases as the other asserts.
  assign either_reset_n = rst_core_n & rst_link_n;

  reset_sync u_core_reset_in_link (
    .clk       (clk_link),
    .rst_n_in  (either_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_in_link_n)
  );

  // Copies for the far sides of the FIFOs, asserted on the far clock
  reset_sync_sync u_core_reset_in_link_sync (
    .clk       (clk_link),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_in_link_sync_n)
  );

  reset_sync_sync u_link_reset_in_core (
    .clk       (clk_core),
    .rst_n_in  (link_reset_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_in_core_n)
  );

  assign core_rst         = !core_reset_n;
  assign link_rst         = !link_reset_n;
  assign core_rst_in_link = !core_reset_in_link_sync_n;
  assign link_rst_in_core = !link_reset_in_core_n;
  assign packet_input_rst = link_rst | core_rst_in_link;

  // ---------------------------------------------------------------------------
  // Antenna lanes
  // ---------------------------------------------------------------------------

  logic [7:0]   lane_valid;
  logic [7:0]   lane_start;
  logic [95:0]  lane_tag;
  logic [159:0] lane_bin;

  lane_input u_lane_input_0 (
    .clk       (clk_core),
    .rst       (core_rst),
    .pin_valid (ant0_valid),
    .pin_tag   (ant0_tag),
    .pin_bin   (ant0_bin),
    .valid     (lane_valid[0]),
    .start     (lane_start[0]),
    .tag       (lane_tag[11:0]),
    .bin       (lane_bin[19:0])
  );

  lane_input u_lane_input_1 (
    .clk       (clk_core),
    .rst       (core_rst),
    .pin_valid (ant1_valid),
    .pin_tag   (ant1_tag),
    .pin_bin   (ant1_bin),
    .valid     (lane_valid[1]),
    .start     (lane_start[1]),
    .tag       (lane_tag[23:12]),
    .bin       (lane_bin[39:20])
  );

  lane_input u_lane_input_2 (
    .clk       (clk_core),
    .rst       (core_rst),
    .pin_valid (ant2_valid),
    .pin_tag   (ant2_tag),
    .pin_bin   (ant2_bin),
    .valid     (lane_valid[2]),
    .start     (lane_start[2]),
    .tag       (lane_tag[35:24]),
    .bin       (lane_bin[59:40])
  );

  lane_input u_lane_input_3 (
    .clk       (clk_core),
    .rst       (core_rst),
    .pin_valid (ant3_valid),
    .pin_tag   (ant3_tag),
    .pin_bin   (ant3_bin),
    .valid     (lane_valid[3]),
    .start     (lane_start[3]),
    .tag       (lane_tag[47:36]),
    .bin       (lane_bin[79:60])
  );

  lane_input u_lane_input_4 (
    .clk       (clk_core),
    .rst       (core_rst),
    .pin_valid (ant4_valid),
    .pin_tag   (ant4_tag),
    .pin_bin   (ant4_bin),
    .valid     (lane_valid[4]),
    .start     (lane_start[4]),
    .tag       (lane_tag[59:48]),
    .bin       (lane_bin[99:80])
  );

  lane_input u_lane_input_5 (
    .clk       (clk_core),
    .rst       (core_rst),
    .pin_valid (ant5_valid),
    .pin_tag   (ant5_tag),
    .pin_bin   (ant5_bin),
    .valid     (lane_valid[5]),
    .start     (lane_start[5]),
    .tag       (lane_tag[71:60]),
    .bin       (lane_bin[119:100])
  );

  lane_input u_lane_input_6 (
    .clk       (clk_core),
    .rst       (core_rst),
    .pin_valid (ant6_valid),
    .pin_tag   (ant6_tag),
    .pin_bin   (ant6_bin),
    .valid     (lane_valid[6]),
    .start     (lane_start[6]),
    .tag       (lane_tag[83:72]),
    .bin       (lane_bin[139:120])
  );

  lane_input u_lane_input_7 (
    .clk       (clk_core),
    .rst       (core_rst),
    .pin_valid (ant7_valid),
    .pin_tag   (ant7_tag),
    .pin_bin   (ant7_bin),
    .valid     (lane_valid[7]),
    .start     (lane_start[7]),
    .tag       (lane_tag[95:84]),
    .bin       (lane_bin[159:140])
  );

  // ---------------------------------------------------------------------------
  // Alignment
  // ---------------------------------------------------------------------------

  logic         head_valid;
  logic [11:0]  head_tag;
  logic [159:0] head_bins;
  logic         hold;
  logic         sweep_busy;
  logic         overflow_event;
  logic         mismatch_event;

  lane_aligner u_lane_aligner (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .enable         (!sweep_busy),
    .lane_valid     (lane_valid),
    .lane_start     (lane_start),
    .lane_tag       (lane_tag),
    .lane_bin       (lane_bin),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_bins      (head_bins),
    .hold           (hold),
    .overflow_event (overflow_event),
    .mismatch_event (mismatch_event)
  );

  // ---------------------------------------------------------------------------
  // Core pipeline
  // ---------------------------------------------------------------------------

  logic         issue_event;
  logic         hold_event;
  logic         cfg_valid;
  logic [5:0]   cfg_entry;
  logic [48:0]  cfg_word;
  logic         cfg_done;
  logic         clr_valid;
  logic [11:0]  clr_first;
  logic [11:0]  clr_last;
  logic         clr_done;
  logic         det_valid;
  logic [127:0] det_report;

  context_engine #(
    .COMBINER_LANES (8)
  ) u_context_engine (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .head_bins   (head_bins),
    .hold        (hold),
    .sweep_busy  (sweep_busy),
    .issue_event (issue_event),
    .hold_event  (hold_event),
    .cfg_valid   (cfg_valid),
    .cfg_entry   (cfg_entry),
    .cfg_word    (cfg_word),
    .cfg_done    (cfg_done),
    .clr_valid   (clr_valid),
    .clr_first   (clr_first),
    .clr_last    (clr_last),
    .clr_done    (clr_done),
    .det_valid   (det_valid),
    .det_report  (det_report)
  );

  // ---------------------------------------------------------------------------
  // Counters and reports
  // ---------------------------------------------------------------------------

  logic         status_request;
  logic         status_valid;
  logic [127:0] status_report;
  logic         status_done;
  logic         dropped_event;

  status_counters u_status_counters (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .issue_event    (issue_event),
    .overflow_event (overflow_event),
    .mismatch_event (mismatch_event),
    .hold_event     (hold_event),
    .dropped_event  (dropped_event),
    .status_request (status_request),
    .status_done    (status_done),
    .status_valid   (status_valid),
    .status_report  (status_report)
  );

  logic         report_push;
  logic [127:0] report_push_data;
  logic         report_push_ready;

  report_queue u_report_queue (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .det_valid     (det_valid),
    .det_report    (det_report),
    .status_valid  (status_valid),
    .status_report (status_report),
    .status_done   (status_done),
    .dropped_event (dropped_event),
    .fifo_valid    (report_push),
    .fifo_data     (report_push_data),
    .fifo_ready    (report_push_ready)
  );

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------

  logic         core_ready;
  logic         packet_push;
  logic [63:0]  packet_push_data;
  logic [2:0]   packet_used;
  logic         packet_valid;
  logic [63:0]  packet_data;
  logic         packet_pop;
  logic         report_valid;
  logic [127:0] report_data;
  logic         report_pop;

  link_rx u_link_rx (
    .clk           (clk_link),
    .rst           (packet_input_rst),
    .ready_clear_n (core_reset_in_link_n),
    .core_ready    (core_ready),
    .pkt_data      (pkt_data),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .fifo_valid    (packet_push),
    .fifo_data     (packet_push_data),
    .fifo_used     (packet_used)
  );

  async_fifo #(
    .WIDTH      (64),
    .ADDR_WIDTH (2)
  ) u_packet_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk_link),
    .write_rst     (link_rst),
    .write_far_rst (core_rst_in_link),
    .write_valid   (packet_push),
    .write_data    (packet_push_data),
    .write_ready   (),
    .write_used    (packet_used),
    .read_clk      (clk_core),
    .read_rst      (core_rst),
    .read_far_rst  (link_rst_in_core),
    .read_pop      (packet_pop),
    .read_valid    (packet_valid),
    .read_data     (packet_data)
  );

  packet_decoder u_packet_decoder (
    .clk            (clk_core),
    .rst            (core_rst),
    .sweep_busy     (sweep_busy),
    .core_ready     (core_ready),
    .fifo_valid     (packet_valid),
    .fifo_data      (packet_data),
    .fifo_pop       (packet_pop),
    .cfg_valid      (cfg_valid),
    .cfg_entry      (cfg_entry),
    .cfg_word       (cfg_word),
    .cfg_done       (cfg_done),
    .clr_valid      (clr_valid),
    .clr_first      (clr_first),
    .clr_last       (clr_last),
    .clr_done       (clr_done),
    .status_request (status_request),
    .status_done    (status_done)
  );

  async_fifo #(
    .WIDTH      (128),
    .ADDR_WIDTH (2)
  ) u_report_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk_core),
    .write_rst     (core_rst),
    .write_far_rst (link_rst_in_core),
    .write_valid   (report_push),
    .write_data    (report_push_data),
    .write_ready   (report_push_ready),
    .write_used    (),
    .read_clk      (clk_link),
    .read_rst      (link_rst),
    .read_far_rst  (core_rst_in_link),
    .read_pop      (report_pop),
    .read_valid    (report_valid),
    .read_data     (report_data)
  );

  link_tx u_link_tx (
    .clk        (clk_link),
    .clear_n    (link_reset_n),
    .scan_en    (scan_en),
    .fifo_valid (report_valid),
    .fifo_data  (report_data),
    .fifo_pop   (report_pop),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready)
  );

endmodule
