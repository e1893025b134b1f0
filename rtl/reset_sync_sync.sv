// -----------------------------------------------------------------------------
// reset_sync_sync.sv -- reset synchronizer, synchronous assertion
// -----------------------------------------------------------------------------

module reset_sync_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta   <= rst_n_in;
    stable <= meta;
  end

  // Scan bypass: the pin drives the reset net directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule
