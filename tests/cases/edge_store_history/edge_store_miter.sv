// -----------------------------------------------------------------------------
// edge_store_miter.sv -- detector against its edge-store mutant
// -----------------------------------------------------------------------------

module edge_store_miter (
  input         clk,
  input         rst,
  input         scan_en,

  // aligner heads and clears
  input         head_valid,
  input  [11:0] head_tag,
  input         clr_valid,
  input  [11:0] clr_first,
  input  [11:0] clr_last,

  // stream table, left free
  input         table_full,
  input  [48:0] entry_s8,
  input         forward_s8,
  input         edge_invalidate,
  input  [5:0]  cfg_entry,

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

  context_sequencer u_context_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_bins          (160'd0),
    .hold               (),
    .sweep_busy         (),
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
    .sweep_address      (),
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
  // Design and mutant
  // ===========================================================================

  // edge_valid_s10, edge_metric_s10 and first_s10 are the detector's own
  // registers, made ports by the proof script.
  wire         edge_valid_design;
  wire [23:0]  edge_metric_design;
  wire         first_design;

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
    .produce_valid         (),
    .produce_entry         (),
    .produce_word          (),
    .edge_invalidate       (edge_invalidate),
    .edge_invalidate_entry (cfg_entry),
    .confirmed_s11         (),
    .write_back_s11        (write_back_design),
    .count_s11             (),
    .estimate_valid_s11    (),
    .det_valid             (),
    .det_report            (),
    .edge_valid_s10        (edge_valid_design),
    .edge_metric_s10       (edge_metric_design),
    .first_s10             (first_design)
  );

  wire         edge_valid_mutant;
  wire [23:0]  edge_metric_mutant;
  wire         first_mutant;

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
    .produce_valid         (),
    .produce_entry         (),
    .produce_word          (),
    .edge_invalidate       (edge_invalidate),
    .edge_invalidate_entry (cfg_entry),
    .confirmed_s11         (),
    .write_back_s11        (),
    .count_s11             (),
    .estimate_valid_s11    (),
    .det_valid             (),
    .det_report            (),
    .edge_valid_s10        (edge_valid_mutant),
    .edge_metric_s10       (edge_metric_mutant),
    .first_s10             (first_mutant)
  );

  // ===========================================================================
  // Reset and mode
  // ===========================================================================

  // The core is reset before use, and the registers without a reset start
  // from any value, each copy its own.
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

  // The edge store reaches the decision only through these registers, read
  // for a bin in stage 10 with its first tag.
  always @* begin
    if (checking && stage_valid[10]) begin
      assert (first_design == first_mutant);
      if (first_design) begin
        assert (edge_valid_design == edge_valid_mutant);
        if (edge_valid_design) begin
          assert (edge_metric_design == edge_metric_mutant);
        end
      end
    end
  end

endmodule
