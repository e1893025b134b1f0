// -----------------------------------------------------------------------------
// context_pipe.sv -- center read register and bins and contexts in flight
// -----------------------------------------------------------------------------

module context_pipe (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [10:0]   stage_valid,
  input  logic          east_select,

  input  logic [159:0]  issue_bins,
  input  logic [233:0]  west_chain,
  input  logic [233:0]  east_chain,

  output logic [159:0]  bins_s2,
  output logic [159:0]  bins_s3,
  output logic [159:0]  bins_s7,

  // context fields: estimates [223:0], count [227:224], valid [228], shift [233:229]
  output logic [223:0]  estimates_s2,
  output logic          estimate_valid_s2,
  output logic [223:0]  estimates_s7,
  output logic          estimate_valid_s7,
  output logic [4:0]    energy_shift_s7,
  output logic          estimate_valid_s8,
  output logic [3:0]    count_s8,
  output logic [223:0]  estimates_s11,
  output logic [4:0]    energy_shift_s11
);

  logic [233:0] context_s2;
  logic [233:0] context_s7;
  logic [233:0] context_s8;

  logic [159:0] bins_s1;
  logic [159:0] bins_s4;
  logic [159:0] bins_s5;
  logic [159:0] bins_s6;
  logic [233:0] context_s3;
  logic [233:0] context_s4;
  logic [233:0] context_s5;
  logic [233:0] context_s6;
  logic [233:0] context_s9;
  logic [233:0] context_s10;

  // Center register, the end of both read chains
  logic center_clk;

  clock_gate u_center_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (center_clk)
  );

  always_ff @(posedge center_clk) begin
    context_s2 <= east_select ? east_chain : west_chain;
  end

  // Bins, stages 1 to 7
  logic [7:1] bins_clk;

  for (genvar s = 1; s <= 7; s++) begin : g_bins_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s - 1]),
      .test_enable (scan_en),
      .gated_clk   (bins_clk[s])
    );
  end

  always_ff @(posedge bins_clk[1]) bins_s1 <= issue_bins;
  always_ff @(posedge bins_clk[2]) bins_s2 <= bins_s1;
  always_ff @(posedge bins_clk[3]) bins_s3 <= bins_s2;
  always_ff @(posedge bins_clk[4]) bins_s4 <= bins_s3;
  always_ff @(posedge bins_clk[5]) bins_s5 <= bins_s4;
  always_ff @(posedge bins_clk[6]) bins_s6 <= bins_s5;
  always_ff @(posedge bins_clk[7]) bins_s7 <= bins_s6;

  // Context fields, stages 3 to 11
  logic [11:3] context_clk;

  for (genvar s = 3; s <= 11; s++) begin : g_context_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s - 1]),
      .test_enable (scan_en),
      .gated_clk   (context_clk[s])
    );
  end

  always_ff @(posedge context_clk[3])  context_s3  <= context_s2;
  always_ff @(posedge context_clk[4])  context_s4  <= context_s3;
  always_ff @(posedge context_clk[5])  context_s5  <= context_s4;
  always_ff @(posedge context_clk[6])  context_s6  <= context_s5;
  always_ff @(posedge context_clk[7])  context_s7  <= context_s6;
  always_ff @(posedge context_clk[8])  context_s8  <= context_s7;
  always_ff @(posedge context_clk[9])  context_s9  <= context_s8;
  always_ff @(posedge context_clk[10]) context_s10 <= context_s9;
  always_ff @(posedge context_clk[11]) begin
    estimates_s11    <= context_s10[223:0];
    energy_shift_s11 <= context_s10[233:229];
  end

  assign estimates_s2      = context_s2[223:0];
  assign estimate_valid_s2 = context_s2[228];
  assign estimates_s7      = context_s7[223:0];
  assign estimate_valid_s7 = context_s7[228];
  assign energy_shift_s7   = context_s7[233:229];
  assign estimate_valid_s8 = context_s8[228];
  assign count_s8          = context_s8[227:224];

endmodule
