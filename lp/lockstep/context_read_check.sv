// -----------------------------------------------------------------------------
// context_read_check.sv -- stale estimates in one bank pair's reads
// -----------------------------------------------------------------------------

module context_read_check #(
  parameter int OUTER_BANK = 0,
  parameter int INNER_BANK = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        read_enable,
  input  logic [7:0]        read_address,
  input  logic [1:0]        read_select,
  input  logic [1:0][255:0] read_data
);

  // Context word fields
  localparam int VALID_BIT  = 228;
  localparam int SHIFT_HIGH = 233;
  localparam int SHIFT_LOW  = 229;

  localparam int ERROR_LIMIT = 20;

  longint requested = 0;
  longint checked   = 0;
  longint stale     = 0;

  logic [1:0][7:0] address;

  function automatic int bank_of(int side);
    return (side == 0) ? OUTER_BANK : INNER_BANK;
  endfunction

  // A read taken at one edge returns its word while read_select is high, so
  // the word is judged at the next edge, where the center captures it. The
  // address is kept from the request edge because the sequencer moves on. An
  // unknown estimate-valid bit fails as well.
  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (read_select[side] === 1'b1) begin
        logic [255:0] word;
        logic [11:0]  tag;
        word = read_data[side];
        tag  = {address[side], 4'(bank_of(side))};
        checked++;
        if (word[VALID_BIT] !== 1'b1 && (word[VALID_BIT] !== 1'b0 || word[223:0] !== '0
                                         || word[SHIFT_HIGH:SHIFT_LOW] !== '0)) begin
          stale++;
          if (stale <= ERROR_LIMIT)
            $error("invariant: context %03h read at %0.3f ns with estimate-valid %b holds estimates %0h and energy shift %0h",
                   tag, $realtime, word[VALID_BIT], word[223:0], word[SHIFT_HIGH:SHIFT_LOW]);
        end
      end

      if (rst === 1'b0 && read_enable[side] === 1'b1) begin
        requested++;
        address[side] <= read_address;
      end
    end
  end

  // Reads requested at the last edge and not yet returned
  function automatic int in_flight();
    return int'(read_select[0] === 1'b1) + int'(read_select[1] === 1'b1);
  endfunction

endmodule
