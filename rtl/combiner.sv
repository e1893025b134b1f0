// -----------------------------------------------------------------------------
// combiner.sv -- maximal-ratio combining of the eight antennas and metric
// -----------------------------------------------------------------------------

module combiner (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [3:2]         stage_valid,

  input  logic [223:0]       estimates_s2,
  input  logic               estimate_valid_s2,
  input  logic [159:0]       bins_s2,
  input  logic [159:0]       bins_s3,
  input  logic               estimate_valid_s7,
  input  logic [4:0]         energy_shift_s7,

  output logic signed [20:0] sum_i_s6,
  output logic signed [20:0] sum_q_s6,
  output logic [23:0]        metric_s8
);

  // ===========================================================================
  // Stage 3: weights
  // ===========================================================================

  function automatic logic signed [7:0] clamp_weight(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      clamp_weight = 8'sd127;
    end else if (value < -9'sd127) begin
      clamp_weight = -8'sd127;
    end else begin
      clamp_weight = value[7:0];
    end
  endfunction

  function automatic logic signed [7:0] round_estimate(input logic signed [13:0] value);
    round_estimate = clamp_weight(9'((15'(value) + 15'sd32) >>> 6));
  endfunction

  function automatic logic signed [7:0] round_bin(input logic signed [9:0] value);
    round_bin = clamp_weight(9'((11'(value) + 11'sd2) >>> 2));
  endfunction

  logic [7:0][15:0]  weight;
  logic [7:0][15:0]  weight_s3;

  for (genvar a = 0; a < 8; a++) begin : g_weight
    assign weight[a][15:8] = estimate_valid_s2 ? round_estimate(estimates_s2[28*a+27 -: 14])
                                               : round_bin(bins_s2[20*a+19 -: 10]);
    assign weight[a][7:0]  = estimate_valid_s2 ? round_estimate(estimates_s2[28*a+13 -: 14])
                                               : round_bin(bins_s2[20*a+9 -: 10]);
  end

  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_s3 <= weight;
  end

  // ===========================================================================
  // Stage 4: conj(w) * x per antenna
  // ===========================================================================

  logic [7:0][17:0] product_i;
  logic [7:0][17:0] product_q;
  logic [7:0][17:0] product_i_s4;
  logic [7:0][17:0] product_q_s4;

  for (genvar a = 0; a < 8; a++) begin : g_product
    logic signed [7:0] weight_i;
    logic signed [7:0] weight_q;
    logic signed [9:0] bin_i;
    logic signed [9:0] bin_q;

    assign weight_i = weight_s3[a][15:8];
    assign weight_q = weight_s3[a][7:0];
    assign bin_i    = bins_s3[20*a+19 -: 10];
    assign bin_q    = bins_s3[20*a+9 -: 10];

    assign product_i[a] = 18'(weight_i * bin_i + weight_q * bin_q);
    assign product_q[a] = 18'(weight_i * bin_q - weight_q * bin_i);
  end

  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i_s4 <= product_i;
    product_q_s4 <= product_q;
  end

  // ===========================================================================
  // Stages 5 and 6: adder tree
  // ===========================================================================

  logic signed [19:0] half_i_s5 [2];
  logic signed [19:0] half_q_s5 [2];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      half_i_s5[g] <= 20'($signed(product_i_s4[4*g]))   + 20'($signed(product_i_s4[4*g+1]))
                    + 20'($signed(product_i_s4[4*g+2])) + 20'($signed(product_i_s4[4*g+3]));
      half_q_s5[g] <= 20'($signed(product_q_s4[4*g]))   + 20'($signed(product_q_s4[4*g+1]))
                    + 20'($signed(product_q_s4[4*g+2])) + 20'($signed(product_q_s4[4*g+3]));
    end
  end

  always_ff @(posedge clk) begin
    sum_i_s6 <= 21'(half_i_s5[0]) + 21'(half_i_s5[1]);
    sum_q_s6 <= 21'(half_q_s5[0]) + 21'(half_q_s5[1]);
  end

  // ===========================================================================
  // Stages 7 and 8: metric
  // ===========================================================================

  logic [39:0]        square_i_s7;
  logic [39:0]        square_q_s7;
  logic [19:0]        energy_sum_s7;

  always_ff @(posedge clk) begin
    square_i_s7   <= 40'(sum_i_s6 * sum_i_s6);
    square_q_s7   <= 40'(sum_q_s6 * sum_q_s6);
    energy_sum_s7 <= sum_i_s6[19:0];
  end

  // In acquisition S.i is a sum of energies and never negative
  logic [40:0] magnitude;
  logic [40:0] scaled;

  assign magnitude = {1'b0, square_i_s7} + {1'b0, square_q_s7};
  assign scaled    = magnitude >> energy_shift_s7;

  always_ff @(posedge clk) begin
    if (!estimate_valid_s7) begin
      metric_s8 <= {4'd0, energy_sum_s7};
    end else if (scaled[40:24] != 17'd0) begin
      metric_s8 <= 24'hff_ffff;
    end else begin
      metric_s8 <= scaled[23:0];
    end
  end

endmodule
