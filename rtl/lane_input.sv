// -----------------------------------------------------------------------------
// lane_input.sv -- antenna lane pin register and transport stages
// -----------------------------------------------------------------------------

module lane_input (
  input  logic        clk,
  input  logic        rst,

  // Pins
  input  logic        pin_valid,
  input  logic [11:0] pin_tag,
  input  logic [19:0] pin_bin,

  // Toward the aligner
  output logic        valid,
  output logic        start,
  output logic [11:0] tag,
  output logic [19:0] bin
);

  // Pin register
  logic        pin_valid_q;
  logic [11:0] pin_tag_q;
  logic [19:0] pin_bin_q;

  always_ff @(posedge clk) begin
    pin_valid_q <= pin_valid;
    pin_tag_q   <= pin_tag;
    pin_bin_q   <= pin_bin;
  end

  // Transport stages
  logic        transport_valid;
  logic [11:0] transport_tag;
  logic [19:0] transport_bin;

  // A start bin follows no valid bin or breaks the tag sequence. It is
  // judged here against the bin ahead of it, a stage early for timing.
  logic [11:0] expected_tag;
  logic        start_next;

  assign start_next = transport_valid && (!valid || transport_tag != expected_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
      valid           <= 1'b0;
      start           <= 1'b0;
    end else begin
      transport_valid <= pin_valid_q;
      valid           <= transport_valid;
      start           <= start_next;
    end
  end

  always_ff @(posedge clk) begin
    transport_tag <= pin_tag_q;
    transport_bin <= pin_bin_q;
    tag           <= transport_tag;
    bin           <= transport_bin;
    expected_tag  <= transport_tag + 12'd1;
  end

endmodule
