// -----------------------------------------------------------------------------
// context_engine.sv -- context banks, combining, detection and write-back
// -----------------------------------------------------------------------------

module context_engine #(
  parameter int COMBINER_LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // aligner heads
  input  logic         head_valid,
  input  logic [11:0]  head_tag,
  input  logic [159:0] head_bins,
  output logic         hold,
  output logic         sweep_busy,

  // events for the counters
  output logic         issue_event,
  output logic         hold_event,

  // configuration
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_entry,
  input  logic [48:0]  cfg_word,
  output logic         cfg_done,
  input  logic         clr_valid,
  input  logic [11:0]  clr_first,
  input  logic [11:0]  clr_last,
  output logic         clr_done,

  // detection reports
  output logic         det_valid,
  output logic [127:0] det_report
);

  // Only eight combiner lanes, one bin per cycle, are built
  if (COMBINER_LANES != 8) begin : g_lanes_check
    $fatal(1, "context_engine: COMBINER_LANES must be 8");
  end

  logic [12:0]         stage_valid;
  logic [9:0][11:0]    stage_tag;
  logic                run_start_s0;
  logic                run_start_s8;
  logic                follows_s9;
  logic                follows_s10;
  logic [159:0]        issue_bins;
  logic [7:0]          sweep_address;
  logic [15:0]         read_enable;
  logic [7:0]          read_address;
  logic [1:0][7:0]     write_enable;
  logic [1:0][7:0]     write_address;
  logic [1:0]          write_data_enable;
  logic                table_full;
  logic                config_pending;
  logic                edge_invalidate;
  logic [48:0]         entry_s8;
  logic                forward_s8;
  logic                produce_valid;
  logic [5:0]          produce_entry;
  logic [48:0]         produce_word;
  logic                confirmed_s11;
  logic                write_back_s11;
  logic [3:0]          count_s11;
  logic                estimate_valid_s11;
  logic [159:0]        bins_s2;
  logic [159:0]        bins_s3;
  logic [159:0]        bins_s7;
  logic [223:0]        estimates_s2;
  logic                estimate_valid_s2;
  logic [223:0]        estimates_s7;
  logic                estimate_valid_s7;
  logic [4:0]          energy_shift_s7;
  logic                estimate_valid_s8;
  logic [3:0]          count_s8;
  logic [223:0]        estimates_s11;
  logic [4:0]          energy_shift_s11;
  logic [11:0]         tag_s11;
  logic signed [20:0]  sum_i_s6;
  logic signed [20:0]  sum_q_s6;
  logic [23:0]         metric_s8;
  logic [233:0]        write_word_s13;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  context_sequencer u_context_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_bins          (head_bins),
    .hold               (hold),
    .sweep_busy         (sweep_busy),
    .issue_event        (issue_event),
    .hold_event         (hold_event),
    .table_full         (table_full),
    .config_pending     (config_pending),
    .config_entry       (cfg_entry),
    .clr_valid          (clr_valid),
    .clr_first          (clr_first),
    .clr_last           (clr_last),
    .clr_done           (clr_done),
    .write_back_decided (write_back_s11),
    .stage_valid        (stage_valid),
    .stage_tag          (stage_tag),
    .tag_s11            (tag_s11),
    .run_start_s0       (run_start_s0),
    .run_start_s8       (run_start_s8),
    .follows_s9         (follows_s9),
    .follows_s10        (follows_s10),
    .issue_bins         (issue_bins),
    .sweep_address      (sweep_address),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data_enable  (write_data_enable)
  );

  // ===========================================================================
  // Bank pairs
  // ===========================================================================

  // Along the strip, west to east, with the center column between pairs 3 and 4:
  //   pair     0     1     2      3       4      5      6     7
  //   banks   0 2   4 6   8 10  12 14   15 13  11 9   7 5   3 1
  // Each read chain starts at the outermost pair of its half.
  logic [1:0][233:0]   write_data;
  logic [4:0][233:0]   west_link;
  logic [4:0][233:0]   east_link;

  assign write_data[0] = {234{write_data_enable[0]}} & write_word_s13;
  assign write_data[1] = {234{write_data_enable[1]}} & write_word_s13;
  assign west_link[0]  = '0;
  assign east_link[0]  = '0;

  bank_pair u_bank_pair_0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   ({read_enable[2], read_enable[0]}),
    .read_address  (read_address),
    .write_enable  ({write_enable[0][1], write_enable[0][0]}),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .chain_in      (west_link[0]),
    .chain_out     (west_link[1])
  );

  bank_pair u_bank_pair_1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   ({read_enable[6], read_enable[4]}),
    .read_address  (read_address),
    .write_enable  ({write_enable[0][3], write_enable[0][2]}),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .chain_in      (west_link[1]),
    .chain_out     (west_link[2])
  );

  bank_pair u_bank_pair_2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   ({read_enable[10], read_enable[8]}),
    .read_address  (read_address),
    .write_enable  ({write_enable[0][5], write_enable[0][4]}),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .chain_in      (west_link[2]),
    .chain_out     (west_link[3])
  );

  bank_pair u_bank_pair_3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   ({read_enable[14], read_enable[12]}),
    .read_address  (read_address),
    .write_enable  ({write_enable[0][7], write_enable[0][6]}),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .chain_in      (west_link[3]),
    .chain_out     (west_link[4])
  );

  bank_pair u_bank_pair_4 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   ({read_enable[15], read_enable[13]}),
    .read_address  (read_address),
    .write_enable  ({write_enable[1][7], write_enable[1][6]}),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .chain_in      (east_link[3]),
    .chain_out     (east_link[4])
  );

  bank_pair u_bank_pair_5 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   ({read_enable[11], read_enable[9]}),
    .read_address  (read_address),
    .write_enable  ({write_enable[1][5], write_enable[1][4]}),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .chain_in      (east_link[2]),
    .chain_out     (east_link[3])
  );

  bank_pair u_bank_pair_6 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   ({read_enable[7], read_enable[5]}),
    .read_address  (read_address),
    .write_enable  ({write_enable[1][3], write_enable[1][2]}),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .chain_in      (east_link[1]),
    .chain_out     (east_link[2])
  );

  bank_pair u_bank_pair_7 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   ({read_enable[3], read_enable[1]}),
    .read_address  (read_address),
    .write_enable  ({write_enable[1][1], write_enable[1][0]}),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .chain_in      (east_link[0]),
    .chain_out     (east_link[1])
  );

  // ===========================================================================
  // Context pipeline
  // ===========================================================================

  context_pipe u_context_pipe (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid[10:0]),
    .east_select   (stage_tag[1][0]),
    .issue_bins    (issue_bins),
    .west_chain    (west_link[4]),
    .east_chain    (east_link[4]),
    .bins_s2       (bins_s2),
    .bins_s3       (bins_s3),
    .bins_s7       (bins_s7),
    .estimates_s2      (estimates_s2),
    .estimate_valid_s2 (estimate_valid_s2),
    .estimates_s7      (estimates_s7),
    .estimate_valid_s7 (estimate_valid_s7),
    .energy_shift_s7   (energy_shift_s7),
    .estimate_valid_s8 (estimate_valid_s8),
    .count_s8          (count_s8),
    .estimates_s11     (estimates_s11),
    .energy_shift_s11  (energy_shift_s11)
  );

  combiner u_combiner (
    .clk               (clk),
    .scan_en           (scan_en),
    .stage_valid       (stage_valid[3:2]),
    .estimates_s2      (estimates_s2),
    .estimate_valid_s2 (estimate_valid_s2),
    .bins_s2           (bins_s2),
    .bins_s3           (bins_s3),
    .estimate_valid_s7 (estimate_valid_s7),
    .energy_shift_s7   (energy_shift_s7),
    .sum_i_s6          (sum_i_s6),
    .sum_q_s6          (sum_q_s6),
    .metric_s8         (metric_s8)
  );

  // ===========================================================================
  // Stream table and detection
  // ===========================================================================

  stream_table u_stream_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sweep_busy      (sweep_busy),
    .sweep_address   (sweep_address),
    .stage_valid     (stage_valid[9:0]),
    .stage_tag       (stage_tag),
    .run_start_s0    (run_start_s0),
    .produce_valid   (produce_valid),
    .produce_entry   (produce_entry),
    .produce_word    (produce_word),
    .cfg_valid       (cfg_valid),
    .cfg_entry       (cfg_entry),
    .cfg_word        (cfg_word),
    .cfg_done        (cfg_done),
    .table_full      (table_full),
    .config_pending  (config_pending),
    .edge_invalidate (edge_invalidate),
    .entry_s8        (entry_s8),
    .forward_s8      (forward_s8)
  );

  detector u_detector (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .stage_valid           (stage_valid[10:8]),
    .follows_s9            (follows_s9),
    .follows_s10           (follows_s10),
    .run_start_s8          (run_start_s8),
    .tag_s8                (stage_tag[8]),
    .entry_s9              (stage_tag[9][11:6]),
    .tag_s11               (tag_s11),
    .metric_s8             (metric_s8),
    .estimate_valid_s8     (estimate_valid_s8),
    .count_s8              (count_s8),
    .entry_s8              (entry_s8),
    .forward_s8            (forward_s8),
    .produce_valid         (produce_valid),
    .produce_entry         (produce_entry),
    .produce_word          (produce_word),
    .edge_invalidate       (edge_invalidate),
    .edge_invalidate_entry (cfg_entry),
    .confirmed_s11         (confirmed_s11),
    .write_back_s11        (write_back_s11),
    .count_s11             (count_s11),
    .estimate_valid_s11    (estimate_valid_s11),
    .det_valid             (det_valid),
    .det_report            (det_report)
  );

  // ===========================================================================
  // Write-back
  // ===========================================================================

  estimate_updater u_estimate_updater (
    .clk                (clk),
    .scan_en            (scan_en),
    .stage_valid        (stage_valid[12:7]),
    .sum_i_s6           (sum_i_s6),
    .sum_q_s6           (sum_q_s6),
    .bins_s7            (bins_s7),
    .estimates_s7       (estimates_s7),
    .estimate_valid_s7  (estimate_valid_s7),
    .estimates_s11      (estimates_s11),
    .energy_shift_s11   (energy_shift_s11),
    .confirmed_s11      (confirmed_s11),
    .write_back_s11     (write_back_s11),
    .count_s11          (count_s11),
    .estimate_valid_s11 (estimate_valid_s11),
    .write_word_s13     (write_word_s13)
  );

endmodule
