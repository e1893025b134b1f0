// -----------------------------------------------------------------------------
// lockstep_random_tb.sv -- random traffic and resets for the lockstep
// -----------------------------------------------------------------------------

module lockstep_random_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import saida_pdet_stimulus_pkg::*;

  localparam int  STREAMS      = 4;
  localparam int  RESETS_EACH  = 4;
  localparam int  DRAIN_CYCLES = 4000;

  // Shortest reset that the interface allows in func, 8 clk_link cycles
  localparam real RESET_NS     = 12.8;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  real    core_period = 0.909;
  real    link_period = 1.6;
  int     seed        = 1;
  longint cycles      = 150000;

  random_source lane_random;
  random_source link_random;
  random_source report_random;
  random_source timing_random;
  random_source junk;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    lane_random = new(longint'(seed) * 7919 + 1);
    link_random = new(longint'(seed) * 7919 + 2);
    report_random = new(longint'(seed) * 7919 + 3);
    timing_random = new(longint'(seed) * 7919 + 4);
    junk = new(longint'(seed) * 7919 + 5);
    $display("test random_lockstep seed %0d core period %0.3f ns, %0d cycles", seed, core_period, cycles);
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Each seed starts the clocks at its own phase
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;

  initial begin
    real high;
    #0.001;
    high = $floor(core_period * 1000.0 / 2.0 + 0.5) / 1000.0;
    #(0.001 * timing_random.range(100, 1099));
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #0.001;
    #(0.001 * timing_random.range(100, 1699));
    forever begin
      clk_link = 1'b1;
      #(link_period / 2.0);
      clk_link = 1'b0;
      #(link_period / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [19:0]  ant_bin   [8];
  logic [11:0]  ant_tag   [8];
  logic         ant_valid [8];
  logic [63:0]  pkt_data   = '0;
  logic         pkt_valid  = 1'b0;
  logic         pkt_ready;
  logic [127:0] rpt_data;
  logic         rpt_valid;
  logic         rpt_ready  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_link_n = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  initial
    for (int l = 0; l < 8; l++) begin
      ant_bin[l] = '0;
      ant_tag[l] = '0;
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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  longint bursts           = 0;
  longint bursts_cut       = 0;
  longint bursts_skewed    = 0;
  longint bursts_tag_fault = 0;
  longint bins_sent        = 0;
  longint stream_writes    = 0;
  longint clears           = 0;
  longint status_requests  = 0;
  longint other_packets    = 0;
  longint first_packets    = 0;
  longint detections       = 0;
  longint tracked          = 0;
  longint status_reports   = 0;
  longint other_reports    = 0;
  longint counted_overflow = 0;
  longint counted_mismatch = 0;
  longint counted_hold     = 0;
  longint counted_dropped  = 0;
  longint core_resets      = 0;
  longint link_resets      = 0;
  longint both_resets      = 0;

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  // Each stream has a region of 256 tags of its own, so no two overlap
  int       stream_first  [STREAMS];
  int       stream_bits   [STREAMS];
  real      stream_noise  [STREAMS];
  longint   stream_floor  [STREAMS];
  int       stream_t_acq  [STREAMS];
  int       stream_t_trk  [STREAMS];
  int       stream_p      [STREAMS];
  packet_t  stream_packet [STREAMS];
  int       stream_symbol [STREAMS];
  bit       streams_ready = 0;

  initial begin
    int regions [$];
    #0.001;
    for (int r = 0; r < 16; r++)
      regions.push_back(r);
    for (int s = 0; s < STREAMS; s++) begin
      int pick = lane_random.range(0, regions.size() - 1);
      int region = regions[pick];
      regions.delete(pick);
      stream_bits[s] = lane_random.range(6, 8);
      stream_first[s] = region * 256 + (lane_random.range(0, 3) << stream_bits[s]) % 256;
      stream_noise[s] = 4.0 + 20.0 * lane_random.uniform();
      stream_floor[s] = lane_random.range(100, 3000);
      stream_t_acq[s] = lane_random.range(24, 160);
      stream_t_trk[s] = lane_random.range(24, 160);
      stream_p[s] = lane_random.range(0, 3);
      stream_symbol[s] = 0;
      stream_packet[s].start = -1000;
      stream_packet[s].preamble = 0;
      $display("stream %0d: first tag %03h, %0d bins, noise %0.1f", s, stream_first[s], 1 << stream_bits[s],
               stream_noise[s]);
    end
    streams_ready = 1;
  end

  // A preamble of a few upchirps at one bin, some with a carrier offset
  function automatic void next_packet(int s);
    packet_t p;
    p.start = stream_symbol[s] + lane_random.range(0, 6);
    p.preamble = lane_random.range(2, 12);
    p.data = 0;
    p.position = real'(lane_random.range(0, (1 << stream_bits[s]) - 1));
    if (lane_random.chance(0.3))
      p.position += lane_random.uniform();
    p.phase_step = lane_random.chance(0.5) ? 0.0 : 0.4 * (lane_random.uniform() - 0.5);
    p.blink = 0;
    p.twin = 0;
    p.channel = make_channel(lane_random, 40.0 + 120.0 * lane_random.uniform());
    stream_packet[s] = p;
  endfunction

  // ---------------------------------------------------------------------------
  // Antenna lanes
  // ---------------------------------------------------------------------------

  // Planned lane words by the clk_core cycle in which the pins sample them
  bit [32:0] lane_plan [8][longint];
  longint    lane_free [8];
  longint    core_cycle   = 0;
  bit        traffic_done = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    for (int l = 0; l < 8; l++)
      if (lane_plan[l].exists(core_cycle + 1)) begin
        {ant_valid[l], ant_tag[l], ant_bin[l]} <= lane_plan[l][core_cycle + 1];
        lane_plan[l].delete(core_cycle + 1);
        if (l == 0)
          bins_sent++;
      end else begin
        ant_valid[l] <= 1'b0;
        ant_tag[l] <= 12'(junk.next());
        ant_bin[l] <= 20'(junk.next());
      end
    scan_in <= 8'(junk.next());
  end

  task automatic wait_core(longint cycle);
    while (core_cycle < cycle)
      @(negedge clk_core);
  endtask

  // One symbol of a stream. Most keep the burst contract, with a skew of up to
  // 8 cycles. A few are cut short, skewed beyond it or carry a wrong tag on one
  // lane, so that the aligner flushes and blocks.
  function automatic longint schedule_burst(int s, longint start);
    bit [159:0] samples [];
    tone_t      tones [$];
    int         delay [8];
    int         length = 1 << stream_bits[s];
    int         count = length;
    int         fault_lane = -1;
    int         fault_index = -1;
    int         relative;

    if (stream_symbol[s] >= stream_packet[s].start + stream_packet[s].preamble && lane_random.chance(0.4))
      next_packet(s);
    relative = stream_symbol[s] - stream_packet[s].start;
    if (relative >= 0 && relative < stream_packet[s].preamble && !lane_random.chance(0.1)) begin
      tone_t t;
      t.position = stream_packet[s].position;
      t.phase = relative * stream_packet[s].phase_step;
      t.channel = stream_packet[s].channel;
      tones.push_back(t);
    end
    make_symbol(lane_random, stream_bits[s], tones, stream_noise[s], samples);
    stream_symbol[s]++;

    for (int l = 0; l < 8; l++)
      delay[l] = lane_random.range(0, 8);
    delay[lane_random.range(0, 7)] = 0;
    if (lane_random.chance(0.04)) begin
      count = lane_random.range(8, length - 1);
      bursts_cut++;
    end
    if (lane_random.chance(0.03)) begin
      delay[lane_random.range(0, 7)] = lane_random.range(9, 24);
      bursts_skewed++;
    end
    if (lane_random.chance(0.03)) begin
      fault_lane = lane_random.range(0, 7);
      fault_index = lane_random.range(0, count - 1);
      bursts_tag_fault++;
    end

    for (int l = 0; l < 8; l++)
      if (start + delay[l] < lane_free[l])
        start = lane_free[l] - delay[l];
    for (int j = 0; j < count; j++)
      for (int l = 0; l < 8; l++) begin
        bit [11:0] tag = 12'(stream_first[s] + j);
        if (l == fault_lane && j == fault_index)
          tag += 12'(lane_random.range(1, 4095));
        lane_plan[l][start + delay[l] + j] = {1'b1, tag, samples[j][20 * l +: 20]};
      end
    for (int l = 0; l < 8; l++)
      lane_free[l] = start + delay[l] + count;
    bursts++;
    return start + count;
  endfunction

  // Bursts of random streams, mostly back to back, with some gaps and pauses
  initial begin
    longint cursor = 64;
    wait (streams_ready);
    while (cursor < cycles) begin
      int s = lane_random.range(0, STREAMS - 1);
      wait_core(cursor - 24);
      cursor = schedule_burst(s, cursor);
      if (lane_random.chance(0.05))
        cursor += lane_random.range(200, 2000);
      else if (lane_random.chance(0.3))
        cursor += lane_random.range(1, 40);
    end
    wait_core(cursor + 40);
    traffic_done = 1;
  end

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------

  bit [63:0] queued_packets [$];
  bit        offering     = 0;
  int        packet_gap   = 0;
  bit        link_quiet   = 0;
  bit        after_reset  = 0;

  // After a core reset the stream table is empty, so every entry is written again
  function automatic void queue_configuration();
    queued_packets.delete();
    for (int s = 0; s < STREAMS; s++)
      for (int e = 0; e < (1 << (stream_bits[s] - 6)); e++)
        queued_packets.push_back(stream_write_word((stream_first[s] >> 6) + e, stream_floor[s], stream_t_acq[s],
                                                  stream_t_trk[s], stream_p[s], stream_bits[s], 1'b1));
  endfunction

  // A flood of status requests while rpt_ready stays low fills the report
  // buffer, so that reports are dropped.
  int flood_stall = 0;

  function automatic bit [63:0] random_packet();
    int        s = link_random.range(0, STREAMS - 1);
    int        length = 1 << stream_bits[s];
    int        pick = link_random.range(1, 100);
    bit [63:0] word;
    if (pick <= 35) begin
      longint floor = link_random.chance(0.03) ? 0 : link_random.range(100, 3000);
      int     bits = link_random.chance(0.05) ? link_random.range(0, 15) : stream_bits[s];
      word = stream_write_word((stream_first[s] >> 6) + link_random.range(0, (length >> 6) - 1), floor,
                               link_random.range(24, 160), link_random.range(24, 160), link_random.range(0, 3),
                               bits, !link_random.chance(0.1));
      word[4:0] = 5'(link_random.next());
    end else if (pick <= 55) begin
      int first = stream_first[s] + link_random.range(0, length - 1);
      int last = first + link_random.range(0, 40);
      if (link_random.chance(0.08))
        last = first - link_random.range(1, 20);
      else if (link_random.chance(0.05)) begin
        first = stream_first[s];
        last = stream_first[s] + length - 1;
      end
      word = clear_word(first, last);
    end else if (pick <= 85) begin
      word = status_word();
      word[59:0] = 60'(link_random.next());
      if (link_random.chance(0.01)) begin
        repeat (link_random.range(70, 110))
          queued_packets.push_back(status_word());
        flood_stall = link_random.range(600, 1500);
      end
    end else begin
      word = link_random.next();
      word[63:60] = link_random.chance(0.5) ? 4'd0 : 4'(link_random.range(4, 15));
    end
    return word;
  endfunction

  function automatic int random_gap();
    if (link_random.chance(0.6))
      return link_random.range(0, 3);
    if (link_random.chance(0.75))
      return link_random.range(4, 60);
    return link_random.range(100, 600);
  endfunction

  // An offer stays up until it is taken, through resets as well, so the
  // first cycle of pkt_ready after a reset takes a packet.
  always @(posedge clk_link) begin
    if (pkt_valid && pkt_ready) begin
      case (pkt_data[63:60])
        4'd1:    stream_writes++;
        4'd2:    clears++;
        4'd3:    status_requests++;
        default: other_packets++;
      endcase
      if (after_reset)
        first_packets++;
      offering = 0;
      packet_gap = random_gap();
    end
    if (pkt_ready)
      after_reset = 0;

    if (!offering && !link_quiet && (packet_gap == 0 || queued_packets.size() > 0)) begin
      pkt_data <= (queued_packets.size() > 0) ? queued_packets.pop_front() : random_packet();
      pkt_valid <= 1'b1;
      offering = 1;
    end else if (!offering) begin
      pkt_valid <= 1'b0;
      pkt_data <= junk.next();
      if (packet_gap > 0)
        packet_gap--;
    end
  end

  // ---------------------------------------------------------------------------
  // Reports
  // ---------------------------------------------------------------------------

  int  ready_percent = 100;
  int  ready_phase   = 0;
  bit  drain         = 0;

  // Phases of steady, sparse and stopped rpt_ready; a stop fills the report
  // buffer and drops reports.
  always @(posedge clk_link) begin
    if (rpt_valid && rpt_ready)
      case (rpt_data[127:124])
        4'd1: begin
          detections++;
          tracked += rpt_data[59];
        end
        4'd2: begin
          status_reports++;
          counted_overflow += rpt_data[63:48];
          counted_mismatch += rpt_data[47:32];
          counted_hold += rpt_data[31:16];
          counted_dropped += rpt_data[15:0];
        end
        default: other_reports++;
      endcase
    if (flood_stall > 0) begin
      ready_percent = 0;
      ready_phase = flood_stall;
      flood_stall = 0;
    end
    if (ready_phase == 0) begin
      int percents [5] = '{0, 10, 50, 90, 100};
      ready_percent = percents[report_random.range(0, 4)];
      ready_phase = report_random.range(50, 3000);
    end
    ready_phase--;
    rpt_ready <= drain || (report_random.range(1, 100) <= ready_percent);
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  localparam int CORE = 0;
  localparam int LINK = 1;
  localparam int BOTH = 2;

  task automatic pulse_core(real offset);
    #(offset);
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_link(real offset);
    #(offset);
    rst_link_n = 1'b0;
    #(RESET_NS);
    rst_link_n = 1'b1;
  endtask

  // Both resets at power-up, then each kind RESETS_EACH times in mid-traffic,
  // in a random order, each at a random moment of its own slot. Both ports
  // together fall up to 4 ns apart, in either order.
  initial begin
    int  kinds [$];
    real slot;
    #0.001;
    queue_configuration();
    #(20.0 + 0.001 * timing_random.range(0, 5000));
    rst_core_n = 1'b1;
    #(0.001 * timing_random.range(0, 5000));
    rst_link_n = 1'b1;

    for (int n = 0; n < RESETS_EACH; n++) begin
      kinds.push_back(CORE);
      kinds.push_back(LINK);
      kinds.push_back(BOTH);
    end
    for (int n = kinds.size() - 1; n > 0; n--) begin
      int other = timing_random.range(0, n);
      int kind = kinds[n];
      kinds[n] = kinds[other];
      kinds[other] = kind;
    end
    slot = (cycles - 8000) * core_period / kinds.size();

    foreach (kinds[n]) begin
      real start = 4000 * core_period + n * slot + slot * 0.6 * timing_random.uniform();
      real apart = 0.001 * timing_random.range(0, 4000);
      #(start - $realtime);
      after_reset = 1;
      packet_gap = 0;
      case (kinds[n])
        CORE: begin
          core_resets++;
          $display("%0.3f ns: core reset", $realtime);
          pulse_core(0.0);
          queue_configuration();
        end
        LINK: begin
          link_resets++;
          $display("%0.3f ns: link reset", $realtime);
          pulse_link(0.0);
        end
        BOTH: begin
          both_resets++;
          $display("%0.3f ns: both resets, %0.3f ns apart", $realtime, apart);
          if (timing_random.chance(0.5))
            fork
              pulse_core(0.0);
              pulse_link(apart);
            join
          else
            fork
              pulse_link(0.0);
              pulse_core(apart);
            join
          queue_configuration();
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // End
  // ---------------------------------------------------------------------------

  // Each kind of transfer and each reset must have happened
  function automatic int missing(string name, longint count);
    if (count > 0)
      return 0;
    $error("no %s in this run", name);
    return 1;
  endfunction

  initial begin
    int faults = 0;
    wait (traffic_done);
    link_quiet = 1;
    drain = 1;
    repeat (DRAIN_CYCLES)
      @(posedge clk_link);

    $display("antenna lanes: %0d bursts (%0d cut, %0d skewed beyond 8 cycles, %0d with a wrong tag), %0d bins",
             bursts, bursts_cut, bursts_skewed, bursts_tag_fault, bins_sent);
    $display("packets taken: %0d stream writes, %0d clears, %0d status requests, %0d of other opcodes, %0d in the first cycle of pkt_ready after a reset",
             stream_writes, clears, status_requests, other_packets, first_packets);
    $display("reports taken: %0d detections (%0d with a valid estimate), %0d status reports, %0d of other types",
             detections, tracked, status_reports, other_reports);
    $display("status reports count %0d FIFO overflows, %0d tag mismatches, %0d hold cycles, %0d dropped reports",
             counted_overflow, counted_mismatch, counted_hold, counted_dropped);
    $display("resets: %0d core alone, %0d link alone, %0d both", core_resets, link_resets, both_resets);

    faults += missing("burst", bursts);
    faults += missing("cut burst", bursts_cut);
    faults += missing("burst skewed beyond 8 cycles", bursts_skewed);
    faults += missing("burst with a wrong tag", bursts_tag_fault);
    faults += missing("stream write", stream_writes);
    faults += missing("clear", clears);
    faults += missing("status request", status_requests);
    faults += missing("packet of another opcode", other_packets);
    faults += missing("packet in the first cycle of pkt_ready after a reset", first_packets);
    faults += missing("detection report", detections);
    faults += missing("detection with a valid estimate", tracked);
    faults += missing("status report", status_reports);
    faults += missing("FIFO overflow counted", counted_overflow);
    faults += missing("tag mismatch counted", counted_mismatch);
    faults += missing("dropped report counted", counted_dropped);
    faults += missing("core reset alone", core_resets);
    faults += missing("link reset alone", link_resets);
    faults += missing("reset of both domains", both_resets);
    if (other_reports > 0) begin
      $error("%0d reports of an unknown type", other_reports);
      faults++;
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #0.001;
    #(1.5 * cycles * core_period + 20000.0);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
