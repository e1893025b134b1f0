// -----------------------------------------------------------------------------
// rmw_bound_tb.sv -- context read to write-back span at the banks
// -----------------------------------------------------------------------------

module rmw_bound_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  SPAN_LIMIT    = 15;
  localparam real CORE_PERIOD   = 0.909;
  localparam real LINK_PERIOD   = 1.6;
  localparam int  TRAIN_BURSTS  = 6;
  localparam int  TRAIN_GAP     = 48;
  localparam int  TRAIN_COUNT   = 3;

  // With +span=N every read to write-back must take exactly N cycles
  int span_expected = 0;
  initial
    if (!$value$plusargs("span=%d", span_expected))
      span_expected = 0;

  // ---------------------------------------------------------------------------
  // Clocks and reset
  // ---------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_link   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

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

  // Counted at the falling edge, so the count is steady at every rising edge
  longint cycle = 0;

  always @(negedge clk_core)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [19:0]  ant_bin   [8];
  logic [11:0]  ant_tag   [8];
  logic         ant_valid [8];
  logic [63:0]  pkt_data  = '0;
  logic         pkt_valid = 1'b0;
  logic         pkt_ready;
  logic [127:0] rpt_data;
  logic         rpt_valid;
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
    .rpt_ready  (1'b1),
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
  // Bank monitor
  // ---------------------------------------------------------------------------
  // Each access is taken at the macro's own gated clock, with the pin values
  // that the macro captures. A write is paired with the last read of the same
  // bank and address.

  bit     swept          = 0;
  longint read_cycle [16][256];
  bit     read_open  [16][256];
  int     span_max       = 0;
  int     span_min       = 1 << 30;
  longint writes_paired  = 0;
  longint writes_lone    = 0;
  longint reads          = 0;
  longint bins_sent      = 0;

  function automatic void bank_access(int bank, logic ce, logic we, logic [7:0] address);
    int span;
    if (ce !== 1'b1)
      return;
    if (we === 1'b0) begin
      read_cycle[bank][address] = cycle;
      read_open[bank][address]  = 1;
      reads++;
    end else if (read_open[bank][address]) begin
      span = int'(cycle - read_cycle[bank][address]) + 1;
      read_open[bank][address] = 0;
      writes_paired++;
      if (span > span_max)
        span_max = span;
      if (span < span_min)
        span_min = span;
      if (span > SPAN_LIMIT && writes_paired - 1 < 4)
        $display("bank %0d address %0d: read at cycle %0d, write at %0d, span %0d",
                 bank, address, read_cycle[bank][address], cycle, span);
    end else if (swept) begin
      writes_lone++;
    end
  endfunction

  `define BANK_MONITOR(index, ram) \
    always @(posedge ram.clk) bank_access(index, ram.ce_in, ram.we_in, ram.addr_in);

  `BANK_MONITOR(0,  dut.u_context_engine.u_bank_pair_0.u_bank_outer.u_ram)
  `BANK_MONITOR(1,  dut.u_context_engine.u_bank_pair_0.u_bank_inner.u_ram)
  `BANK_MONITOR(2,  dut.u_context_engine.u_bank_pair_1.u_bank_outer.u_ram)
  `BANK_MONITOR(3,  dut.u_context_engine.u_bank_pair_1.u_bank_inner.u_ram)
  `BANK_MONITOR(4,  dut.u_context_engine.u_bank_pair_2.u_bank_outer.u_ram)
  `BANK_MONITOR(5,  dut.u_context_engine.u_bank_pair_2.u_bank_inner.u_ram)
  `BANK_MONITOR(6,  dut.u_context_engine.u_bank_pair_3.u_bank_outer.u_ram)
  `BANK_MONITOR(7,  dut.u_context_engine.u_bank_pair_3.u_bank_inner.u_ram)
  `BANK_MONITOR(8,  dut.u_context_engine.u_bank_pair_4.u_bank_outer.u_ram)
  `BANK_MONITOR(9,  dut.u_context_engine.u_bank_pair_4.u_bank_inner.u_ram)
  `BANK_MONITOR(10, dut.u_context_engine.u_bank_pair_5.u_bank_outer.u_ram)
  `BANK_MONITOR(11, dut.u_context_engine.u_bank_pair_5.u_bank_inner.u_ram)
  `BANK_MONITOR(12, dut.u_context_engine.u_bank_pair_6.u_bank_outer.u_ram)
  `BANK_MONITOR(13, dut.u_context_engine.u_bank_pair_6.u_bank_inner.u_ram)
  `BANK_MONITOR(14, dut.u_context_engine.u_bank_pair_7.u_bank_outer.u_ram)
  `BANK_MONITOR(15, dut.u_context_engine.u_bank_pair_7.u_bank_inner.u_ram)

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------

  task automatic send(logic [63:0] word);
    @(negedge clk_link);
    pkt_data  = word;
    pkt_valid = 1'b1;
    do
      @(posedge clk_link);
    while (pkt_ready !== 1'b1);
    @(negedge clk_link);
    pkt_valid = 1'b0;
  endtask

  // Every bin of an enabled entry is written back
  task automatic stream_write(int entry, int bits);
    logic [63:0] word = '0;
    word[63:60] = 4'd1;
    word[59:54] = 6'(entry);
    word[53:30] = 24'd1;
    word[29:22] = 8'd1;
    word[21:14] = 8'd1;
    word[13:10] = 4'd1;
    word[9:6]   = 4'(bits);
    word[5]     = 1'b1;
    send(word);
  endtask

  // A status report marks that every earlier packet has taken effect
  task automatic settle(int timeout_cycles);
    longint start = cycle;
    send({4'd3, 60'd0});
    forever begin
      @(posedge clk_link);
      if (rpt_valid === 1'b1 && rpt_data[127:124] == 4'd2)
        break;
      if (cycle - start > timeout_cycles) begin
        $display("FAIL no status report within %0d cycles", timeout_cycles);
        $fatal(1, "status report missing");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bursts
  // ---------------------------------------------------------------------------
  // A train is a run of back-to-back bursts over the streams, with one delay
  // per lane for the whole train.

  int stream_first [3] = '{0, 128, 512};
  int stream_bits  [3] = '{6, 7, 8};

  task automatic run_train(int seed);
    int unsigned state = seed;
    int          delay [8];
    int          tags  [$];
    int          length;

    for (int b = 0; b < TRAIN_BURSTS; b++) begin
      int s = (b + seed) % 3;
      for (int t = 0; t < (1 << stream_bits[s]); t++)
        tags.push_back(stream_first[s] + t);
    end

    for (int l = 0; l < 8; l++) begin
      state   = state * 1103515245 + 12345;
      delay[l] = (l == 0) ? 0 : int'((state >> 16) % 9);
    end

    length = tags.size();
    for (int c = 0; c < length + 8; c++) begin
      @(negedge clk_core);
      for (int l = 0; l < 8; l++) begin
        int index = c - delay[l];
        if (index >= 0 && index < length) begin
          state          = state * 1103515245 + 12345;
          ant_bin[l]     = 20'(state >> 8);
          ant_tag[l]     = 12'(tags[index]);
          ant_valid[l]   = 1'b1;
          if (l == 0)
            bins_sent++;
        end else begin
          ant_valid[l] = 1'b0;
        end
      end
    end
    @(negedge clk_core);
    for (int l = 0; l < 8; l++)
      ant_valid[l] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #20.0;
    rst_core_n = 1'b1;
    #2.9;
    rst_link_n = 1'b1;

    wait (pkt_ready === 1'b1);
    swept = 1;

    for (int s = 0; s < 3; s++)
      for (int e = 0; e < (1 << (stream_bits[s] - 6)); e++)
        stream_write((stream_first[s] >> 6) + e, stream_bits[s]);
    settle(4000);

    for (int train = 0; train < TRAIN_COUNT; train++) begin
      run_train(train + 1);
      repeat (TRAIN_GAP)
        @(negedge clk_core);
    end
    repeat (64)
      @(negedge clk_core);

    $display("bins sent %0d, bank reads %0d, write-backs %0d, shortest span %0d", bins_sent, reads,
             writes_paired, span_min);
    $display("FIGURE rmw_span_cycles %0d", span_max);
    $display("FIGURE rmw_write_backs %0d", writes_paired);
    if (writes_paired == 0) begin
      $display("FAIL no bank write was seen");
      $fatal(1, "no write-back");
    end
    if (writes_lone != 0) begin
      $display("FAIL %0d bank writes after the sweep had no read of their context", writes_lone);
      $fatal(1, "write without read");
    end
    if (span_expected != 0 && (span_min != span_expected || span_max != span_expected)) begin
      $display("FAIL context read to write-back takes %0d to %0d cycles, the cycle table gives %0d", span_min,
               span_max, span_expected);
      $fatal(1, "span differs from the cycle table");
    end
    if (span_max > SPAN_LIMIT) begin
      $display("FAIL context read to write-back takes %0d cycles, limit %0d", span_max, SPAN_LIMIT);
      $fatal(1, "span over limit");
    end
    $display("PASS context read to write-back within %0d cycles (limit %0d)", span_max, SPAN_LIMIT);
    $finish;
  end

  // Watchdog
  initial begin
    #100000.0;
    $display("FAIL watchdog: the run did not end");
    $fatal(1, "watchdog");
  end

endmodule
