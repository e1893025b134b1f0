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

  // ---------------------------------------------------------------------------
  // Context words read by the candidate
  // ---------------------------------------------------------------------------

  // Every word that a bank of the candidate returns, in both halves, must hold
  // zero estimates and a zero energy shift when its estimate-valid bit is 0.
  // Pairs 0 to 3 form the west read chain and pairs 4 to 7 the east one.
  context_read_check #(.OUTER_BANK(0), .INNER_BANK(2)) u_pair_0_check (
    .clk          (clk_core),
    .rst          (u_candidate.u_context_engine.u_bank_pair_0.rst),
    .read_enable  (u_candidate.u_context_engine.u_bank_pair_0.read_enable),
    .read_address (u_candidate.u_context_engine.u_bank_pair_0.read_address),
    .read_select  (u_candidate.u_context_engine.u_bank_pair_0.read_select),
    .read_data    (u_candidate.u_context_engine.u_bank_pair_0.read_data)
  );

  context_read_check #(.OUTER_BANK(4), .INNER_BANK(6)) u_pair_1_check (
    .clk          (clk_core),
    .rst          (u_candidate.u_context_engine.u_bank_pair_1.rst),
    .read_enable  (u_candidate.u_context_engine.u_bank_pair_1.read_enable),
    .read_address (u_candidate.u_context_engine.u_bank_pair_1.read_address),
    .read_select  (u_candidate.u_context_engine.u_bank_pair_1.read_select),
    .read_data    (u_candidate.u_context_engine.u_bank_pair_1.read_data)
  );

  context_read_check #(.OUTER_BANK(8), .INNER_BANK(10)) u_pair_2_check (
    .clk          (clk_core),
    .rst          (u_candidate.u_context_engine.u_bank_pair_2.rst),
    .read_enable  (u_candidate.u_context_engine.u_bank_pair_2.read_enable),
    .read_address (u_candidate.u_context_engine.u_bank_pair_2.read_address),
    .read_select  (u_candidate.u_context_engine.u_bank_pair_2.read_select),
    .read_data    (u_candidate.u_context_engine.u_bank_pair_2.read_data)
  );

  context_read_check #(.OUTER_BANK(12), .INNER_BANK(14)) u_pair_3_check (
    .clk          (clk_core),
    .rst          (u_candidate.u_context_engine.u_bank_pair_3.rst),
    .read_enable  (u_candidate.u_context_engine.u_bank_pair_3.read_enable),
    .read_address (u_candidate.u_context_engine.u_bank_pair_3.read_address),
    .read_select  (u_candidate.u_context_engine.u_bank_pair_3.read_select),
    .read_data    (u_candidate.u_context_engine.u_bank_pair_3.read_data)
  );

  context_read_check #(.OUTER_BANK(13), .INNER_BANK(15)) u_pair_4_check (
    .clk          (clk_core),
    .rst          (u_candidate.u_context_engine.u_bank_pair_4.rst),
    .read_enable  (u_candidate.u_context_engine.u_bank_pair_4.read_enable),
    .read_address (u_candidate.u_context_engine.u_bank_pair_4.read_address),
    .read_select  (u_candidate.u_context_engine.u_bank_pair_4.read_select),
    .read_data    (u_candidate.u_context_engine.u_bank_pair_4.read_data)
  );

  context_read_check #(.OUTER_BANK(9), .INNER_BANK(11)) u_pair_5_check (
    .clk          (clk_core),
    .rst          (u_candidate.u_context_engine.u_bank_pair_5.rst),
    .read_enable  (u_candidate.u_context_engine.u_bank_pair_5.read_enable),
    .read_address (u_candidate.u_context_engine.u_bank_pair_5.read_address),
    .read_select  (u_candidate.u_context_engine.u_bank_pair_5.read_select),
    .read_data    (u_candidate.u_context_engine.u_bank_pair_5.read_data)
  );

  context_read_check #(.OUTER_BANK(5), .INNER_BANK(7)) u_pair_6_check (
    .clk          (clk_core),
    .rst          (u_candidate.u_context_engine.u_bank_pair_6.rst),
    .read_enable  (u_candidate.u_context_engine.u_bank_pair_6.read_enable),
    .read_address (u_candidate.u_context_engine.u_bank_pair_6.read_address),
    .read_select  (u_candidate.u_context_engine.u_bank_pair_6.read_select),
    .read_data    (u_candidate.u_context_engine.u_bank_pair_6.read_data)
  );

  context_read_check #(.OUTER_BANK(1), .INNER_BANK(3)) u_pair_7_check (
    .clk          (clk_core),
    .rst          (u_candidate.u_context_engine.u_bank_pair_7.rst),
    .read_enable  (u_candidate.u_context_engine.u_bank_pair_7.read_enable),
    .read_address (u_candidate.u_context_engine.u_bank_pair_7.read_address),
    .read_select  (u_candidate.u_context_engine.u_bank_pair_7.read_select),
    .read_data    (u_candidate.u_context_engine.u_bank_pair_7.read_data)
  );

  // ---------------------------------------------------------------------------
  // Far sides of the crossing FIFOs
  // ---------------------------------------------------------------------------

  // The link side of the report FIFO and the packet FIFO during a core reset,
  // the core side of both during a link reset
  crossing_block_check #(.NAME("report FIFO link side")) u_report_link_check (
    .clk       (clk_link),
    .own_rst_n (rst_link_n),
    .far_rst_n (rst_core_n),
    .take      (u_candidate.u_report_fifo.pop)
  );

  crossing_block_check #(.NAME("packet FIFO link side")) u_packet_link_check (
    .clk       (clk_link),
    .own_rst_n (rst_link_n),
    .far_rst_n (rst_core_n),
    .take      (u_candidate.u_packet_fifo.push)
  );

  crossing_block_check #(.NAME("report FIFO core side")) u_report_core_check (
    .clk       (clk_core),
    .own_rst_n (rst_core_n),
    .far_rst_n (rst_link_n),
    .take      (u_candidate.u_report_fifo.push)
  );

  crossing_block_check #(.NAME("packet FIFO core side")) u_packet_core_check (
    .clk       (clk_core),
    .own_rst_n (rst_core_n),
    .far_rst_n (rst_link_n),
    .take      (u_candidate.u_packet_fifo.pop)
  );

  final begin
    longint requested;
    longint checked;
    longint stale;
    longint in_flight;

    requested = u_pair_0_check.requested + u_pair_1_check.requested + u_pair_2_check.requested
              + u_pair_3_check.requested + u_pair_4_check.requested + u_pair_5_check.requested
              + u_pair_6_check.requested + u_pair_7_check.requested;
    checked   = u_pair_0_check.checked + u_pair_1_check.checked + u_pair_2_check.checked
              + u_pair_3_check.checked + u_pair_4_check.checked + u_pair_5_check.checked
              + u_pair_6_check.checked + u_pair_7_check.checked;
    stale     = u_pair_0_check.stale + u_pair_1_check.stale + u_pair_2_check.stale + u_pair_3_check.stale
              + u_pair_4_check.stale + u_pair_5_check.stale + u_pair_6_check.stale + u_pair_7_check.stale;
    in_flight = u_pair_0_check.in_flight() + u_pair_1_check.in_flight() + u_pair_2_check.in_flight()
              + u_pair_3_check.in_flight() + u_pair_4_check.in_flight() + u_pair_5_check.in_flight()
              + u_pair_6_check.in_flight() + u_pair_7_check.in_flight();

    // A read that the checks did not see leaves the invariant unchecked
    if (requested > 0 && checked == 0)
      $error("invariant: %0d context reads requested and none checked", requested);
    else if (checked + in_flight != requested)
      $error("invariant: %0d context reads requested, %0d checked and %0d in flight", requested, checked,
             in_flight);

    $display("lockstep: compared at %0d clk_core and %0d clk_link edges, %0d mismatches", core_edges, link_edges,
             mismatches);
    $display("lockstep: %0d context reads checked of %0d requested, %0d with stale estimates", checked, requested,
             stale);
    $display("lockstep: far sides checked over %0d core and %0d link resets, %0d blocked edges, %0d entries taken",
             u_report_link_check.resets, u_report_core_check.resets,
             u_report_link_check.blocked + u_packet_link_check.blocked + u_report_core_check.blocked
             + u_packet_core_check.blocked,
             u_report_link_check.taken + u_packet_link_check.taken + u_report_core_check.taken
             + u_packet_core_check.taken);
  end

endmodule
