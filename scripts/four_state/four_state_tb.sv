// -----------------------------------------------------------------------------
// four_state_tb.sv -- known control outputs after reset, from X
// -----------------------------------------------------------------------------

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD  = 0.909;
  localparam real LINK_PERIOD  = 1.6;
  localparam real RESET_LENGTH = 14.0;
  localparam real RESET_ACTED  = 2.0;
  localparam int  REPORT_LIMIT = 8;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;

  initial begin
    #0.211;
    forever begin
      clk_core = 1'b1;
      #0.455;
      clk_core = 1'b0;
      #(CORE_PERIOD - 0.455);
    end
  end

  initial begin
    #0.537;
    forever begin
      clk_link = 1'b1;
      #(LINK_PERIOD / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Every input is driven to a known value from time 0. Registers and memories
  // of the design start unknown.

  logic [19:0]  ant_bin    [8];
  logic [11:0]  ant_tag    [8];
  logic         ant_valid  [8];
  logic [63:0]  pkt_data   = '0;
  logic         pkt_valid  = 1'b0;
  logic         pkt_ready;
  logic [127:0] rpt_data;
  logic         rpt_valid;
  logic         rpt_ready  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_link_n = 1'b0;
  logic [7:0]   scan_out;

  initial
    for (int l = 0; l < 8; l++) begin
      ant_bin[l]   = '0;
      ant_tag[l]   = '0;
      ant_valid[l] = 1'b0;
    end

  saida_pdet dut (
    .ant0_bin   (ant_bin[0]),
    .ant0_tag   (ant_tag[0]),
    .ant0_valid (ant_valid[0]),
    .ant1_bin   (ant_bin[1]),
    .ant1_tag   (ant_tag[1]),
    .ant1_valid (ant_valid[1]),
    .ant2_bin   (ant_bin[2]),
    .ant2_tag   (ant_tag[2]),
    .ant2_valid (ant_valid[2]),
    .ant3_bin   (ant_bin[3]),
    .ant3_tag   (ant_tag[3]),
    .ant3_valid (ant_valid[3]),
    .ant4_bin   (ant_bin[4]),
    .ant4_tag   (ant_tag[4]),
    .ant4_valid (ant_valid[4]),
    .ant5_bin   (ant_bin[5]),
    .ant5_tag   (ant_tag[5]),
    .ant5_valid (ant_valid[5]),
    .ant6_bin   (ant_bin[6]),
    .ant6_tag   (ant_tag[6]),
    .ant6_valid (ant_valid[6]),
    .ant7_bin   (ant_bin[7]),
    .ant7_tag   (ant_tag[7]),
    .ant7_valid (ant_valid[7]),
    .pkt_data   (pkt_data),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  // The outputs are sampled every 100 ps, away from the clock edges. Judging
  // starts once both resets have been low for RESET_ACTED, because pkt_ready
  // and rpt_valid are cleared asynchronously.

  bit     judging        = 0;
  longint samples        = 0;
  longint unknown        = 0;
  longint reports_judged = 0;
  longint reports_taken  = 0;
  longint status_reports = 0;
  bit     ready_seen     = 0;

  function automatic void note_unknown(string name, logic [127:0] value);
    unknown++;
    if (unknown <= REPORT_LIMIT)
      $display("unknown %s = %h at %0.3f ns", name, value, $realtime);
  endfunction

  initial begin
    #0.05;
    forever begin
      #0.1;
      if (judging) begin
        samples++;
        if ($isunknown(pkt_ready))
          note_unknown("pkt_ready", 128'(pkt_ready));
        if ($isunknown(rpt_valid))
          note_unknown("rpt_valid", 128'(rpt_valid));
        else if (rpt_valid) begin
          reports_judged++;
          if ($isunknown(rpt_data))
            note_unknown("rpt_data", rpt_data);
        end
        if (pkt_ready === 1'b1)
          ready_seen = 1;
      end
    end
  end

  // Reports are taken in two of every three link cycles
  int ready_phase = 0;

  always @(negedge clk_link) begin
    ready_phase = (ready_phase + 1) % 3;
    rpt_ready   = (ready_phase != 0);
  end

  always @(posedge clk_link)
    if (judging && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      reports_taken++;
      if (rpt_data[127:124] === 4'd2)
        status_reports++;
    end

  // ---------------------------------------------------------------------------
  // Packets and bursts
  // ---------------------------------------------------------------------------

  task automatic send(logic [63:0] word, int timeout_cycles = 2000);
    int waited = 0;
    @(negedge clk_link);
    pkt_data  = word;
    pkt_valid = 1'b1;
    do begin
      @(posedge clk_link);
      waited++;
    end while (pkt_ready !== 1'b1 && waited < timeout_cycles);
    @(negedge clk_link);
    pkt_valid = 1'b0;
  endtask

  task automatic stream_write(int entry);
    logic [63:0] word = '0;
    word[63:60] = 4'd1;
    word[59:54] = 6'(entry);
    word[53:30] = 24'd1;
    word[29:22] = 8'd1;
    word[21:14] = 8'd1;
    word[13:10] = 4'd1;
    word[9:6]   = 4'd6;
    word[5]     = 1'b1;
    send(word);
  endtask

  // Back-to-back bursts of the 64-bin stream at entry 0, lanes 0 to 3 cycles late
  task automatic bursts(int count, int seed);
    int unsigned state = seed;
    int          delay [8] = '{0, 1, 3, 2, 0, 3, 1, 2};
    int          length    = 64 * count;
    for (int c = 0; c < length + 4; c++) begin
      @(negedge clk_core);
      for (int l = 0; l < 8; l++) begin
        int index = c - delay[l];
        if (index >= 0 && index < length) begin
          state        = state * 1103515245 + 12345;
          ant_bin[l]   = 20'(state >> 8);
          ant_tag[l]   = 12'(index % 64);
          ant_valid[l] = 1'b1;
        end else begin
          ant_valid[l] = 1'b0;
        end
      end
    end
  endtask

  task automatic wait_ready(real timeout_ns);
    real start = $realtime;
    while (pkt_ready !== 1'b1 && $realtime - start < timeout_ns)
      @(posedge clk_link);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #(RESET_ACTED);
    judging = 1;
    #(RESET_LENGTH - RESET_ACTED);
    rst_core_n = 1'b1;
    #2.9;
    rst_link_n = 1'b1;
    wait_ready(1000.0);

    stream_write(0);
    send({4'd3, 60'd0});
    bursts(4, 1);
    send({4'd3, 60'd0});

    // Core reset alone in mid-traffic, then the link reset alone
    fork
      bursts(3, 2);
      begin
        #150.0;
        rst_core_n = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
      end
    join
    wait_ready(1000.0);
    stream_write(0);
    fork
      bursts(3, 3);
      begin
        send({4'd3, 60'd0});
        #40.0;
        rst_link_n = 1'b0;
        #(RESET_LENGTH);
        rst_link_n = 1'b1;
      end
    join
    wait_ready(1000.0);
    send({4'd3, 60'd0});
    #400.0;

    $display("samples %0d, samples with a valid report %0d, reports taken %0d, status reports %0d",
             samples, reports_judged, reports_taken, status_reports);
    $display("FIGURE four_state_unknown_samples %0d", unknown);
    $display("FIGURE four_state_reports_taken %0d", reports_taken);
    if (!ready_seen || status_reports == 0) begin
      $display("FAIL the run never accepted a packet or returned a status report");
      $fatal(1, "no traffic");
    end
    if (unknown != 0) begin
      $display("FAIL %0d samples of pkt_ready, rpt_valid or rpt_data were unknown after reset", unknown);
      $fatal(1, "unknown control output");
    end
    $display("PASS pkt_ready, rpt_valid and rpt_data known in all %0d samples after reset", samples);
    $finish;
  end

  // Watchdog
  initial begin
    #20000.0;
    $display("FAIL watchdog: the run did not end");
    $fatal(1, "watchdog");
  end

endmodule
