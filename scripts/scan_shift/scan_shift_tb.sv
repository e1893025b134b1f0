// -----------------------------------------------------------------------------
// scan_shift_tb.sv -- shift of a pseudo-random stream through every chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int LENGTH_0   = 0,
  parameter int LENGTH_1   = 0,
  parameter int LENGTH_2   = 0,
  parameter int LENGTH_3   = 0,
  parameter int LENGTH_4   = 0,
  parameter int LENGTH_5   = 0,
  parameter int LENGTH_6   = 0,
  parameter int LENGTH_7   = 0,
  parameter int INVERT     = 0,
  parameter int EXTRA_BITS = 64,
  parameter int SEED       = 1
);

  localparam int CHAINS     = 8;
  localparam int LINK_CHAIN = 7;

  function automatic int chain_length(input int chain);
    case (chain)
      0:       return LENGTH_0;
      1:       return LENGTH_1;
      2:       return LENGTH_2;
      3:       return LENGTH_3;
      4:       return LENGTH_4;
      5:       return LENGTH_5;
      6:       return LENGTH_6;
      default: return LENGTH_7;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and static inputs
  // ---------------------------------------------------------------------------
  // Both clocks shift at 100 MHz from their own ports, the link clock offset
  // by a quarter period. They start high so that the first edge is a falling
  // one, which opens the clock gates' latches before any rising edge.

  logic clk_core = 1'b1;
  logic clk_link = 1'b1;

  always #5.0 clk_core = ~clk_core;

  initial begin
    #2.5;
    forever #5.0 clk_link = ~clk_link;
  end

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  saida_pdet u_dut (
    .ant0_bin   ('0),
    .ant0_tag   ('0),
    .ant0_valid (1'b0),
    .ant1_bin   ('0),
    .ant1_tag   ('0),
    .ant1_valid (1'b0),
    .ant2_bin   ('0),
    .ant2_tag   ('0),
    .ant2_valid (1'b0),
    .ant3_bin   ('0),
    .ant3_tag   ('0),
    .ant3_valid (1'b0),
    .ant4_bin   ('0),
    .ant4_tag   ('0),
    .ant4_valid (1'b0),
    .ant5_bin   ('0),
    .ant5_tag   ('0),
    .ant5_valid (1'b0),
    .ant6_bin   ('0),
    .ant6_tag   ('0),
    .ant6_valid (1'b0),
    .ant7_bin   ('0),
    .ant7_tag   ('0),
    .ant7_valid (1'b0),
    .pkt_data   ('0),
    .pkt_valid  (1'b0),
    .pkt_ready  (),
    .rpt_data   (),
    .rpt_valid  (),
    .rpt_ready  (1'b0),
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (1'b1),
    .rst_link_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------
  // A new bit goes onto scan_in at every falling edge. After rising edge n the
  // last flop holds the bit sent before edge n - length, inverted once for
  // every flop on the way. Bit k of INVERT adds the inverters between chain
  // k's ports and its end flops.

  logic [CHAINS-1:0] chain_done = '0;
  int                checked    [CHAINS];
  int                mismatches [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    localparam int LENGTH = chain_length(chain);
    localparam int BITS   = LENGTH + EXTRA_BITS;

    wire         shift_clk = (chain == LINK_CHAIN) ? clk_link : clk_core;
    logic [31:0] pattern   = 32'h9E37_79B9 ^ (SEED * 32'h0101_0101) ^ (chain * 32'h1234_5678);
    logic        sent [BITS];
    int          rising    = 0;
    logic        expected;

    initial begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      if (LENGTH == 0)
        chain_done[chain] = 1'b1;
    end

    always @(posedge shift_clk)
      rising <= rising + 1;

    always @(negedge shift_clk) begin
      if (rising >= LENGTH && rising <= BITS && !chain_done[chain]) begin
        expected = sent[rising - LENGTH] ^ LENGTH[0] ^ INVERT[chain];
        checked[chain] = checked[chain] + 1;
        if (scan_out[chain] !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          if (mismatches[chain] <= 5)
            $display("mismatch: chain %0d after %0d shifts, scan_out %b, expected %b",
                     chain, rising, scan_out[chain], expected);
        end
        if (rising == BITS)
          chain_done[chain] = 1'b1;
      end
      if (rising < BITS) begin
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        sent[rising]   = pattern[0];
        scan_in[chain] = pattern[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  // Time limit
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = (chain_length(chain) > longest) ? chain_length(chain) : longest;
    #((longest + EXTRA_BITS + 10) * 10.0);
    $display("scan shift FAILED: chains still shifting at %0t", $time);
    $finish;
  end

  initial begin
    int failed;
    wait (&chain_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %5d  checked %4d  mismatches %4d",
               chain, chain_length(chain), checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != EXTRA_BITS + 1 || chain_length(chain) == 0)
        failed = 1;
    end
    if (failed)
      $display("scan shift FAILED");
    else
      $display("scan shift passed");
    $finish;
  end

endmodule
