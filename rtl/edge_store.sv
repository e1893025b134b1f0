// -----------------------------------------------------------------------------
// edge_store.sv -- last-bin metric of each stream for the first-bin test
// -----------------------------------------------------------------------------

module edge_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [5:0]  write_entry,
  input  logic [23:0] write_metric,
  output logic        write_blocked,

  input  logic        invalidate,
  input  logic [5:0]  invalidate_entry,

  input  logic [5:0]  read_entry,
  output logic [23:0] read_metric,
  output logic        read_valid
);

  logic [63:0]        entry_valid;
  logic [63:0][23:0]  entry_metric;

  // Invalidations of the last ten cycles
  logic [9:0]         history_valid;
  logic [9:0][5:0]    history_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[8:0], invalidate};
    end
  end

  always_ff @(posedge clk) begin
    history_entry <= {history_entry[8:0], invalidate_entry};
  end

  // The last bin writes 11 cycles after its issue. An invalidation that took
  // effect since the issue is newer and must stay.
  always_comb begin
    write_blocked = 1'b0;
    for (int j = 0; j < 10; j++) begin
      if (history_valid[j] && (history_entry[j] == write_entry)) begin
        write_blocked = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      if (write_valid && !write_blocked) begin
        entry_valid[write_entry] <= 1'b1;
      end
      if (invalidate) begin
        entry_valid[invalidate_entry] <= 1'b0;
      end
    end
  end

  // Metric words, one clock gate each
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic        entry_clk;
    logic [23:0] metric;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_entry == 6'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      metric <= write_metric;
    end

    assign entry_metric[e] = metric;
  end

  assign read_metric = entry_metric[read_entry];
  assign read_valid  = entry_valid[read_entry];

endmodule
