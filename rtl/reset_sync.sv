// -----------------------------------------------------------------------------
// reset_sync.sv -- reset synchronizer, asynchronous assertion
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // Scan bypass: the pin drives the reset net directly in test mode. It is
  // built from kit cells because synthesis turns a plain multiplexer into a
  // glitch-free one whose extra term passes the pin with test_mode low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (stable),
    .Y  (rst_n_out)
  );

endmodule
