// -----------------------------------------------------------------------------
// crossing_block_check.sv -- far side of one FIFO during a reset
// -----------------------------------------------------------------------------

module crossing_block_check #(
  parameter string NAME = "fifo"
) (
  input  logic clk,
  input  logic own_rst_n,
  input  logic far_rst_n,
  input  logic take
);

  localparam int ERROR_LIMIT = 20;

  longint resets  = 0;
  longint blocked = 0;
  longint taken   = 0;

  logic low_before = 1'b0;

  // From the second edge of this clock after the other domain's reset port
  // falls, and while it stays low, this side must take nothing. The first
  // edge may still take an entry. Only a reset of the other domain alone is
  // judged, with this side's own reset port high.
  always @(posedge clk) begin
    if (far_rst_n === 1'b0 && own_rst_n === 1'b1) begin
      if (!low_before)
        resets++;
      if (low_before) begin
        blocked++;
        if (take !== 1'b0) begin
          taken++;
          if (taken <= ERROR_LIMIT)
            $error("crossing: %s takes an entry at %0.3f ns with the other domain's reset low since the edge before",
                   NAME, $realtime);
        end
      end
    end
    low_before <= far_rst_n === 1'b0 && own_rst_n === 1'b1;
  end

endmodule
