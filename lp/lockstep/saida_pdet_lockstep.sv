// -----------------------------------------------------------------------------
// saida_pdet_lockstep.sv -- reference and low-power RTL side by side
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

  // ---------------------------------------------------------------------------
  // Both RTLs on the same inputs
  // ---------------------------------------------------------------------------

  logic         reference_pkt_ready;
  logic [127:0] reference_rpt_data;
  logic         reference_rpt_valid;
  logic [7:0]   reference_scan_out;

  logic         candidate_pkt_ready;
  logic [127:0] candidate_rpt_data;
  logic         candidate_rpt_valid;
  logic [7:0]   candidate_scan_out;

  saida_pdet_ref u_reference (
    .*,
    .pkt_ready (reference_pkt_ready),
    .rpt_data  (reference_rpt_data),
    .rpt_valid (reference_rpt_valid),
    .scan_out  (reference_scan_out)
  );

  saida_pdet_lp u_candidate (
    .*,
    .pkt_ready (candidate_pkt_ready),
    .rpt_data  (candidate_rpt_data),
    .rpt_valid (candidate_rpt_valid),
    .scan_out  (candidate_scan_out)
  );

  // The bench drives and judges the candidate
  assign pkt_ready = candidate_pkt_ready;
  assign rpt_data  = candidate_rpt_data;
  assign rpt_valid = candidate_rpt_valid;
  assign scan_out  = candidate_scan_out;

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  localparam int ERROR_LIMIT = 20;

  longint core_edges = 0;
  longint link_edges = 0;
  longint mismatches = 0;

  function automatic void compare(string port, logic [127:0] reference, logic [127:0] candidate);
    if (reference !== candidate) begin
      mismatches++;
      if (mismatches <= ERROR_LIMIT)
        $error("lockstep: %s differs at %0.3f ns: reference %0h, candidate %0h", port, $realtime, reference,
               candidate);
    end
  endfunction

  // Each port is compared at both edges of the clock that launches it. At the
  // rising edge the values are those that the far side captures, and the
  // falling edge also sees an asynchronous clear of pkt_ready or rpt_valid
  // between two rising edges.
  always @(posedge clk_link or negedge clk_link) begin
    link_edges++;
    compare("pkt_ready", reference_pkt_ready, candidate_pkt_ready);
    compare("rpt_valid", reference_rpt_valid, candidate_rpt_valid);
    compare("rpt_data", reference_rpt_data, candidate_rpt_data);
    compare("scan_out[7]", reference_scan_out[7], candidate_scan_out[7]);
  end

  // Scan chains 0 to 6 are on clk_core
  always @(posedge clk_core or negedge clk_core) begin
    core_edges++;
    compare("scan_out[6:0]", reference_scan_out[6:0], candidate_scan_out[6:0]);
  end

  final
    $display("lockstep: compared at %0d clk_core and %0d clk_link edges, %0d mismatches", core_edges, link_edges,
             mismatches);

endmodule
