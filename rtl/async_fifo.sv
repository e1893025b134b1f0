// -----------------------------------------------------------------------------
// async_fifo.sv -- clock-crossing FIFO with Gray-coded pointers
// -----------------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH      = 64,
  parameter int ADDR_WIDTH = 2
) (
  input  logic                  scan_en,

  // Write side
  input  logic                  write_clk,
  input  logic                  write_rst,
  input  logic                  write_far_rst,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_ready,
  output logic [ADDR_WIDTH:0]   write_used,

  // Read side
  input  logic                  read_clk,
  input  logic                  read_rst,
  input  logic                  read_far_rst,
  input  logic                  read_pop,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  // Each side is cleared by its own reset and by the copy of the other side's
  // reset. Only that copy blocks the handshake: it can arrive together with a
  // pointer already cleared on the other side, while traffic during the own
  // reset is discarded by the pointer reset anyway.
  logic write_clear;
  logic read_clear;

  assign write_clear = write_rst | write_far_rst;
  assign read_clear  = read_rst | read_far_rst;

  function automatic logic [ADDR_WIDTH:0] gray_to_binary(input logic [ADDR_WIDTH:0] gray);
    logic [ADDR_WIDTH:0] binary;
    binary[ADDR_WIDTH] = gray[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  logic                  push;
  logic [ADDR_WIDTH:0]   write_binary;
  logic [ADDR_WIDTH:0]   write_binary_next;
  logic [ADDR_WIDTH:0]   write_gray;
  logic [ADDR_WIDTH:0]   read_gray;
  logic [ADDR_WIDTH:0]   read_gray_synced;
  logic [ADDR_WIDTH:0]   read_binary_synced;

  assign push              = write_valid & write_ready;
  assign write_binary_next = write_binary + {{ADDR_WIDTH{1'b0}}, push};

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(ADDR_WIDTH + 1)) u_sync_read_pointer (
    .clk (write_clk),
    .rst (write_clear),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign read_binary_synced = gray_to_binary(read_gray_synced);
  assign write_used         = write_binary - read_binary_synced;
  assign write_ready        = !write_far_rst && (write_used != DEPTH[ADDR_WIDTH:0]);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign entry_enable = push && (write_binary[ADDR_WIDTH-1:0] == i);

    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------

  logic                  pop;
  logic [ADDR_WIDTH:0]   read_binary;
  logic [ADDR_WIDTH:0]   read_binary_next;
  logic [ADDR_WIDTH:0]   write_gray_synced;

  sync_2ff #(.WIDTH(ADDR_WIDTH + 1)) u_sync_write_pointer (
    .clk (read_clk),
    .rst (read_clear),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_valid       = !read_far_rst && (read_gray != write_gray_synced);
  assign pop              = read_pop & read_valid;
  assign read_binary_next = read_binary + {{ADDR_WIDTH{1'b0}}, pop};
  assign read_data        = entries[read_binary[ADDR_WIDTH-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
