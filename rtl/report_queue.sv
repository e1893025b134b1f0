// -----------------------------------------------------------------------------
// report_queue.sv -- 64-report buffer and its drain into the link
// -----------------------------------------------------------------------------

module report_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Detection reports
  input  logic         det_valid,
  input  logic [127:0] det_report,

  // Status reports
  input  logic         status_valid,
  input  logic [127:0] status_report,
  output logic         status_done,

  output logic         dropped_event,

  // Report FIFO write side
  output logic         fifo_valid,
  output logic [127:0] fifo_data,
  input  logic         fifo_ready
);

  localparam logic [6:0] CAPACITY = 7'd64;

  // Buffer state
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;
  logic       fetch_pending;
  logic       full;

  assign full = count == CAPACITY;

  // Writes
  // A detection report takes the cycle, and a status report waits for the
  // first cycle without one.
  logic         write_request;
  logic         write_accept;
  logic [127:0] write_report;

  assign write_request = det_valid | status_valid;
  assign write_accept  = write_request & !full;
  assign write_report  = det_valid ? det_report : status_report;
  assign status_done   = status_valid & !det_valid;

  // Drain
  // One fetch is in flight at a time. The entry leaves the buffer only when
  // the FIFO takes it, so a link reset during the fetch keeps the report.
  logic read_request;
  logic fifo_push;

  assign read_request = !write_accept && !fetch_pending && count != 7'd0 && fifo_ready;
  assign fifo_push    = fetch_pending & fifo_ready;

  // Buffer memory
  logic         ram_enable;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  assign ram_enable     = write_accept | read_request;
  assign ram_address    = write_accept ? write_pointer : read_pointer;
  assign ram_write_data = {128'd0, write_report};

  table_ram u_table_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_enable),
    .we      (write_accept),
    .addr    (ram_address),
    .wdata   (ram_write_data),
    .rdata   (ram_read_data)
  );

  assign fifo_valid = fetch_pending;
  assign fifo_data  = ram_read_data[127:0];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      fetch_pending <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (fifo_push) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count         <= count + {6'd0, write_accept} - {6'd0, fifo_push};
      fetch_pending <= read_request;
      dropped_event <= write_request & full;
    end
  end

endmodule
