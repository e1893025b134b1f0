// -----------------------------------------------------------------------------
// link_rx.sv -- packet input registers and ready control
// -----------------------------------------------------------------------------

module link_rx #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready_clear_n,
  input  logic        core_ready,

  // Packet port
  input  logic [63:0] pkt_data,
  input  logic        pkt_valid,
  output logic        pkt_ready,

  // Packet FIFO write side
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  input  logic [2:0]  fifo_used
);

  // Port registers
  logic [63:0] data_port;
  logic        valid_port;
  logic        ready_sampled;

  always_ff @(posedge clk) begin
    data_port  <= pkt_data;
    valid_port <= pkt_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= pkt_ready;
    end
  end

  assign fifo_valid = valid_port & ready_sampled;
  assign fifo_data  = data_port;

  // Core state
  logic core_ready_synced;

  sync_2ff #(.WIDTH(1)) u_sync_core_ready (
    .clk (clk),
    .rst (rst),
    .d   (core_ready),
    .q   (core_ready_synced)
  );

  // Ready control
  // pkt_ready is raised only when the FIFO has room for the word in the port
  // register and for one more accepted at the next edge, because pkt_valid
  // reaches no logic before its port register.
  logic [2:0] used_next;
  logic [2:0] used_claimed;
  logic       ready_next;

  assign used_next    = fifo_used + {2'b00, fifo_valid};
  assign used_claimed = used_next + {2'b00, pkt_ready};
  assign ready_next   = !rst && core_ready_synced && (used_claimed < FIFO_DEPTH[2:0]);

  // Asynchronous clear so that no word is accepted at the first edge of a reset
  always_ff @(posedge clk or negedge ready_clear_n) begin
    if (!ready_clear_n) begin
      pkt_ready <= 1'b0;
    end else begin
      pkt_ready <= ready_next;
    end
  end

endmodule
