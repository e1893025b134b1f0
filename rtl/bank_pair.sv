// -----------------------------------------------------------------------------
// bank_pair.sv -- two context banks, address select and read chain stage
// -----------------------------------------------------------------------------

module bank_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // read request, one enable per bank
  input  logic [1:0]   read_enable,
  input  logic [7:0]   read_address,

  // write leg of the half
  input  logic [1:0]   write_enable,
  input  logic [7:0]   write_address,
  input  logic [233:0] write_data,

  // read chain toward the center
  input  logic [233:0] chain_in,
  output logic [233:0] chain_out
);

  logic [1:0]         read_select;
  logic [1:0][255:0]  read_data;

  // Banks, outer (index 0) and inner (index 1)
  context_bank u_bank_outer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (read_enable[0] | write_enable[0]),
    .we      (write_enable[0]),
    .addr    (read_enable[0] ? read_address : write_address),
    .wdata   ({22'd0, write_data}),
    .rdata   (read_data[0])
  );

  context_bank u_bank_inner (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (read_enable[1] | write_enable[1]),
    .we      (write_enable[1]),
    .addr    (read_enable[1] ? read_address : write_address),
    .wdata   ({22'd0, write_data}),
    .rdata   (read_data[1])
  );

  // Read select, one cycle behind the request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
    end else begin
      read_select <= read_enable;
    end
  end

  // Chain stage: an idle pair passes the chain on, so one AND-OR level per pair.
  // Bits 255:234 of a context word are always zero and are not carried.
  assign chain_out = chain_in
                   | ({234{read_select[0]}} & read_data[0][233:0])
                   | ({234{read_select[1]}} & read_data[1][233:0]);

endmodule
