// -----------------------------------------------------------------------------
// estimate_updater.sv -- phase correction, leaky integrator and write word
// -----------------------------------------------------------------------------

module estimate_updater (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [12:7]        stage_valid,

  input  logic signed [20:0] sum_i_s6,
  input  logic signed [20:0] sum_q_s6,
  input  logic [159:0]       bins_s7,
  input  logic [223:0]       estimates_s7,
  input  logic               estimate_valid_s7,
  input  logic [223:0]       estimates_s11,
  input  logic [4:0]         energy_shift_s11,

  // decision of the bin in stage 11
  input  logic               confirmed_s11,
  input  logic               write_back_s11,
  input  logic [3:0]         count_s11,
  input  logic               estimate_valid_s11,

  output logic [233:0]       write_word_s13
);

  // ===========================================================================
  // Stage 7: quadrant of S
  // ===========================================================================

  logic [20:0] magnitude_i;
  logic [20:0] magnitude_q;
  logic [1:0]  quadrant_s7;

  assign magnitude_i = sum_i_s6[20] ? 21'(-sum_i_s6) : sum_i_s6;
  assign magnitude_q = sum_q_s6[20] ? 21'(-sum_q_s6) : sum_q_s6;

  always_ff @(posedge clk) begin
    if (magnitude_q <= magnitude_i) begin
      quadrant_s7 <= sum_i_s6[20] ? 2'd2 : 2'd0;
    end else begin
      quadrant_s7 <= sum_q_s6[20] ? 2'd3 : 2'd1;
    end
  end

  // ===========================================================================
  // Stage 8: candidate estimates
  // ===========================================================================

  // clamp(16 v, -8191, 8191)
  function automatic logic signed [13:0] scale_bin(input logic signed [10:0] value);
    logic signed [14:0] scaled;
    scaled = {value, 4'd0};
    if (scaled > 15'sd8191) begin
      scale_bin = 14'sd8191;
    end else if (scaled < -15'sd8191) begin
      scale_bin = -14'sd8191;
    end else begin
      scale_bin = scaled[13:0];
    end
  endfunction

  // h + ((t - h) >>> 3), computed as (7 h + t) >>> 3
  function automatic logic signed [13:0] integrate(input logic signed [13:0] estimate,
                                                   input logic signed [13:0] target);
    integrate = 14'((17'(estimate) * 17'sd7 + 17'(target)) >>> 3);
  endfunction

  logic [223:0]      candidate;
  logic [7:0][27:0]  candidate_s8;

  for (genvar a = 0; a < 8; a++) begin : g_candidate
    logic signed [10:0] bin_i;
    logic signed [10:0] bin_q;
    logic signed [10:0] rotated_i;
    logic signed [10:0] rotated_q;
    logic signed [13:0] estimate_i;
    logic signed [13:0] estimate_q;

    assign bin_i      = 11'($signed(bins_s7[20*a+19 -: 10]));
    assign bin_q      = 11'($signed(bins_s7[20*a+9 -: 10]));
    assign estimate_i = estimates_s7[28*a+27 -: 14];
    assign estimate_q = estimates_s7[28*a+13 -: 14];

    always_comb begin
      case (quadrant_s7)
        2'd0:    begin rotated_i = bin_i;  rotated_q = bin_q;  end
        2'd1:    begin rotated_i = bin_q;  rotated_q = -bin_i; end
        2'd2:    begin rotated_i = -bin_i; rotated_q = -bin_q; end
        default: begin rotated_i = -bin_q; rotated_q = bin_i;  end
      endcase
    end

    assign candidate[28*a+27 -: 14] = estimate_valid_s7 ? integrate(estimate_i, scale_bin(rotated_i))
                                                      : scale_bin(bin_i);
    assign candidate[28*a+13 -: 14] = estimate_valid_s7 ? integrate(estimate_q, scale_bin(rotated_q))
                                                      : scale_bin(bin_q);
  end

  logic candidate_clk;

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_s8 <= candidate;
  end

  // ===========================================================================
  // Stages 9 to 12: energy shift of the candidate
  // ===========================================================================

  function automatic logic signed [7:0] round_estimate(input logic signed [13:0] value);
    logic signed [8:0] shifted;
    shifted = 9'((15'(value) + 15'sd32) >>> 6);
    if (shifted > 9'sd127) begin
      round_estimate = 8'sd127;
    end else if (shifted < -9'sd127) begin
      round_estimate = -8'sd127;
    end else begin
      round_estimate = shifted[7:0];
    end
  endfunction

  logic [15:0][7:0]  rounded;
  logic [15:0][7:0]  rounded_s9;
  logic [3:0][15:0]  energy_part_s10;
  logic [17:0]       energy_s11;

  for (genvar c = 0; c < 16; c++) begin : g_round
    assign rounded[c] = round_estimate(candidate_s8[c / 2][14 * (c % 2) +: 14]);
  end

  logic rounded_clk;

  clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_s9 <= rounded;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      energy_part_s10[g] <= 16'($signed(rounded_s9[4*g])   * $signed(rounded_s9[4*g]))
                          + 16'($signed(rounded_s9[4*g+1]) * $signed(rounded_s9[4*g+1]))
                          + 16'($signed(rounded_s9[4*g+2]) * $signed(rounded_s9[4*g+2]))
                          + 16'($signed(rounded_s9[4*g+3]) * $signed(rounded_s9[4*g+3]));
    end
  end

  always_ff @(posedge clk) begin
    energy_s11 <= 18'(energy_part_s10[0]) + 18'(energy_part_s10[1])
                + 18'(energy_part_s10[2]) + 18'(energy_part_s10[3]);
  end

  // Candidates, stages 9 to 11
  logic [7:0][27:0] candidate_s9;
  logic [7:0][27:0] candidate_s10;
  logic [7:0][27:0] candidate_s11;
  logic             candidate_s9_clk;
  logic             candidate_s10_clk;
  logic             candidate_s11_clk;

  clock_gate u_candidate_s9_gate (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (candidate_s9_clk)
  );

  clock_gate u_candidate_s10_gate (
    .clk         (clk),
    .enable      (stage_valid[9]),
    .test_enable (scan_en),
    .gated_clk   (candidate_s10_clk)
  );

  clock_gate u_candidate_s11_gate (
    .clk         (clk),
    .enable      (stage_valid[10]),
    .test_enable (scan_en),
    .gated_clk   (candidate_s11_clk)
  );

  always_ff @(posedge candidate_s9_clk) begin
    candidate_s9 <= candidate_s8;
  end

  always_ff @(posedge candidate_s10_clk) begin
    candidate_s10 <= candidate_s9;
  end

  always_ff @(posedge candidate_s11_clk) begin
    candidate_s11 <= candidate_s10;
  end

  // ===========================================================================
  // Stage 12: select on the decision
  // ===========================================================================

  logic [4:0]   energy_shift;
  logic [223:0] estimate_s12;
  logic [4:0]   energy_shift_s12;
  logic [3:0]   count_s12;
  logic         estimate_valid_s12;

  always_comb begin
    energy_shift = 5'd0;
    for (int b = 1; b < 18; b++) begin
      if (energy_s11[b]) begin
        energy_shift = 5'(b);
      end
    end
  end

  logic select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (stage_valid[11] && write_back_s11),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (confirmed_s11) begin
      estimate_s12     <= candidate_s11;
      energy_shift_s12 <= energy_shift;
    end else begin
      estimate_s12     <= estimates_s11;
      energy_shift_s12 <= energy_shift_s11;
    end
    count_s12          <= count_s11;
    estimate_valid_s12 <= estimate_valid_s11;
  end

  // ===========================================================================
  // Stage 13: write word
  // ===========================================================================

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage_valid[12]),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word_s13 <= {energy_shift_s12, estimate_valid_s12, count_s12, estimate_s12};
  end

endmodule
