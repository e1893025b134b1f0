// -----------------------------------------------------------------------------
// detector.sv -- floor, threshold, local maximum, persistence and decision
// -----------------------------------------------------------------------------

module detector (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [10:8]       stage_valid,
  input  logic              follows_s9,
  input  logic              follows_s10,
  input  logic              run_start_s8,
  input  logic [11:0]       tag_s8,
  input  logic [5:0]        entry_s9,
  input  logic [11:0]       tag_s11,

  input  logic [23:0]       metric_s8,
  input  logic              estimate_valid_s8,
  input  logic [3:0]        count_s8,
  input  logic [48:0]       entry_s8,
  input  logic              forward_s8,

  // floor write-back to the stream table
  output logic              produce_valid,
  output logic [5:0]        produce_entry,
  output logic [48:0]       produce_word,

  input  logic              edge_invalidate,
  input  logic [5:0]        edge_invalidate_entry,

  // decision, for the write-back
  output logic              confirmed_s11,
  output logic              write_back_s11,
  output logic [3:0]        count_s11,
  output logic              estimate_valid_s11,

  output logic              det_valid,
  output logic [127:0]      det_report
);

  // ===========================================================================
  // Stage 9: floor accumulation and threshold product
  // ===========================================================================

  logic [48:0]  run_settings;
  logic [32:0]  accumulator;
  logic [23:0]  floor_produced;
  logic [48:0]  settings;
  logic [23:0]  floor_value;
  logic [31:0]  product;
  logic [3:0]   length;
  logic [11:0]  tag_mask;
  logic [32:0]  accumulator_base;
  logic [32:0]  accumulator_next;
  logic         metric_below;

  // The floor of a run start can come from the write-back of the run that ends
  // in this cycle. The product is formed for each source and selected last, to
  // keep that forward off the multiplier's path.
  assign floor_produced = (accumulator[32:31] != 2'd0) ? 24'hff_ffff : accumulator[30:7];

  always_comb begin
    if (!run_start_s8) begin
      settings = run_settings;
    end else if (forward_s8) begin
      settings = {entry_s8[48:24], floor_produced};
    end else begin
      settings = entry_s8;
    end
  end

  assign floor_value = settings[23:0];

  logic [7:0]  factor_run;
  logic [7:0]  factor_entry;
  logic [31:0] product_run;
  logic [31:0] product_entry;
  logic [31:0] product_forward;

  assign factor_run      = estimate_valid_s8 ? run_settings[39:32] : run_settings[31:24];
  assign factor_entry    = estimate_valid_s8 ? entry_s8[39:32] : entry_s8[31:24];
  assign product_run     = run_settings[23:0] * factor_run;
  assign product_entry   = entry_s8[23:0] * factor_entry;
  assign product_forward = floor_produced * factor_entry;

  always_comb begin
    if (!run_start_s8) begin
      product = product_run;
    end else if (forward_s8) begin
      product = product_forward;
    end else begin
      product = product_entry;
    end
  end

  always_comb begin
    if (settings[47:44] < 4'd6) begin
      length = 4'd6;
    end else if (settings[47:44] > 4'd12) begin
      length = 4'd12;
    end else begin
      length = settings[47:44];
    end
  end

  assign tag_mask = 12'((13'd1 << length) - 13'd1);

  // R + min(M, 4F) - F, where R starts at 128 F
  assign accumulator_base = run_start_s8 ? {2'd0, floor_value, 7'd0} : accumulator;
  assign metric_below     = {2'd0, metric_s8} < {floor_value, 2'd0};
  assign accumulator_next = metric_below
                          ? accumulator_base + 33'(metric_s8) - 33'(floor_value)
                          : accumulator_base + 33'(floor_value) * 33'd3;

  logic floor_clk;

  clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    accumulator <= accumulator_next;
    if (run_start_s8) begin
      run_settings <= settings;
    end
  end

  logic [23:0] metric_s9;
  logic [23:0] floor_s9;
  logic [31:0] product_s9;
  logic [3:0]  confirm_s9;
  logic        enable_s9;
  logic        first_s9;
  logic        last_s9;
  logic [5:0]  first_entry_s9;
  logic        estimate_valid_s9;
  logic [3:0]  count_s9;

  always_ff @(posedge floor_clk) begin
    metric_s9         <= metric_s8;
    floor_s9          <= floor_value;
    product_s9        <= product;
    confirm_s9        <= (settings[43:40] == 4'd0) ? 4'd1 : settings[43:40];
    enable_s9         <= settings[48];
    first_s9          <= (tag_s8 & tag_mask) == 12'd0;
    last_s9           <= (tag_s8 & tag_mask) == tag_mask;
    first_entry_s9    <= tag_s8[11:6] & ~tag_mask[11:6];
    estimate_valid_s9 <= estimate_valid_s8;
    count_s9          <= count_s8;
  end

  // ===========================================================================
  // Stage 10: floor write-back, hit, edge store read
  // ===========================================================================

  logic run_end_s9;

  assign run_end_s9    = !(stage_valid[8] && !run_start_s8);
  assign produce_valid = stage_valid[9] && run_end_s9 && enable_s9;
  assign produce_entry = entry_s9;
  assign produce_word  = {run_settings[48:24], floor_produced};

  logic        edge_write;
  logic        edge_write_blocked;
  logic [23:0] edge_read_metric;
  logic        edge_read_valid;

  logic [23:0] metric_s10;
  logic [23:0] floor_s10;
  logic [3:0]  confirm_s10;
  logic        hit_s10;
  logic        enable_s10;
  logic        first_s10;
  logic        last_s10;
  logic [5:0]  first_entry_s10;
  logic [23:0] edge_metric_s10;
  logic        edge_valid_s10;
  logic        estimate_valid_s10;
  logic [3:0]  count_s10;

  edge_store u_edge_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write_valid      (edge_write),
    .write_entry      (first_entry_s10),
    .write_metric     (metric_s10),
    .write_blocked    (edge_write_blocked),
    .invalidate       (edge_invalidate),
    .invalidate_entry (edge_invalidate_entry),
    .read_entry       (first_entry_s9),
    .read_metric      (edge_read_metric),
    .read_valid       (edge_read_valid)
  );

  logic hit_clk;

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (stage_valid[9]),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  // The last bin of the previous burst may write in this very cycle
  always_ff @(posedge hit_clk) begin
    if (edge_write && !edge_write_blocked && (first_entry_s10 == first_entry_s9)) begin
      edge_metric_s10 <= metric_s10;
      edge_valid_s10  <= 1'b1;
    end else begin
      edge_metric_s10 <= edge_read_metric;
      edge_valid_s10  <= edge_read_valid;
    end
  end

  always_ff @(posedge hit_clk) begin
    metric_s10         <= metric_s9;
    floor_s10          <= floor_s9;
    confirm_s10        <= confirm_s9;
    hit_s10            <= enable_s9 && ({4'd0, metric_s9, 4'd0} > product_s9);
    enable_s10         <= enable_s9;
    first_s10          <= first_s9;
    last_s10           <= last_s9;
    first_entry_s10    <= first_entry_s9;
    estimate_valid_s10 <= estimate_valid_s9;
    count_s10          <= count_s9;
  end

  // ===========================================================================
  // Stage 11: local maximum, persistence, decision
  // ===========================================================================

  logic [23:0] metric_s11;
  logic [23:0] first_metric;
  logic        chain_unbroken;
  logic        left_exists;
  logic        right_exists;
  logic        left_pass;
  logic        right_pass;
  logic        peak;
  logic [3:0]  count_up;
  logic [3:0]  count_down;
  logic [3:0]  count_next;
  logic        confirmed;

  assign edge_write = stage_valid[10] && last_s10;

  // Left: the previous bin, or for the first tag the edge store
  assign left_exists = first_s10 ? edge_valid_s10 : follows_s10;
  assign left_pass   = first_s10 ? (metric_s10 >= edge_metric_s10) : (metric_s10 >= metric_s11);

  // Right: the next bin, or for the last tag the first bin of an unbroken burst
  assign right_exists = last_s10 ? (chain_unbroken && follows_s10) : follows_s9;
  assign right_pass   = last_s10 ? (metric_s10 > first_metric) : (metric_s10 > metric_s9);

  assign peak = hit_s10 && (!left_exists || left_pass) && (!right_exists || right_pass);

  assign count_up   = (count_s10 == 4'd15) ? 4'd15 : count_s10 + 4'd1;
  assign count_down = (count_s10 == 4'd0) ? 4'd0 : count_s10 - 4'd1;
  assign count_next = peak ? count_up : count_down;
  assign confirmed  = peak && (count_up >= confirm_s10);

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_unbroken <= 1'b0;
    end else if (stage_valid[10]) begin
      chain_unbroken <= first_s10 || (chain_unbroken && follows_s10);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[10] && first_s10) begin
      first_metric <= metric_s10;
    end
  end

  always_ff @(posedge clk) begin
    metric_s11         <= metric_s10;
    confirmed_s11      <= confirmed;
    count_s11          <= count_next;
    estimate_valid_s11 <= (count_next != 4'd0) && (confirmed || estimate_valid_s10);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_back_s11 <= 1'b0;
      det_valid      <= 1'b0;
    end else begin
      write_back_s11 <= stage_valid[10] && enable_s10;
      det_valid      <= stage_valid[10] && confirmed && (count_s10 < confirm_s10);
    end
  end

  // ===========================================================================
  // Detection report
  // ===========================================================================

  logic [15:0] bins_decided;
  logic [15:0] sequence_s11;
  logic [23:0] floor_s11;
  logic        metric_valid_s11;

  always_ff @(posedge clk) begin
    if (rst) begin
      bins_decided <= '0;
    end else if (stage_valid[10]) begin
      bins_decided <= bins_decided + 16'd1;
    end
  end

  logic report_clk;

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (stage_valid[10]),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    sequence_s11     <= bins_decided;
    floor_s11        <= floor_s10;
    metric_valid_s11 <= estimate_valid_s10;
  end

  assign det_report = {4'd1, tag_s11, metric_s11, floor_s11, count_s11, metric_valid_s11,
                       43'd0, sequence_s11};

endmodule
