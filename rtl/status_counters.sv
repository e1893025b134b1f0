// -----------------------------------------------------------------------------
// status_counters.sv -- event counters and status report word
// -----------------------------------------------------------------------------

module status_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Events
  input  logic         issue_event,
  input  logic         overflow_event,
  input  logic         mismatch_event,
  input  logic         hold_event,
  input  logic         dropped_event,

  // Status report
  input  logic         status_request,
  input  logic         status_done,
  output logic         status_valid,
  output logic [127:0] status_report
);

  localparam logic [3:0]  REPORT_STATUS = 4'd2;
  localparam logic [15:0] COUNT_LIMIT   = 16'hffff;

  // Event registers
  logic issue;
  logic overflow;
  logic mismatch;
  logic hold;
  logic dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue    <= 1'b0;
      overflow <= 1'b0;
      mismatch <= 1'b0;
      hold     <= 1'b0;
      dropped  <= 1'b0;
    end else begin
      issue    <= issue_event;
      overflow <= overflow_event;
      mismatch <= mismatch_event;
      hold     <= hold_event;
      dropped  <= dropped_event;
    end
  end

  // Counters
  logic [31:0] bins_count;
  logic [15:0] overflow_count;
  logic [15:0] mismatch_count;
  logic [15:0] hold_count;
  logic [15:0] dropped_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      bins_count     <= '0;
      overflow_count <= '0;
      mismatch_count <= '0;
      hold_count     <= '0;
      dropped_count  <= '0;
    end else begin
      if (issue) begin
        bins_count <= bins_count + 32'd1;
      end
      if (overflow && overflow_count != COUNT_LIMIT) begin
        overflow_count <= overflow_count + 16'd1;
      end
      if (mismatch && mismatch_count != COUNT_LIMIT) begin
        mismatch_count <= mismatch_count + 16'd1;
      end
      if (hold && hold_count != COUNT_LIMIT) begin
        hold_count <= hold_count + 16'd1;
      end
      if (dropped && dropped_count != COUNT_LIMIT) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // Snapshot at the request
  logic        snapshot_clk;
  logic [95:0] snapshot;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (status_request),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {bins_count, overflow_count, mismatch_count, hold_count, dropped_count};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
    end else if (status_request) begin
      status_valid <= 1'b1;
    end else if (status_done) begin
      status_valid <= 1'b0;
    end
  end

  assign status_report = {REPORT_STATUS, 28'd0, snapshot};

endmodule
