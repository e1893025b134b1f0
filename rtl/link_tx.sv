// -----------------------------------------------------------------------------
// link_tx.sv -- report output stage
// -----------------------------------------------------------------------------

module link_tx (
  input  logic         clk,
  input  logic         clear_n,
  input  logic         scan_en,

  // Report FIFO read side
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  output logic         fifo_pop,

  // Report port
  output logic [127:0] rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready
);

  logic data_clk;

  // Load only into an empty stage
  // The stage refills in the cycle after a transfer, so rpt_ready drives the
  // valid flop alone and reaches no other logic.
  assign fifo_pop = fifo_valid & !rpt_valid;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rpt_data <= fifo_data;
  end

  // Cleared by the link reset only, so a core reset never withdraws a report
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      rpt_valid <= 1'b0;
    end else if (rpt_valid) begin
      rpt_valid <= !rpt_ready;
    end else begin
      rpt_valid <= fifo_valid;
    end
  end

endmodule
