// -----------------------------------------------------------------------------
// detector_miter.sv -- detector outputs against the edge-store mutant's
// -----------------------------------------------------------------------------

module detector_miter (
  input         clk,
  input         rst,
  input         scan_en,

  // aligner heads, clears and stream writes
  input         head_valid,
  input  [11:0] head_tag,
  input         clr_valid,
  input  [11:0] clr_first,
  input  [11:0] clr_last,
  input         cfg_valid,
  input  [5:0]  cfg_entry,
  input  [48:0] cfg_word,

  // context pipeline, left free
  input  [23:0] metric_s8,
  input         estimate_valid_s8,
  input  [3:0]  count_s8
);

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  wire [12:0]  stage_valid;
  wire [119:0] stage_tag;
  wire [11:0]  tag_s11;
  wire [8:0]   stage_run_start;
  wire         run_start_s8;
  wire         follows_s9;
  wire         follows_s10;
  wire         write_back_design;
  wire         sweep_busy;
  wire [7:0]   sweep_address;
  wire         table_full;
  wire         edge_invalidate;
  wire [48:0]  entry_s8;
  wire         forward_s8;
  wire         produce_valid_design, produce_valid_mutant;
  wire [5:0]   produce_entry_design, produce_entry_mutant;
  wire [48:0]  produce_word_design, produce_word_mutant;
  wire         confirmed_design, confirmed_mutant, write_back_mutant;
  wire [3:0]   count_design, count_mutant;
  wire         estimate_valid_design, estimate_valid_mutant;
  wire         det_valid_design, det_valid_mutant;
  wire [127:0] det_report_design, det_report_mutant;

  context_sequencer u_context_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_bins          (160'd0),
    .hold               (),
    .sweep_busy         (sweep_busy),
    .issue_event        (),
    .hold_event         (),
    .table_full         (table_full),
    .clr_valid          (clr_valid),
    .clr_first          (clr_first),
    .clr_last           (clr_last),
    .clr_done           (),
    .write_back_decided (write_back_design),
    .stage_valid        (stage_valid),
    .stage_tag          (stage_tag),
    .tag_s11            (tag_s11),
    .stage_run_start    (stage_run_start),
    .run_start_s8       (run_start_s8),
    .follows_s9         (follows_s9),
    .follows_s10        (follows_s10),
    .issue_bins         (),
    .sweep_address      (sweep_address),
    .read_enable        (),
    .read_address       (),
    .write_enable       (),
    .write_address      (),
    .write_data_enable  ()
  );

  // stage_tag[8] and stage_tag[9][11:6] of the packed array
  wire [11:0] tag_s8   = stage_tag[107:96];
  wire [5:0]  entry_s9 = stage_tag[119:114];

  // ===========================================================================
  // Stream table
  // ===========================================================================

  // The table macro is a box, so its read data is free.
  stream_table u_stream_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sweep_busy      (sweep_busy),
    .sweep_address   (sweep_address),
    .stage_valid     (stage_valid[9:0]),
    .stage_tag       (stage_tag),
    .stage_run_start (stage_run_start),
    .produce_valid   (produce_valid_design),
    .produce_entry   (produce_entry_design),
    .produce_word    (produce_word_design),
    .cfg_valid       (cfg_valid),
    .cfg_entry       (cfg_entry),
    .cfg_word        (cfg_word),
    .cfg_done        (),
    .table_full      (table_full),
    .edge_invalidate (edge_invalidate),
    .entry_s8        (entry_s8),
    .forward_s8      (forward_s8)
  );

  // ===========================================================================
  // Design and mutant
  // ===========================================================================

  detector u_design (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .stage_valid           (stage_valid[10:8]),
    .follows_s9            (follows_s9),
    .follows_s10           (follows_s10),
    .run_start_s8          (run_start_s8),
    .tag_s8                (tag_s8),
    .entry_s9              (entry_s9),
    .tag_s11               (tag_s11),
    .metric_s8             (metric_s8),
    .estimate_valid_s8     (estimate_valid_s8),
    .count_s8              (count_s8),
    .entry_s8              (entry_s8),
    .forward_s8            (forward_s8),
    .produce_valid         (produce_valid_design),
    .produce_entry         (produce_entry_design),
    .produce_word          (produce_word_design),
    .edge_invalidate       (edge_invalidate),
    .edge_invalidate_entry (cfg_entry),
    .confirmed_s11         (confirmed_design),
    .write_back_s11        (write_back_design),
    .count_s11             (count_design),
    .estimate_valid_s11    (estimate_valid_design),
    .det_valid             (det_valid_design),
    .det_report            (det_report_design)
  );


  detector_mutant u_mutant (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .stage_valid           (stage_valid[10:8]),
    .follows_s9            (follows_s9),
    .follows_s10           (follows_s10),
    .run_start_s8          (run_start_s8),
    .tag_s8                (tag_s8),
    .entry_s9              (entry_s9),
    .tag_s11               (tag_s11),
    .metric_s8             (metric_s8),
    .estimate_valid_s8     (estimate_valid_s8),
    .count_s8              (count_s8),
    .entry_s8              (entry_s8),
    .forward_s8            (forward_s8),
    .produce_valid         (produce_valid_mutant),
    .produce_entry         (produce_entry_mutant),
    .produce_word          (produce_word_mutant),
    .edge_invalidate       (edge_invalidate),
    .edge_invalidate_entry (cfg_entry),
    .confirmed_s11         (confirmed_mutant),
    .write_back_s11        (write_back_mutant),
    .count_s11             (count_mutant),
    .estimate_valid_s11    (estimate_valid_mutant),
    .det_valid             (det_valid_mutant),
    .det_report            (det_report_mutant)
  );

  // ===========================================================================
  // Reset and mode
  // ===========================================================================

  // The core is reset before use. Both copies start from one power-up state,
  // which the proof script sets to zero.
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always @* begin
    if (!checking) begin
      assume (rst);
    end
  end

  // scan_en is low in the functional mode, and in scan shift the ports carry
  // the chains rather than the detector's results.
  always @* begin
    assume (!scan_en);
  end

  // ===========================================================================
  // Left neighbour of a first tag
  // ===========================================================================

  // ===========================================================================
  // Outputs, where their readers take them
  // ===========================================================================

  always @* begin
    if (checking) begin
      assert (produce_valid_design == produce_valid_mutant);
      if (produce_valid_design) begin
        assert (produce_entry_design == produce_entry_mutant);
        assert (produce_word_design == produce_word_mutant);
      end
      assert (write_back_design == write_back_mutant);
      if (write_back_design) begin
        assert (confirmed_design == confirmed_mutant);
        assert (count_design == count_mutant);
        assert (estimate_valid_design == estimate_valid_mutant);
      end
      assert (det_valid_design == det_valid_mutant);
      if (det_valid_design) begin
        assert (det_report_design == det_report_mutant);
      end
    end
  end

endmodule
