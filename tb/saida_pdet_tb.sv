// -----------------------------------------------------------------------------
// saida_pdet_tb.sv -- self-checking top-level testbench of the detector
// -----------------------------------------------------------------------------

module saida_pdet_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import saida_pdet_model_pkg::*;
  import saida_pdet_stimulus_pkg::*;

  localparam int COMBINER_LANES = 8;
  localparam int SWEEP_CYCLES   = 256;
  localparam int ERROR_LIMIT    = 12;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real  core_period = 0.909;
  real  link_period = 1.6;
  logic clk_core    = 1'b0;
  logic clk_link    = 1'b0;

  // The link clock starts at an odd offset, so the two clocks slide past each other.
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 1000.0 / 2.0 + 0.5) / 1000.0;
    #0.211;
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #0.537;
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
  logic         test_mode  = 1'b0;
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
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Test state
  // ---------------------------------------------------------------------------

  saida_pdet_model model     = new();
  random_source    random;
  random_source    junk;
  string           test_name = "workload";
  int              seed      = 1;
  int              errors    = 0;
  bit              judging   = 0;
  longint          core_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $error("too many mismatches");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string describe(bit [127:0] word);
    if (word[127:124] == 4'd1)
      return $sformatf("detection tag %03h metric %0d floor %0d count %0d tracking %0b serial %0d (%032h)",
                       word[123:112], word[111:88], word[87:64], word[63:60], word[59], word[15:0], word);
    if (word[127:124] == 4'd2)
      return $sformatf("status bins %0d overflows %0d mismatches %0d holds %0d dropped %0d (%032h)",
                       word[95:64], word[63:48], word[47:32], word[31:16], word[15:0], word);
    return $sformatf("report of type %0d (%032h)", word[127:124], word);
  endfunction

  // ---------------------------------------------------------------------------
  // Lane schedule and the model's clock
  // ---------------------------------------------------------------------------

  typedef struct {
    longint    cycle;
    bit [11:0] tag;
    bit [19:0] bin;
  } lane_item_t;

  lane_item_t lane_queue [8][$];
  longint     lane_free  [8];

  typedef struct {
    bit [127:0] word;
    longint     cycle;
    int         kind;
  } expected_t;

  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int LOSSY    = 2;

  expected_t expected [$];

  always @(posedge clk_core) begin
    lane_word_t sample [ANTENNAS];
    core_cycle++;
    for (int l = 0; l < 8; l++) begin
      sample[l].valid = ant_valid[l];
      sample[l].tag = ant_tag[l];
      sample[l].bin = ant_bin[l];
    end
    model.step(core_cycle, sample);
    while (model.detector.reports.size() > 0) begin
      report_t r;
      r = model.detector.reports.pop_front();
      expected.push_back('{r.word, r.cycle, REQUIRED});
    end
    while (model.faults.size() > 0)
      fail({"stimulus outside the model: ", model.faults.pop_front()});

    // Idle lanes carry junk, which valid must qualify
    for (int l = 0; l < 8; l++) begin
      if (lane_queue[l].size() > 0 && lane_queue[l][0].cycle <= core_cycle)
        fail($sformatf("lane %0d scheduled late for cycle %0d", l, lane_queue[l][0].cycle));
      if (lane_queue[l].size() > 0 && lane_queue[l][0].cycle == core_cycle + 1) begin
        lane_item_t item;
        item = lane_queue[l].pop_front();
        ant_valid[l] <= 1'b1;
        ant_tag[l] <= item.tag;
        ant_bin[l] <= item.bin;
      end else begin
        ant_valid[l] <= 1'b0;
        ant_tag[l] <= 12'(junk.next());
        ant_bin[l] <= 20'(junk.next());
      end
    end
  end

  function automatic void schedule_lane(int lane, longint cycle, bit [11:0] tag, bit [19:0] bin);
    if (cycle < lane_free[lane])
      fail($sformatf("lane %0d scheduled twice at cycle %0d", lane, cycle));
    lane_queue[lane].push_back('{cycle, tag, bin});
    lane_free[lane] = cycle + 1;
  endfunction

  task automatic wait_cycles(longint count);
    repeat (count)
      @(negedge clk_core);
  endtask

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle)
      @(negedge clk_core);
  endtask

  function automatic bit lanes_idle();
    for (int l = 0; l < 8; l++)
      if (lane_queue[l].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_lanes_idle(int extra = 40);
    while (!lanes_idle())
      @(negedge clk_core);
    wait_cycles(extra);
  endtask

  // ---------------------------------------------------------------------------
  // Streams, packets and bursts
  // ---------------------------------------------------------------------------

  int      stream_first  [16];
  int      stream_bits   [16];
  int      stream_symbol [16];
  real     stream_noise  [16];
  packet_t packets       [16][$];

  int      lane_delay    [8];
  int      tag_offset    [8];
  int      extra_delay   [8];
  int      glitch_lane   = -1;
  int      glitch_index  = 0;
  int      zero_first    = -1;
  int      zero_last     = -1;
  longint  cursor        = 0;
  bit [159:0] forced_bins [int];

  function automatic void define_stream(int index, int first, int bits, real noise = 12.0);
    stream_first[index] = first;
    stream_bits[index] = bits;
    stream_symbol[index] = 0;
    stream_noise[index] = noise;
    packets[index].delete();
  endfunction

  // A blinking preamble is there on every other upchirp after its first blink symbols, so the count
  // falls back below the confirmation level and reaches it again with a valid estimate. A twin copies
  // its bin to the next tag, which ties their metrics.
  function automatic void add_packet(int index, int start, int preamble, int data, real position,
                                     real amplitude, real phase_step = 0.0, int blink = 0, bit twin = 0,
                                     bit same_channel = 0);
    packet_t p;
    p.start = stream_symbol[index] + start;
    p.preamble = preamble;
    p.data = data;
    p.position = position;
    p.phase_step = phase_step;
    p.blink = blink;
    p.twin = twin;
    if (same_channel && packets[index].size() > 0)
      p.channel = packets[index][$].channel;
    else
      p.channel = make_channel(random, amplitude);
    packets[index].push_back(p);
  endfunction

  function automatic void symbol_tones(int index, int symbol, ref tone_t tones [$], ref int twins [$]);
    int length = 1 << stream_bits[index];
    tones.delete();
    twins.delete();
    for (int n = 0; n < packets[index].size(); n++) begin
      packet_t p = packets[index][n];
      int      relative = symbol - p.start;
      tone_t   t;
      t.channel = p.channel;
      t.phase = relative * p.phase_step;
      if (relative >= 0 && relative < p.preamble) begin
        if (p.blink > 0 && relative >= p.blink && (relative - p.blink) % 2 == 0)
          continue;
        t.position = p.position;
        tones.push_back(t);
        if (p.twin)
          twins.push_back(int'(p.position));
      end else if (relative >= p.preamble && relative < p.preamble + p.data) begin
        t.position = real'(random.range(0, length - 1));
        tones.push_back(t);
      end
    end
  endfunction

  function automatic void random_delays(int spread = 8);
    for (int l = 0; l < 8; l++)
      lane_delay[l] = random.range(0, spread);
    lane_delay[random.range(0, 7)] = 0;
  endfunction

  // One symbol of a stream, of count bins from its first tag plus skip, starting at cycle start
  function automatic longint schedule_burst(int index, longint start, int count = -1, int skip = 0);
    bit [159:0] samples [];
    tone_t      tones [$];
    int         twins [$];
    int         length = 1 << stream_bits[index];
    longint     earliest = start;

    symbol_tones(index, stream_symbol[index], tones, twins);
    make_symbol(random, stream_bits[index], tones, stream_noise[index], samples);
    foreach (twins[n])
      samples[(twins[n] + 1) % length] = samples[twins[n] % length];
    stream_symbol[index]++;
    if (count < 0)
      count = length;

    for (int l = 0; l < 8; l++)
      if (start + lane_delay[l] + extra_delay[l] < lane_free[l])
        earliest = (lane_free[l] - lane_delay[l] - extra_delay[l] > earliest) ?
                   lane_free[l] - lane_delay[l] - extra_delay[l] : earliest;
    start = earliest;

    for (int j = skip; j < skip + count; j++) begin
      bit [11:0] tag = 12'(stream_first[index] + j);
      if (zero_first >= 0 && tag >= zero_first && tag <= zero_last)
        samples[j] = '0;
      if (forced_bins.exists(j))
        samples[j] = forced_bins[j];
      for (int l = 0; l < 8; l++) begin
        bit [11:0] lane_tag = tag + 12'(tag_offset[l]);
        if (l == glitch_lane && j == glitch_index)
          lane_tag = lane_tag + 12'd5;
        schedule_lane(l, start + lane_delay[l] + extra_delay[l] + j - skip, lane_tag, samples[j][20 * l +: 20]);
      end
    end
    return start;
  endfunction

  // Bursts of the listed streams in turn, each gap cycles after the previous, until a cycle
  task automatic traffic(int order [$], longint end_cycle, int gap_low = 0, int gap_high = 0,
                         bit skew_per_burst = 0, int cut_chance_percent = 0);
    int n = 0;
    if (cursor < core_cycle + 24)
      cursor = core_cycle + 24;
    while (cursor < end_cycle) begin
      int index = order[n % order.size()];
      int count = -1;
      n++;
      wait_until(cursor - 20);
      if (skew_per_burst)
        random_delays();
      if (cut_chance_percent > 0 && random.range(1, 100) <= cut_chance_percent)
        count = random.range(16, (1 << stream_bits[index]) - 1);
      cursor = schedule_burst(index, cursor, count);
      cursor += ((count < 0) ? (1 << stream_bits[index]) : count) + random.range(gap_low, gap_high);
    end
  endtask

  bit background_busy = 0;

  // Traffic in a process of its own, while the test sends packets
  task automatic background(int order [$], longint end_cycle);
    background_busy = 1;
    fork
      begin
        traffic(order, end_cycle);
        background_busy = 0;
      end
    join_none
  endtask

  task automatic wait_background();
    while (background_busy)
      @(negedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Packets on the link
  // ---------------------------------------------------------------------------

  typedef struct {
    longint index;
    longint cycle;
    bit     optional;
  } status_request_t;

  typedef struct {
    int     kind;
    longint index;
    bit     busy;
    bit     timed;
    int     entry;
    entry_t value;
    int     first;
    int     last;
  } pending_t;

  bit [63:0]       packet_queue    [$];
  longint          packets_pushed  = 0;
  longint          packets_taken   = 0;
  status_request_t status_requests [$];
  longint          status_done     = -1;
  longint          status_cycle    [longint];
  pending_t        pending         [$];

  function automatic longint status_requests_cycle(longint index);
    return status_cycle.exists(index) ? status_cycle[index] : core_cycle;
  endfunction

  task automatic send_packet(bit [63:0] word, output longint index);
    index = packets_pushed;
    packets_pushed++;
    packet_queue.push_back(word);
  endtask

  task automatic send(bit [63:0] word);
    longint index;
    send_packet(word, index);
  endtask

  // A write during a run of its entry is allowed when the next run starts after the sync. A timed write
  // goes to the model when the link accepts it, and the model holds the entry's runs until it applies.
  task automatic stream_write(int entry, longint floor, int t_acq, int t_trk, int p_confirm, int length,
                              bit enable, bit during_run = 0, bit timed = 0);
    pending_t p;
    p.kind = 1;
    p.entry = entry;
    p.value = '{floor & 64'hFF_FFFF, t_acq & 255, t_trk & 255, p_confirm & 15, length & 15, enable};
    p.busy = !during_run && !timed;
    p.timed = timed;
    model.detector.entry_busy[entry] = p.busy;
    send_packet(stream_write_word(entry, floor, t_acq, t_trk, p_confirm, length, enable), p.index);
    pending.push_back(p);
  endtask

  task automatic configure_stream(int index, longint floor = 600, int t_acq = 64, int t_trk = 64,
                                  int p_confirm = 3, bit enable = 1);
    for (int e = 0; e < (1 << (stream_bits[index] - 6)); e++)
      stream_write((stream_first[index] >> 6) + e, floor, t_acq, t_trk, p_confirm, stream_bits[index], enable);
  endtask

  task automatic clear_range(int first, int last);
    pending_t p;
    p.kind = 2;
    p.timed = 0;
    p.first = first;
    p.last = last;
    for (int t = first; t <= last; t++)
      model.detector.clear_busy[t] = 1;
    send_packet(clear_word(first, last), p.index);
    pending.push_back(p);
  endtask

  // A status request and its report: every earlier packet has then taken effect
  task automatic sync(int timeout_cycles = 20000);
    longint index;
    longint start = core_cycle;
    send_packet(status_word(), index);
    while (status_done < index) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("status request %0d not answered after %0d cycles", index, timeout_cycles));
        return;
      end
    end
    if (model.writes.size() > 0 && model.writes[0].accepted < status_requests_cycle(index))
      fail($sformatf("the model still holds a write to entry %0d that the status report shows applied",
                     model.writes[0].entry));
    while (pending.size() > 0 && pending[0].index < index) begin
      pending_t p = pending.pop_front();
      if (p.kind == 1 && p.timed)
        continue;
      if (p.kind == 1)
        model.detector.stream_write(p.entry, p.value);
      else
        model.detector.clear_range(p.first, p.last);
    end
  endtask

  // Packets accepted before a core reset are lost with it, later ones still take effect
  function automatic void forget_accepted();
    pending_t kept [$];
    foreach (pending[i])
      if (pending[i].index >= packets_taken) begin
        kept.push_back(pending[i]);
        if (pending[i].kind == 1)
          model.detector.entry_busy[pending[i].entry] = pending[i].busy;
        else
          for (int t = pending[i].first; t <= pending[i].last; t++)
            model.detector.clear_busy[t] = 1;
      end
    pending = kept;
  endfunction

  // ---------------------------------------------------------------------------
  // Link monitor and report checks
  // ---------------------------------------------------------------------------

  bit         ready_before   = 0;
  longint     ready_rises    = 0;
  longint     rise_taken     = -1;
  int         ready_mode     = 0;
  int         ready_percent  = 70;
  bit         ready_manual   = 1'b0;
  bit         offer_open     = 0;
  bit [127:0] offer_word;
  bit         link_reset_hit = 0;
  bit         drops_allowed  = 0;
  longint     drop_count     = 0;
  int         lossy_budget   = 0;
  real        core_release_time = -1.0;
  real        core_fall_time    = 0.0;
  real        link_fall_time    = 0.0;
  int         lossy_lost     = 0;
  int         kept_budget    = 0;
  longint     reports_taken  = 0;
  longint     detections     = 0;
  longint     first_sequence = -1;
  longint     first_cycle;
  longint     last_sequence;
  longint     last_cycle;
  bit         window_open    = 0;
  longint     status_bins    [$];
  longint     status_cycles  [$];

  function automatic void check_detection(bit [127:0] word);
    int found = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].word == word) begin
        found = i;
        break;
      end
      if (expected[i].kind == REQUIRED && !drops_allowed)
        break;
    end
    if (found < 0) begin
      if (expected.size() > 0)
        fail($sformatf("report %s, expected %s", describe(word), describe(expected[0].word)));
      else
        fail($sformatf("report %s, none expected", describe(word)));
      if (expected.size() > 0)
        void'(expected.pop_front());
      return;
    end
    for (int i = 0; i < found; i++)
      if (expected[i].kind == LOSSY) begin
        lossy_budget--;
        lossy_lost++;
        if (lossy_budget < 0)
          fail($sformatf("a link reset lost %s", describe(expected[i].word)));
      end else if (expected[i].kind == REQUIRED) begin
        drop_count++;
      end
    if (expected[found].kind == OPTIONAL) begin
      kept_budget--;
      if (kept_budget < 0)
        fail($sformatf("%s was sent although a core reset came before it reached the output stage",
                       describe(word)));
    end
    if (window_open) begin
      if (first_sequence < 0) begin
        first_sequence = word[15:0];
        first_cycle = expected[found].cycle;
      end
      last_sequence = word[15:0];
      last_cycle = expected[found].cycle;
    end
    for (int i = 0; i <= found; i++)
      void'(expected.pop_front());
    detections++;
  endfunction

  function automatic void check_status(bit [127:0] word);
    int found = -1;
    for (int i = 0; i < status_requests.size(); i++) begin
      if (word[123:96] == 0 && word[15:0] == clamp(drop_count, 0, 65535) &&
          model.counters_seen(status_requests[i].cycle - 2, core_cycle, word[95:64], word[31:16],
                              word[63:48], word[47:32])) begin
        found = i;
        break;
      end
      if (!status_requests[i].optional)
        break;
    end
    if (found < 0) begin
      snapshot_t now = model.history[$];
      fail($sformatf("report %s, model now bins %0d overflows %0d mismatches %0d holds %0d (%0d more behind writes) dropped %0d",
                     describe(word), now.issued, now.overflows, now.mismatches, now.holds, now.config_holds,
                     drop_count));
      if (status_requests.size() > 0)
        void'(status_requests.pop_front());
      return;
    end
    status_done = status_requests[found].index;
    if (window_open) begin
      status_bins.push_back(word[95:64]);
      status_cycles.push_back(status_requests[found].cycle);
    end
    for (int i = 0; i <= found; i++)
      void'(status_requests.pop_front());
    if (status_requests.size() > 0)
      model.prune(status_requests[0].cycle - 8);
    else
      model.prune(core_cycle - 8);
  endfunction

  always @(posedge clk_link) begin
    // An edge in the very step of a reset's fall is not judged
    if (judging) begin
      if (((!rst_core_n && $realtime > core_fall_time) || (!rst_link_n && $realtime > link_fall_time)) &&
          pkt_ready)
        fail("pkt_ready high while a reset is asserted");
      if (!rst_link_n && $realtime > link_fall_time && rpt_valid)
        fail("rpt_valid high while the link reset is asserted");
      if (offer_open && !link_reset_hit) begin
        if (!rpt_valid)
          fail($sformatf("rpt_valid withdrawn before %s was taken", describe(offer_word)));
        else if (rpt_data !== offer_word)
          fail($sformatf("rpt_data changed from %s to %s while not taken", describe(offer_word),
                         describe(rpt_data)));
      end
    end

    // First edge with pkt_ready high after a low one, and the packet it took
    if (pkt_ready === 1'b1 && !ready_before) begin
      ready_rises++;
      rise_taken = pkt_valid ? packets_taken : -1;
    end
    ready_before = (pkt_ready === 1'b1);

    // Transfers
    if (pkt_valid && pkt_ready === 1'b1) begin
      bit [63:0] word;
      word = packet_queue.pop_front();
      if (word[63:60] == 4'd3) begin
        status_requests.push_back('{packets_taken, core_cycle, 1'b0});
        status_cycle[packets_taken] = core_cycle;
      end
      foreach (pending[i])
        if (pending[i].index == packets_taken && pending[i].timed)
          model.write_accepted(core_cycle, pending[i].entry, pending[i].value);
      packets_taken++;
    end
    if (judging && rpt_valid === 1'b1 && rpt_ready) begin
      reports_taken++;
      if (rpt_data[127:124] == 4'd1)
        check_detection(rpt_data);
      else if (rpt_data[127:124] == 4'd2)
        check_status(rpt_data);
      else
        fail($sformatf("report of unknown type %s", describe(rpt_data)));
    end
    offer_open = judging && rpt_valid === 1'b1 && !rpt_ready;
    offer_word = rpt_data;
    link_reset_hit = 0;

    // Next offers
    if (packet_queue.size() > 0) begin
      pkt_valid <= 1'b1;
      pkt_data <= packet_queue[0];
    end else begin
      pkt_valid <= 1'b0;
      pkt_data <= junk.next();
    end
    case (ready_mode)
      0:       rpt_ready <= 1'b1;
      1:       rpt_ready <= (junk.range(1, 100) <= ready_percent);
      2:       rpt_ready <= 1'b0;
      default: rpt_ready <= ready_manual;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  real    pkt_ready_bound;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    model.core_reset(core_cycle);
    foreach (expected[i])
      expected[i].kind = OPTIONAL;
    kept_budget = 4;
    foreach (status_requests[i])
      status_requests[i].optional = 1;
    drop_count = 0;
    forget_accepted();
    #0.01;
    if (judging && pkt_ready !== 1'b0)
      fail("pkt_ready did not fall with rst_core_n");
  end

  always @(posedge rst_core_n) begin
    model.core_release(core_cycle + 1, SWEEP_CYCLES);
    core_release_time = $realtime;
  end

  always @(negedge rst_link_n) begin
    link_fall_time = $realtime;
    foreach (expected[i])
      if (expected[i].kind == REQUIRED && !(test_mode && expected[i].cycle + 1 >= core_cycle))
        expected[i].kind = LOSSY;
    lossy_budget = 6;
    lossy_lost = 0;
    foreach (status_requests[i])
      status_requests[i].optional = 1;
    link_reset_hit = 1;
    #0.01;
    if (judging && (pkt_ready !== 1'b0 || rpt_valid !== 1'b0))
      fail($sformatf("pkt_ready %0b or rpt_valid %0b did not fall with rst_link_n", pkt_ready, rpt_valid));
  end

  // The sweep takes 256 cycles after the synchronizer, and the link sees pkt_ready within 4 of its cycles.
  always @(posedge pkt_ready) begin
    if (judging && core_release_time >= 0.0 && rst_link_n) begin
      real elapsed;
      elapsed = $realtime - core_release_time;
      if (elapsed < SWEEP_CYCLES * core_period)
        fail($sformatf("pkt_ready rose %0.1f ns after the core reset, before the sweep could end", elapsed));
      if (elapsed > (SWEEP_CYCLES + 8) * core_period + 5 * link_period)
        fail($sformatf("pkt_ready rose %0.1f ns after the core reset", elapsed));
    end
    core_release_time = -1.0;
  end

  task automatic pulse_resets(bit core, bit link, real length = 12.8);
    if (core)
      rst_core_n = 1'b0;
    if (link)
      rst_link_n = 1'b0;
    #(length);
    if (core)
      rst_core_n = 1'b1;
    if (link)
      rst_link_n = 1'b1;
  endtask

  task automatic start_up(real length = 20.0, bit link_first = 0);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    #(length);
    if (link_first) begin
      rst_link_n = 1'b1;
      #3.3;
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      #2.9;
      rst_link_n = 1'b1;
    end
    @(negedge clk_link);
    judging = 1;
  endtask

  // Waits for every expected report, then checks that none is missing
  task automatic drain(int timeout_cycles = 20000);
    wait_lanes_idle(60);
    sync(timeout_cycles);
    foreach (expected[i])
      if (expected[i].kind == REQUIRED) begin
        fail($sformatf("missing report %s", describe(expected[i].word)));
      end else if (expected[i].kind == LOSSY) begin
        lossy_budget--;
        lossy_lost++;
        if (lossy_budget < 0)
          fail($sformatf("a link reset lost %s", describe(expected[i].word)));
      end
    expected.delete();
  endtask

  function automatic void check_quiet_counters();
    snapshot_t now = model.history[$];
    if (now.holds != 0 || now.overflows != 0 || now.mismatches != 0)
      fail($sformatf("holds %0d overflows %0d mismatches %0d in a contract run", now.holds,
                     now.overflows, now.mismatches));
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Packets over a number of symbols of a stream: preambles, data symbols and a second packet at times.
  // Each draw is a statement of its own, since the order of arguments differs between simulators.
  function automatic void plan_packets(int index, int symbols, int preamble = 8, int data = 6,
                                       int amplitude_low = 40, int amplitude_high = 250);
    int  length = 1 << stream_bits[index];
    int  symbol = random.range(0, 3);
    real position;
    real step;
    real amplitude;
    int  choice;
    int  blink;
    bit  twin;
    int  offset;
    while (symbol + preamble + 2 < symbols) begin
      position = real'(random.range(0, length - 1));
      choice = random.range(0, 9);
      if (random.chance(0.3))
        position += random.uniform();
      step = (choice < 2) ? PI : (choice < 6) ? (random.uniform() - 0.5) : 0.0;
      amplitude = real'(random.range(amplitude_low, amplitude_high));
      blink = random.chance(0.3) ? random.range(3, 5) : 0;
      twin = random.chance(0.15);
      add_packet(index, symbol, preamble, data, position, amplitude, step, blink, twin);
      if (random.chance(0.3)) begin
        offset = random.range(0, 3);
        position = real'((int'(position) + length / 2 + random.range(-8, 8)) % length);
        amplitude = real'(random.range(amplitude_low, amplitude_high));
        step = random.uniform() - 0.5;
        add_packet(index, symbol + offset, preamble, data / 2, position, amplitude, step);
      end
      symbol += preamble + data + random.range(2, 5);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int     order [$] = '{0, 1, 2, 3, 4};
    longint window_end;
    start_up();
    define_stream(0, 12'h000, 8);
    define_stream(1, 12'h100, 7);
    define_stream(2, 12'h180, 6);
    define_stream(3, 12'h1C0, 6);
    define_stream(4, 12'h200, 8);
    for (int s = 0; s < 5; s++)
      configure_stream(s, 600, 64, 48, 3);
    sync();
    random_delays();
    for (int s = 0; s < 5; s++) begin
      plan_packets(s, 34);
      plan_packets(s, 34);
    end
    traffic(order, core_cycle + 1600);
    window_open = 1;
    send(status_word());
    traffic(order, core_cycle + 22000);
    send(status_word());
    drain();
    window_open = 0;
    check_quiet_counters();
    if (first_sequence < 0 || last_cycle <= first_cycle) begin
      fail("no detections in the window to measure the throughput");
    end else begin
      longint issued_bins = (last_sequence - first_sequence) & 16'hFFFF;
      $display("window of %0d cycles, %0d bins issued between the first and last detection",
               last_cycle - first_cycle, issued_bins);
      $display("FIGURE bins_per_kcycle %0.1f", 1000.0 * issued_bins / (last_cycle - first_cycle));
    end
    if (status_bins.size() >= 2)
      $display("status counters: %0d bins in %0d cycles between two requests", status_bins[1] - status_bins[0],
               status_cycles[1] - status_cycles[0]);
    $display("FIGURE cycles_per_bin %0d", (8 + COMBINER_LANES - 1) / COMBINER_LANES);
  endtask

  // ---------------------------------------------------------------------------
  // Lane skew
  // ---------------------------------------------------------------------------

  task automatic test_skew();
    int order [$] = '{0, 1, 2, 3, 2, 0};
    start_up();
    define_stream(0, 12'hC80, 6);
    define_stream(1, 12'hCC0, 6);
    define_stream(2, 12'hD00, 7);
    define_stream(3, 12'hE00, 8);
    for (int s = 0; s < 4; s++)
      configure_stream(s, 600, 64, 40, 3);
    add_packet(0, 2, 6, 0, 63.0, 330.0);
    add_packet(2, 3, 6, 0, 127.0, 330.0);
    sync();
    for (int s = 0; s < 4; s++) begin
      plan_packets(s, 40);
      plan_packets(s, 40);
    end
    traffic(order, core_cycle + 7000, 0, 3, 1);

    // Extremes: a staircase each way and two lanes at opposite ends
    for (int pass = 0; pass < 6; pass++) begin
      for (int l = 0; l < 8; l++)
        lane_delay[l] = (pass % 3 == 0) ? l + (l == 7) : (pass % 3 == 1) ? 8 - l : ((l % 2) ? 8 : 0);
      traffic(order, core_cycle + 700, 0, 0, 0);
    end
    drain();
    check_quiet_counters();

    // Edge store of entry 50
    edge_store_check(0);
    drain();
    check_quiet_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Tag mismatch and FIFO overflow
  // ---------------------------------------------------------------------------

  task automatic event_burst(int index, int gap_after);
    if (cursor < core_cycle + 24)
      cursor = core_cycle + 24;
    wait_until(cursor - 20);
    cursor = schedule_burst(index, cursor);
    cursor += (1 << stream_bits[index]) + gap_after;
    for (int l = 0; l < 8; l++) begin
      tag_offset[l] = 0;
      extra_delay[l] = 0;
    end
    glitch_lane = -1;
    forced_bins.delete();
  endtask

  // The same real I on every antenna, so that the acquisition metric is 8 * rnd10(value) * value
  function automatic bit [159:0] flat_bin(int value);
    bit [159:0] samples = '0;
    for (int a = 0; a < 8; a++)
      samples[20 * a + 10 +: 10] = 10'(value);
    return samples;
  endfunction

  // First bin against the edge store, read after a gap so that the store itself is used. The stored
  // metric is below the first bin's in one burst and above it in the other, and the larger one has
  // bit 18 set.
  task automatic edge_store_check(int index);
    int first = stream_first[index];
    wait_lanes_idle();
    define_stream(index, first, stream_bits[index], stream_noise[index]);
    configure_stream(index, 600, 64, 64, 1);
    clear_range(first, first + 63);
    sync();
    event_burst(index, 20);
    forced_bins[0] = flat_bin(150);
    forced_bins[63] = flat_bin(400);
    event_burst(index, 20);
    wait_lanes_idle();
    clear_range(first, first + 63);
    sync();
    forced_bins[0] = flat_bin(200);
    event_burst(index, 20);
    wait_lanes_idle();
  endtask

  task automatic test_mismatch();
    int order [$] = '{0, 1};
    start_up();
    define_stream(0, 12'h440, 6);
    define_stream(1, 12'h480, 7);
    configure_stream(0, 600, 64, 90, 2);
    configure_stream(1, 600, 64, 90, 2);
    sync();
    random_delays(4);
    for (int s = 0; s < 2; s++) begin
      plan_packets(s, 60, 6, 4);
      plan_packets(s, 60, 6, 4);
      plan_packets(s, 60, 4, 2);
    end
    traffic(order, core_cycle + 1500);

    // One lane carries another entry's tags
    tag_offset[5] = 64;
    event_burst(0, 0);
    traffic(order, core_cycle + 1200);

    // One bin of one lane with a wrong tag in the middle of a burst
    glitch_lane = 2;
    glitch_index = 30;
    event_burst(1, 0);
    traffic(order, core_cycle + 1200);

    // One lane 30 cycles late: the others overflow, then the late lane alone
    extra_delay[7] = 30;
    event_burst(0, 70);
    traffic(order, core_cycle + 1200);

    // The late lane on the other side
    extra_delay[0] = 40;
    event_burst(1, 80);
    traffic(order, core_cycle + 600);

    // 14 cycles late fills the other FIFOs to 15 bins, which a FIFO of 16 holds
    random_delays(0);
    extra_delay[3] = 14;
    event_burst(0, 30);
    traffic(order, core_cycle + 1500);
    drain();

    // Edge store of entry 17
    edge_store_check(0);
    drain();
    $display("counters: overflows %0d mismatches %0d holds %0d", model.aligner.overflows,
             model.aligner.mismatches, model.aligner.holds);
  endtask

  // ---------------------------------------------------------------------------
  // Clears during traffic
  // ---------------------------------------------------------------------------

  task automatic timed_clear(int first, int last);
    longint start = core_cycle;
    longint elapsed;
    clear_range(first, last);
    sync();
    elapsed = core_cycle - start;
    $display("clear of %0d contexts and its status report took %0d cycles", last - first + 1, elapsed);
    if (elapsed > 2 * (last - first + 1) + 400)
      fail($sformatf("clear of %0d contexts took %0d cycles", last - first + 1, elapsed));
  endtask

  task automatic test_clears();
    int order_all  [$] = '{0, 1, 2, 3};
    int order_busy [$] = '{0, 1, 2};
    start_up();
    define_stream(0, 12'h000, 8);
    define_stream(1, 12'h100, 7);
    define_stream(2, 12'h180, 6);
    define_stream(3, 12'h1C0, 6);
    for (int s = 0; s < 4; s++)
      configure_stream(s, 600, 64, 50, 3);
    sync();
    random_delays();
    add_packet(0, 1, 60, 0, 100.0, 160.0, 0.2, 20);
    add_packet(0, 2, 8, 4, 30.0, 90.0);
    add_packet(1, 1, 60, 0, 70.0, 120.0, PI);
    add_packet(2, 1, 8, 4, 12.0, 150.0);
    add_packet(3, 1, 8, 0, 10.0, 200.0, 0.1);
    add_packet(3, 1, 8, 0, 40.0, 200.0, -0.3);

    // Contexts in tracking beside the clears, whose write-backs a clear must not disturb
    add_packet(0, 1, 44, 0, 201.0, 140.0, 0.1, 3);
    add_packet(1, 4, 40, 0, 20.0, 130.0, -0.4, 3);
    add_packet(2, 1, 44, 0, 41.0, 140.0, -0.2, 3);
    traffic(order_all, core_cycle + 9 * 512);

    // Stream 3 idle, the range around bin 100 of stream 0 in flight
    background(order_busy, core_cycle + 6000);
    zero_first = 12'h050;
    zero_last = 12'h07F;
    wait_cycles(400);
    clear_range(12'h1C0, 12'h1FF);
    timed_clear(12'h050, 12'h07F);
    wait_cycles(400);
    zero_first = 12'h100;
    zero_last = 12'h17F;
    wait_cycles(400);
    timed_clear(12'h100, 12'h17F);
    wait_cycles(400);
    zero_first = -1;
    zero_last = -1;
    wait_background();

    // New channel at the cleared idle bin, the in-flight packets go on
    add_packet(3, 0, 8, 0, 10.0, 120.0);
    traffic(order_all, core_cycle + 10 * 512);

    // Clear of an idle range while two streams burst, then one bin left alone
    background(order_busy, core_cycle + 2500);
    wait_cycles(300);
    timed_clear(12'h1C0, 12'h1C9);
    timed_clear(12'h1CB, 12'h1FF);
    wait_background();
    add_packet(3, 0, 6, 0, 10.0, 120.0);
    add_packet(3, 0, 6, 0, 40.0, 120.0);
    traffic(order_all, core_cycle + 8 * 512);
    drain();
    check_quiet_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Bursts cut short and the collision hold
  // ---------------------------------------------------------------------------

  task automatic cut_burst(int index, int count, int gap_after = 0, int skip = 0);
    if (cursor < core_cycle + 24)
      cursor = core_cycle + 24;
    wait_until(cursor - 20);
    cursor = schedule_burst(index, cursor, count, skip);
    cursor += count + gap_after;
  endtask

  // Zero bins of one disabled entry, one every other cycle, whose banks repeat every seven bins. From
  // the eighth bin on, each head meets the bank of the bin issued 13 cycles before it and is held once,
  // so every second cycle is a hold.
  task automatic hold_storm(bit [11:0] base_tag, int holds);
    longint start;
    wait_lanes_idle();
    start = core_cycle + 30;
    for (int m = 0; m < holds + 7; m++) begin
      longint    cycle = start + 2 * m - ((m < 7) ? 0 : 1);
      bit [11:0] tag = base_tag + 12'(16 * ((m / 7) % 4) + m % 7);
      if (m % 256 == 0)
        wait_until(cycle - 200);
      for (int l = 0; l < 8; l++)
        schedule_lane(l, cycle, tag, '0);
    end
    wait_lanes_idle();
  endtask

  task automatic test_cut();
    int order [$] = '{0, 1, 2, 3};
    start_up();
    define_stream(0, 12'h000, 6);
    define_stream(1, 12'h040, 6);
    define_stream(2, 12'h080, 7);
    define_stream(3, 12'h100, 8);
    for (int s = 0; s < 4; s++)
      configure_stream(s, 600, 64, 80, 2);
    sync();
    random_delays(3);
    add_packet(0, 1, 30, 0, 12.0, 150.0, 0.0, 4);
    add_packet(0, 1, 30, 0, 40.0, 100.0, 0.0, 3, 1);
    add_packet(1, 1, 30, 0, 0.0, 120.0);
    add_packet(1, 1, 30, 0, 2.0, 80.0);
    add_packet(2, 1, 30, 0, 28.0, 140.0, PI);
    add_packet(3, 1, 30, 0, 44.0, 110.0);
    add_packet(3, 1, 30, 0, 200.0, 90.0, 0.3);
    for (int s = 0; s < 4; s++)
      plan_packets(s, 40, 5, 3);
    traffic(order, core_cycle + 3000, 1, 3);

    // 13 bins then another stream: one collision at its first bin
    repeat (3) begin
      cut_burst(0, 13);
      cut_burst(1, 64);
      traffic(order, core_cycle + 600, 1, 3);
    end

    // The same stream after 29 bins
    cut_burst(3, 29);
    cut_burst(3, 256);
    traffic(order, core_cycle + 600, 1, 3);

    // 20 bins: no collision
    cut_burst(2, 20);
    cut_burst(0, 64);
    traffic(order, core_cycle + 600, 1, 3);

    // 45 and 61 bins, and a cut in the second entry of a stream
    cut_burst(0, 45);
    cut_burst(2, 128);
    cut_burst(1, 61);
    cut_burst(3, 256);
    cut_burst(2, 77);
    cut_burst(0, 64);
    cut_burst(3, 93);
    cut_burst(3, 256);
    traffic(order, core_cycle + 1500, 1, 3);
    // A burst that starts late: the collision falls inside the next burst and splits its run
    cut_burst(0, 10, 0, 3);
    cut_burst(1, 64);
    traffic(order, core_cycle + 600, 1, 3);
    cut_burst(3, 26, 0, 3);
    cut_burst(3, 256);
    traffic(order, core_cycle + 600, 1, 3);
    cut_burst(2, 38, 0, 7);
    cut_burst(0, 64);
    traffic(order, core_cycle + 600, 1, 3);

    // Without its first bin a burst's last bin has no right neighbour
    stream_write(1, 600, 64, 80, 1, 6, 1);
    sync();
    add_packet(1, 0, 1, 0, 0.0, 300.0);
    add_packet(1, 1, 1, 0, 63.0, 100.0);
    add_packet(1, 2, 1, 0, 0.0, 300.0);
    add_packet(1, 3, 1, 0, 63.0, 90.0);
    cut_burst(1, 64, 40);
    cut_burst(1, 62, 40, 2);
    cut_burst(1, 64, 40);
    cut_burst(1, 63, 40, 1);
    traffic(order, core_cycle + 600, 1, 3);

    // Holds pile up in the FIFOs unless the bursts leave gaps
    repeat (4) begin
      int index = random.range(0, 3);
      int count = random.range(16, 63);
      cut_burst(index, count, random.range(0, 2));
      traffic(order, core_cycle + 500, 1, 3);
    end
    drain();

    // Hold counter past its limit
    hold_storm(12'hA00, 65600);
    sync();
    $display("counters: holds %0d overflows %0d mismatches %0d", model.aligner.holds, model.aligner.overflows,
             model.aligner.mismatches);
  endtask

  // ---------------------------------------------------------------------------
  // Stream boundaries, wrap and floor forwarding
  // ---------------------------------------------------------------------------

  task automatic test_boundary();
    int order_pair [$] = '{0, 1};
    int order_one  [$] = '{2};
    start_up();
    define_stream(0, 12'h000, 7);
    define_stream(1, 12'h080, 7);
    define_stream(2, 12'h100, 6);
    configure_stream(0, 600, 64, 64, 3);
    configure_stream(1, 600, 64, 64, 3);
    configure_stream(2, 400, 64, 64, 3);
    sync();
    random_delays();

    // Peaks at 0x07F and 0x080, weak beside strong, then the reverse
    add_packet(0, 1, 8, 0, 127.0, 70.0);
    add_packet(1, 1, 8, 0, 0.0, 250.0);
    add_packet(0, 12, 8, 0, 127.0, 250.0);
    add_packet(1, 12, 8, 0, 0.0, 70.0);

    // Between last and first bins, and across the entry boundary inside a stream
    add_packet(1, 23, 8, 0, 127.3, 150.0);
    add_packet(0, 23, 8, 0, 0.45, 150.0);
    add_packet(0, 34, 8, 0, 63.5, 150.0);
    add_packet(1, 34, 8, 0, 64.0, 150.0);
    add_packet(1, 34, 8, 0, 63.0, 120.0);

    // Equal metrics side by side, inside a stream and across its wrap
    add_packet(0, 45, 6, 0, 50.0, 100.0, 0.0, 0, 1);
    add_packet(1, 45, 6, 0, 127.0, 100.0, 0.0, 0, 1);
    add_packet(1, 45, 6, 0, 90.0, 130.0, 0.0, 3, 1);
    traffic(order_pair, core_cycle + 53 * 256);

    // A 64-bin stream without gaps, whose floor the next run must see at once
    add_packet(2, 2, 8, 4, 20.0, 100.0);
    add_packet(2, 2, 8, 4, 63.6, 140.0, PI);
    add_packet(2, 16, 8, 4, 40.0, 60.0);
    add_packet(2, 16, 8, 4, 0.0, 200.0);
    stream_noise[2] = 20.0;
    traffic(order_one, core_cycle + 32 * 64);
    stream_noise[2] = 8.0;
    traffic(order_one, core_cycle + 16 * 64);
    drain();
    check_quiet_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Carrier offset, a new channel at the same bin, strong then weak
  // ---------------------------------------------------------------------------

  task automatic test_offset();
    int order [$] = '{0, 1, 2};
    start_up();
    define_stream(0, 12'h000, 7);
    define_stream(1, 12'h080, 6);
    define_stream(2, 12'h100, 8);
    configure_stream(0, 600, 64, 80, 3);
    configure_stream(1, 600, 64, 64, 3);
    configure_stream(2, 600, 64, 64, 3);
    sync();
    random_delays();

    // Phase turning by pi, and by other steps, per upchirp
    add_packet(0, 1, 14, 0, 37.0, 120.0, PI, 3);
    add_packet(0, 1, 14, 0, 90.0, 120.0, PI / 2.0 + 0.2, 4);
    add_packet(0, 18, 14, 0, 37.0, 80.0, 2.5, 3);
    add_packet(0, 18, 14, 0, 100.0, 200.0, -PI / 2.0 - 0.1, 3);
    add_packet(2, 12, 16, 0, 30.0, 100.0, 1.2, 3);

    // A packet, noise only, then another channel at the same bin
    add_packet(1, 1, 6, 0, 20.0, 150.0);
    add_packet(1, 22, 6, 0, 20.0, 110.0);

    // Count held at its ceiling, then one below the confirmation level and back
    add_packet(1, 2, 20, 0, 45.0, 150.0, 0.3);
    add_packet(1, 35, 4, 0, 45.0, 150.0, 0.3, 0, 0, 1);

    // Strong packet ended, then a weak one at the same bin
    add_packet(2, 1, 10, 0, 100.0, 320.0);
    add_packet(2, 28, 8, 0, 100.0, 45.0, 0.4);
    traffic(order, core_cycle + 40 * 448);
    drain();
    check_quiet_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Report buffer full
  // ---------------------------------------------------------------------------

  task automatic tone_bursts(int index, int bursts, int tones, int amplitude = 160);
    int length = 1 << stream_bits[index];
    for (int b = 0; b < bursts; b++)
      for (int t = 0; t < tones; t++)
        add_packet(index, b, 1, 0, real'((t * length) / tones + random.range(1, length / tones - 2)),
                   real'(amplitude));
  endtask

  task automatic test_report_full();
    int     order [$] = '{0, 1};
    longint taken;
    start_up();
    define_stream(0, 12'h000, 8);
    define_stream(1, 12'h100, 7);
    configure_stream(0, 600, 64, 64, 1);
    configure_stream(1, 600, 64, 64, 1);
    sync();
    random_delays();

    // Held: the buffer fills and later reports are dropped
    ready_mode = 2;
    tone_bursts(0, 6, 10);
    tone_bursts(1, 6, 6);
    drops_allowed = 1;
    taken = detections;
    traffic(order, core_cycle + 6 * 384);
    wait_lanes_idle(200);
    ready_mode = 0;
    wait_cycles(600);
    foreach (expected[i])
      if (expected[i].kind == REQUIRED)
        drop_count++;
    expected.delete();
    drops_allowed = 0;
    $display("held reports: %0d delivered, %0d dropped", detections - taken, drop_count);
    if (drop_count == 0)
      fail("no report was dropped with the buffer full");
    if (detections - taken < 68 || detections - taken > 71)
      fail($sformatf("%0d reports kept while rpt_ready was low", detections - taken));
    sync();

    // Backpressure without drops
    ready_mode = 1;
    ready_percent = 30;
    tone_bursts(0, 6, 4);
    tone_bursts(1, 6, 3);
    traffic(order, core_cycle + 6 * 384);
    ready_mode = 1;
    ready_percent = 80;
    drain();
    ready_mode = 0;
    sync();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration packets
  // ---------------------------------------------------------------------------

  task automatic ignored_packets(int count);
    repeat (count) begin
      bit [63:0] word = {random.next()};
      int        opcode = random.range(0, 12);
      word[63:60] = (opcode == 0) ? 4'd0 : 4'(opcode + 3);
      send(word);
    end
  endtask

  task automatic test_config();
    int order_on   [$] = '{0, 1, 2, 3};
    int order_some [$] = '{0, 2};
    start_up();
    define_stream(0, 12'h000, 6);
    define_stream(1, 12'h040, 6);
    define_stream(2, 12'h080, 7);
    define_stream(3, 12'h100, 6);

    // Length below 6, two writes to one entry, an entry whose length reads as 12
    stream_write(0, 600, 64, 64, 2, 3, 1);
    stream_write(1, 900, 30, 20, 9, 6, 0);
    ignored_packets(3);
    stream_write(1, 500, 64, 64, 0, 6, 1);
    stream_write(2, 700, 80, 60, 3, 7, 1);
    stream_write(3, 700, 80, 60, 3, 7, 1);
    stream_write(4, 800, 64, 64, 2, 15, 1);
    clear_range(12'h050, 12'h040);
    sync();
    ignored_packets(4);
    send(status_word());
    send(status_word());
    sync();
    random_delays();
    add_packet(0, 1, 8, 0, 63.0, 120.0);
    add_packet(0, 1, 8, 0, 0.0, 100.0);
    add_packet(1, 1, 8, 0, 5.0, 100.0);
    add_packet(2, 1, 8, 0, 64.0, 100.0);
    add_packet(3, 1, 8, 0, 0.0, 130.0);
    add_packet(3, 1, 8, 0, 63.0, 100.0);
    add_packet(3, 1, 8, 0, 30.0, 60.0);
    traffic(order_on, core_cycle + 10 * 320);

    // Disabled while its packet goes on: nothing changes, then enabled again
    add_packet(1, 0, 16, 0, 33.0, 140.0);
    traffic(order_on, core_cycle + 3 * 320);
    background(order_some, core_cycle + 2000);
    wait_cycles(100);
    stream_write(1, 500, 64, 64, 4, 6, 0);
    ignored_packets(2);
    stream_write(4, 100, 200, 200, 1, 6, 1);
    sync();
    wait_background();
    traffic(order_on, core_cycle + 5 * 320);
    background(order_some, core_cycle + 1200);
    wait_cycles(100);
    stream_write(1, 500, 64, 64, 4, 6, 1);
    stream_write(4, 0, 64, 64, 4, 6, 1);
    sync();
    wait_background();
    add_packet(3, 0, 8, 0, 50.0, 100.0);
    traffic(order_on, core_cycle + 10 * 320);

    // A stream write makes the edge store invalid
    begin
      int order_zero [$] = '{0};
      wait_lanes_idle();
      stream_write(0, 600, 64, 64, 1, 3, 1);
      sync();
      add_packet(0, 0, 1, 0, 63.0, 250.0);
      add_packet(0, 1, 1, 0, 0.0, 120.0);
      add_packet(0, 2, 1, 0, 63.0, 250.0);
      repeat (3)
        event_burst(0, 0);
      wait_lanes_idle();
      stream_write(0, 600, 64, 64, 1, 3, 1);
      sync();
      add_packet(0, 0, 1, 0, 0.0, 120.0);
      repeat (2)
        event_burst(0, 0);
      traffic(order_zero, core_cycle + 200);
    end

    // A stream write during a run of its entry: the run keeps its settings, the next one takes the new
    wait_lanes_idle();
    stream_write(0, 600, 64, 64, 1, 6, 1);
    sync();
    tone_bursts(0, 12, 3);
    for (int b = 0; b < 12; b++) begin
      if (cursor < core_cycle + 24)
        cursor = core_cycle + 24;
      wait_until(cursor - 20);
      cursor = schedule_burst(0, cursor);
      if (b % 2 == 1) begin
        wait_until(cursor + 20 + 8 * (b / 2));
        stream_write(0, (b % 4 == 1) ? 2500 : 300, (b % 4 == 1) ? 40 : 90, 64, 1, 6, 1, 1);
      end
      wait_until(cursor + 64 + 60);
      sync();
      cursor = core_cycle + 30;
    end

    // Floor of zero and thresholds of zero
    background(order_some, core_cycle + 1200);
    wait_cycles(100);
    stream_write(1, 0, 0, 0, 15, 6, 1);
    sync();
    wait_background();
    traffic(order_on, core_cycle + 6 * 320);
    ignored_packets(5);
    drain();
    check_quiet_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  task automatic test_random();
    int  order [$];
    int  first = 0;
    int  count = random.range(3, 6);
    int  bits;
    int  floor;
    int  t_acq;
    int  t_trk;
    int  preamble;
    int  gap;
    bit  skew;
    real noise;
    start_up();
    first = 256 * random.range(0, 8);
    for (int s = 0; s < count; s++) begin
      bits = random.range(6, 8);
      first = ((first + (1 << bits) - 1) / (1 << bits)) * (1 << bits);
      if (random.chance(0.3))
        first += 1 << bits;
      noise = 8.0 + 10.0 * random.uniform();
      define_stream(s, first, bits, noise);
      floor = random.range(300, 1000);
      t_acq = random.range(40, 96);
      t_trk = random.range(32, 96);
      configure_stream(s, floor, t_acq, t_trk, random.range(0, 4));
      first += 1 << bits;
      order.push_back(s);
      if (random.chance(0.4))
        order.push_back(s);
    end
    sync();
    random_delays();
    ready_mode = 1;
    ready_percent = random.range(40, 100);
    for (int s = 0; s < count; s++) begin
      preamble = random.range(4, 10);
      plan_packets(s, 30, preamble, random.range(0, 8), 30, 300);
    end
    repeat (4) begin
      gap = random.range(0, 6);
      skew = random.chance(0.5);
      traffic(order, core_cycle + 2500, 0, gap, skew, random.range(0, 15));
      send(status_word());
      traffic(order, core_cycle + 1500, 0, 0, 0, 0);
      ignored_packets(1);
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic and across transfers
  // ---------------------------------------------------------------------------

  bit streams_ready = 0;

  task automatic reset_streams();
    if (!streams_ready) begin
      configure_stream(0, 600, 64, 64, 1);
      configure_stream(1, 600, 64, 64, 1);
      sync();
      streams_ready = 1;
    end
  endtask

  task automatic after_reset(bit core);
    if (core) begin
      streams_ready = 0;
      cursor = 0;
    end
    send(status_word());
    sync();
  endtask

  task automatic test_resets_packet();
    int order [$] = '{0, 1};
    start_up(12.8, 1);
    define_stream(0, 12'h000, 6);
    define_stream(1, 12'h040, 6);
    define_stream(2, 12'h500, 6);
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 8; step++) begin
        bit core = (kind != 1);
        bit link = (kind != 0);
        reset_streams();
        $display("%0.1f ns: core reset %0b, link reset %0b, %0.1f ns after a packet transfer", $realtime, core,
                 link, 0.2 + 0.4 * step);
        tone_bursts(0, 3, 3);
        tone_bursts(1, 3, 3);
        background(order, core_cycle + 250);
        wait_cycles(120);
        ignored_packets(12);
        send(status_word());
        @(posedge clk_link);
        while (!(pkt_valid && pkt_ready))
          @(posedge clk_link);
        #(0.2 + 0.4 * step);
        send(status_word());
        if (core)
          stream_write(20, 300 + 50 * step, 64, 64, 1, 6, 1);
        pulse_resets(core, link);
        wait_background();
        after_reset(core);

        // Entry 20 is enabled only if its write was accepted after the core reset
        if (core) begin
          int order_late [$] = '{2};
          add_packet(2, 0, 2, 0, real'(10 + step), 200.0);
          traffic(order_late, core_cycle + 150);
          wait_lanes_idle();
        end
      end

    // Traffic on the lanes straight through a core reset and the sweep
    reset_streams();
    tone_bursts(0, 6, 2);
    background(order, core_cycle + 200 + 150);
    wait_cycles(200);
    pulse_resets(1, 0);
    wait_background();
    after_reset(1);
    reset_streams();
    tone_bursts(0, 4, 2);
    tone_bursts(1, 4, 2);
    traffic(order, core_cycle + 600);
    drain();
  endtask

  task automatic test_resets_report();
    int order [$] = '{0, 1};
    start_up(12.8, 0);
    define_stream(0, 12'h000, 6);
    define_stream(1, 12'h040, 6);
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 8; step++) begin
        bit core = (kind != 1);
        bit link = (kind != 0);
        reset_streams();
        $display("%0.1f ns: core reset %0b, link reset %0b, %0.1f ns after a report offer", $realtime, core, link,
                 0.2 + 0.4 * step);

        // Reports wait in the output stage, the crossing FIFO and the buffer
        ready_mode = 3;
        ready_manual = 0;
        tone_bursts(0, 2, 5);
        tone_bursts(1, 2, 5);
        traffic(order, core_cycle + 200);
        wait_lanes_idle(150);
        @(posedge clk_link);
        ready_manual = 1;
        #(0.2 + 0.4 * step);
        pulse_resets(core, link);
        ready_mode = 0;
        wait_cycles(40);
        after_reset(core);
        wait_cycles(100);
        if (link && !core && lossy_lost == 0)
          fail("a link reset kept every report of the output stage and the crossing FIFO");
      end

    // Report offered through a whole core reset, taken in the first cycle after it
    for (int step = 0; step < 4; step++) begin
      reset_streams();
      $display("%0.1f ns: core reset with a report offered and rpt_ready low", $realtime);
      ready_mode = 3;
      ready_manual = 0;
      tone_bursts(0, 1, 4);
      traffic(order, core_cycle + 60);
      wait_lanes_idle(150);
      #(0.07 + 0.3 * step);
      pulse_resets(1, 0);
      @(negedge clk_link);
      ready_manual = 1;
      wait_cycles(40);
      ready_mode = 0;
      after_reset(1);
    end
    drain();

    // With test_mode high the core sees the link reset at once, so a report that entered the buffer at
    // the last edge before it cannot reach the crossing FIFO and must be sent after the reset.
    test_mode = 1'b1;
    for (int step = 0; step < 2; step++) begin
      int        order_one [$] = '{0};
      longint    give_up;
      reset_streams();
      clear_range(12'h000, 12'h03F);
      sync();
      $display("%0.1f ns: link reset in test mode just after a report entered the buffer", $realtime);
      tone_bursts(0, 1, 1);
      traffic(order_one, core_cycle + 60);
      give_up = core_cycle + 200;
      while (expected.size() == 0 && core_cycle < give_up)
        @(negedge clk_core);
      if (expected.size() == 0) begin
        fail("no detection from a single tone");
        break;
      end
      wait_until(expected[0].cycle + 1);
      #(0.05 + 0.25 * step);
      pulse_resets(0, 1);
      wait_cycles(40);
      after_reset(0);
      drain();
    end
    test_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Requests that meet in mid-burst
  // ---------------------------------------------------------------------------

  // Next issue of a tag, as the model sees it
  task automatic wait_issue(bit [11:0] tag, int timeout_cycles = 4000);
    longint previous = model.detector.last_read[tag];
    longint start = core_cycle;
    while (model.detector.last_read[tag] == previous) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("tag %03h not issued within %0d cycles", tag, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic wait_taken(longint index, int timeout_cycles = 2000);
    longint start = core_cycle;
    while (packets_taken <= index) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("packet %0d not taken within %0d cycles", index, timeout_cycles));
        return;
      end
    end
  endtask

  // Bursts of one stream without a gap, then a gap
  task automatic burst_group(int index, int count, int gap_after);
    if (cursor < core_cycle + 24)
      cursor = core_cycle + 24;
    wait_until(cursor - 20);
    repeat (count) begin
      cursor = schedule_burst(index, cursor);
      cursor += 1 << stream_bits[index];
    end
    cursor += gap_after;
  endtask

  task automatic test_meetings();
    int     order_pair  [$] = '{1, 0};
    int     order_three [$] = '{2, 1, 0};
    int     write_bin   [6] = '{10, 30, 5, 20, 36, 2};
    longint floors      [6] = '{2500, 300, 800, 1200, 700, 450};
    int     t_acq       [6] = '{40, 90, 64, 64, 50, 64};
    bit     enable      [6] = '{1, 1, 1, 0, 1, 1};
    longint overflows_before;
    longint mismatches_before;
    bit     split_seen;
    start_up();
    define_stream(0, 12'h000, 6);
    define_stream(1, 12'h080, 7);
    define_stream(2, 12'h100, 8);
    configure_stream(0, 600, 64, 64, 1);
    configure_stream(1, 600, 64, 64, 2);
    configure_stream(2, 600, 64, 56, 2);
    sync();

    // Write to entry 0 while its run is in flight. The next run would start at once, so it is held
    // until the write has taken effect, and a burst that follows without a gap fills the FIFOs by the
    // length of the hold. The lanes carry no skew to keep that backlog inside the FIFOs. A second
    // write in the queue would lengthen the hold by a latency that is not specified, and could
    // overflow them, so two writes to one entry are sent below, where no run waits.
    random_delays(0);
    for (int group = 0; group < 6; group++) begin
      for (int b = 0; b < 3; b++)
        add_packet(0, b, 1, 0, ((group + b) % 2) ? 41.0 : 20.0, 150.0);
      burst_group(0, 3, 50);
      wait_issue(12'(write_bin[group]));
      stream_write(0, floors[group], t_acq[group], 64, 1, 6, enable[group], 0, 1);
      wait_lanes_idle();
      sync();
    end
    $display("stream writes during a run: %0d cycles held", model.aligner.config_holds);
    if (model.aligner.config_holds == 0)
      fail("no run was held behind a stream write");

    // Writes to an entry whose next run starts later, under sustained bursts with skew
    random_delays();
    plan_packets(0, 40, 4, 2);
    plan_packets(1, 20, 4, 2);
    background(order_pair, core_cycle + 12 * 192);
    for (int n = 0; n < 4; n++) begin
      wait_issue(12'h08A);
      stream_write(3, 500 + 150 * n, 64 - 8 * n, 64, 2, 7, 1, 0, 1);
      wait_issue(12'h0DA);
      stream_write(0, 400 + 200 * n, 48 + 8 * n, 64, 1, 6, 1, 0, 1);
      wait_issue(12'h00A);
      stream_write(2, 700 - 100 * n, 64, 48, 2, 7, 1, 0, 1);
      sync();
    end
    wait_background();
    drain();

    // Clears in mid-burst: each one just after a bin of its tag was issued, while that bin's
    // read-modify-write is in flight, so the clear must land after the write-back. The next bin of the
    // tag comes one period of the three streams later and must see a zero context.
    random_delays();
    add_packet(2, 0, 90, 0, 100.0, 150.0, 0.1);
    add_packet(2, 0, 90, 0, 180.0, 120.0, -0.2);
    add_packet(1, 0, 90, 0, 71.0, 130.0, 0.2);
    add_packet(0, 0, 90, 0, 20.0, 140.0);
    background(order_three, core_cycle + 30 * 448);
    wait_cycles(6 * 448);
    for (int step = 0; step < 14; step++) begin
      bit [11:0] tag = (step % 2) ? 12'h0C7 : 12'h164;
      wait_issue(tag);
      wait_cycles(step);
      clear_range(tag, tag);
      sync();
    end

    // A range around bins in flight, overlapping clears of one tag, two writes to one entry
    wait_issue(12'h1B9);
    clear_range(12'h1B0, 12'h1B9);
    clear_range(12'h1B4, 12'h1B5);
    clear_range(12'h1B4, 12'h1B4);
    sync();
    wait_issue(12'h00C);
    stream_write(0, 900, 40, 64, 1, 6, 1, 0, 1);
    stream_write(0, 650, 64, 64, 1, 6, 1, 0, 1);
    wait_issue(12'h150);
    stream_write(5, 350, 64, 40, 2, 8, 1, 0, 1);
    wait_issue(12'h1C0);
    stream_write(6, 900, 80, 80, 2, 8, 1, 0, 1);
    sync();
    wait_background();
    drain();

    // Table port full. Single-bin runs of other entries, one a cycle, leave their floor write-backs
    // waiting behind the run reads. Those entries are enabled, so that each run has a floor to write.
    // From the twelfth run start on, the head is held while write-backs are produced. After ten such
    // runs the last bin of entry 2 and the first of entry 3 follow, the latter is held, and both
    // become edge bins and peaks. After eleven the hold falls before entry 2's bin.
    random_delays(0);
    split_seen = 0;
    configure_stream(1, 600, 64, 64, 1);
    for (int entry = 16; entry < 48; entry++)
      stream_write(entry, 1000, 64, 64, 1, 6, 1);
    for (int length = 9; length < 13; length++) begin
      longint start;
      clear_range(12'h080, 12'h0FF);
      sync();
      wait_lanes_idle(60);
      start = core_cycle + 30;
      for (int m = 0; m < length; m++)
        for (int l = 0; l < 8; l++)
          schedule_lane(l, start + m, 12'(64 * (16 + m % 32) + m % 16), '0);
      cursor = start + length;
      forced_bins[63] = flat_bin(300);
      forced_bins[64] = flat_bin(250);
      cut_burst(1, 65, 60, 63);
      forced_bins.delete();
      wait_lanes_idle(60);
      foreach (model.aligner.port_hold_tags[i])
        if (model.aligner.port_hold_tags[i] == 12'h0C0)
          split_seen = 1;
      model.aligner.port_hold_tags.delete();
    end
    sync();
    $display("table port holds: %0d", model.aligner.port_holds);
    if (!split_seen)
      fail("no table port hold fell between the entries of stream 0x080");

    // FIFO of 16 bins full when its head leaves at the same edge, alone and with a mismatch
    overflows_before = model.aligner.overflows;
    mismatches_before = model.aligner.mismatches;
    random_delays(0);
    extra_delay[7] = 15;
    event_burst(0, 40);
    random_delays(0);
    extra_delay[7] = 15;
    tag_offset[7] = 64;
    event_burst(0, 40);
    random_delays(0);
    burst_group(0, 2, 0);
    wait_lanes_idle();
    sync();
    $display("counters: holds %0d overflows %0d mismatches %0d", model.aligner.holds, model.aligner.overflows,
             model.aligner.mismatches);
    if (model.aligner.overflows - overflows_before != 2 || model.aligner.mismatches - mismatches_before != 1)
      fail("the full FIFO cases did not give two overflows and one mismatch in the model");
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Counter saturation
  // ---------------------------------------------------------------------------

  // Dropped reports past 65535. With a floor of 0 every non-zero metric is a hit, so a burst with
  // every other bin at a flat level gives 32 peaks, and the next burst moves them to the other bins
  // while the first ones fall back to a count of 0. With rpt_ready low all but the first reports are
  // dropped. The hold count saturates in the cut run. Bins combined wraps at 2^32, which is not
  // reached. Overflows and mismatches each cost a flush and eight quiet cycles, so 65,536 of either
  // would take over 650,000 cycles and are not driven here.
  task automatic test_saturation();
    localparam int BURSTS = 2060;
    longint start;
    start_up();
    define_stream(0, 12'h000, 6);
    stream_write(0, 0, 64, 64, 1, 6, 1);
    sync();
    random_delays();
    ready_mode = 2;
    drops_allowed = 1;
    start = core_cycle + 40;
    for (int b = 0; b < BURSTS; b++) begin
      if (b % 4 == 0)
        wait_until(start + 64 * b - 200);
      for (int j = 0; j < 64; j++) begin
        bit [159:0] samples = (j % 2 == b % 2) ? flat_bin(200) : '0;
        for (int l = 0; l < 8; l++)
          schedule_lane(l, start + 64 * b + j + lane_delay[l], 12'(j), samples[20 * l +: 20]);
      end
    end
    wait_lanes_idle(200);
    ready_mode = 0;
    wait_cycles(600);
    foreach (expected[i])
      if (expected[i].kind == REQUIRED)
        drop_count++;
    expected.delete();
    drops_allowed = 0;
    $display("reports: %0d delivered, %0d dropped", detections, drop_count);
    if (drop_count <= 65535)
      fail($sformatf("only %0d reports dropped", drop_count));
    sync();
    send(status_word());
    sync();
  endtask

  // ---------------------------------------------------------------------------
  // Resets at their minimum length across the clock crossings
  // ---------------------------------------------------------------------------

  // Both resets fall together or one alone, for exactly 12.8 ns. A packet is offered from inside the
  // reset, so the first cycle in which pkt_ready is high again takes it or one queued before it.
  task automatic reset_with_access(bit core, bit link, bit [63:0] access, output longint index);
    longint rises;
    longint oldest;
    if (core)
      rst_core_n = 1'b0;
    if (link)
      rst_link_n = 1'b0;
    rises = ready_rises;
    #0.4;
    oldest = packets_taken;
    send_packet(access, index);
    #12.4;
    if (core)
      rst_core_n = 1'b1;
    if (link)
      rst_link_n = 1'b1;
    wait_taken(index, 600);
    if (ready_rises != rises + 1 || rise_taken != oldest)
      fail($sformatf("packet %0d not taken at the first edge with pkt_ready high after the reset", oldest));
  endtask

  // Entries 20 and 21 after a reset: both enabled and seen through a detection each
  task automatic check_entries(int step);
    int order_late [$] = '{2, 3};
    add_packet(2, 0, 2, 0, real'(10 + step), 200.0);
    add_packet(3, 0, 2, 0, real'(30 + step), 200.0);
    traffic(order_late, core_cycle + 300);
    wait_lanes_idle();
  endtask

  task automatic test_resets_crossing();
    int order [$] = '{0, 1};
    start_up(12.8, 0);
    define_stream(0, 12'h000, 6);
    define_stream(1, 12'h040, 6);
    define_stream(2, 12'h500, 6);
    define_stream(3, 12'h540, 6);

    // Packet crossing: a stream write taken by the link, then a reset in each core cycle after it
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 12; step++) begin
        bit     core = (kind != 1);
        bit     link = (kind != 0);
        longint index;
        reset_streams();
        tone_bursts(0, 2, 3);
        tone_bursts(1, 2, 3);
        background(order, core_cycle + 160);
        wait_cycles(60);
        stream_write(20, 300 + 40 * step, 64, 64, 1, 6, 1);
        wait_taken(packets_pushed - 1);
        #(0.15 + 0.909 * step + 0.07 * kind);
        $display("%0.1f ns: core reset %0b, link reset %0b, %0d cycles into a packet crossing", $realtime,
                 core, link, step);
        reset_with_access(core, link, stream_write_word(21, 500 + 20 * step, 64, 64, 1, 6, 1), index);
        pending.push_back('{1, index, 0, 0, 21, '{500 + 20 * step, 64, 64, 1, 6, 1}, 0, 0});
        wait_background();
        after_reset(core);

        // A link reset may drop the write or not, so it is sent again. A core reset drops it.
        if (link && !core)
          stream_write(20, 300 + 40 * step, 64, 64, 1, 6, 1);
        else
          stream_write(20, 700, 64, 64, 1, 6, 1);
        sync();
        check_entries(step);
      end

    // Report crossing: a detection report enters the buffer, then a reset in each core cycle after it
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 12; step++) begin
        bit     core = (kind != 1);
        bit     link = (kind != 0);
        int     order_one [$] = '{0};
        longint index;
        longint give_up;
        reset_streams();
        clear_range(12'h000, 12'h03F);
        sync();
        ready_mode = (step % 3 == 2) ? 1 : 0;
        ready_percent = 50;
        tone_bursts(0, 1, 2);
        traffic(order_one, core_cycle + 60);
        give_up = core_cycle + 200;
        while (expected.size() == 0 && core_cycle < give_up)
          @(negedge clk_core);
        if (expected.size() == 0) begin
          fail("no detection from two tones");
          break;
        end
        wait_until(expected[0].cycle + 1 + step);
        #(0.1 + 0.06 * kind);
        $display("%0.1f ns: core reset %0b, link reset %0b, %0d cycles after a report entered the buffer",
                 $realtime, core, link, step);
        reset_with_access(core, link, status_word(), index);
        ready_mode = 0;
        wait_cycles(40);
        after_reset(core);
        drain();
      end

    // Random state: skewed and cut bursts, random rpt_ready, packets and reports in flight. No status
    // request is sent before the reset, since one that a link reset drops could not be told from the
    // next one while the counters stand still.
    for (int n = 0; n < 9; n++) begin
      bit     core = (n % 3 != 1);
      bit     link = (n % 3 != 0);
      longint index;
      reset_streams();
      random_delays();
      ready_mode = 1;
      ready_percent = random.range(20, 100);
      plan_packets(0, 8, 2, 1);
      plan_packets(1, 8, 2, 1);
      cursor = core_cycle + 24;
      background_busy = 1;
      fork
        begin
          traffic(order, core_cycle + 150, 0, 3, 1, 30);
          background_busy = 0;
        end
      join_none
      wait_cycles(random.range(40, 140));
      ignored_packets(random.range(0, 3));
      stream_write(20, random.range(300, 900), 64, 64, 1, 6, 1);
      clear_range(12'h540, 12'h57F);
      wait_cycles(random.range(0, 12));
      #(random.uniform() * 1.6);
      $display("%0.1f ns: core reset %0b, link reset %0b from a random state", $realtime, core, link);
      reset_with_access(core, link, stream_write_word(21, 800, 64, 64, 1, 6, 1), index);
      pending.push_back('{1, index, 0, 0, 21, '{800, 64, 64, 1, 6, 1}, 0, 0});
      wait_background();
      wait_lanes_idle(40);
      ready_mode = 0;
      after_reset(core);
      stream_write(20, 640, 64, 64, 1, 6, 1);
      clear_range(12'h540, 12'h57F);
      sync();
      check_entries(n);
      drain();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "meetings":        test_meetings();
      "saturation":      test_saturation();
      "resets_crossing": test_resets_crossing();
      "workload":      test_workload();
      "skew":          test_skew();
      "mismatch":      test_mismatch();
      "clears":        test_clears();
      "cut":           test_cut();
      "boundary":      test_boundary();
      "offset":        test_offset();
      "report_full":   test_report_full();
      "config":        test_config();
      "random":        test_random();
      "resets_packet": test_resets_packet();
      "resets_report": test_resets_report();
      default:         fail({"unknown test ", name});
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // A run may list several tests, separated by commas. Each starts from both resets with the next seed.
  function automatic void split_tests(string list, ref string names [$]);
    int from = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  task automatic fresh_state();
    for (int l = 0; l < 8; l++) begin
      lane_delay[l] = 0;
      tag_offset[l] = 0;
      extra_delay[l] = 0;
    end
    glitch_lane = -1;
    zero_first = -1;
    zero_last = -1;
    forced_bins.delete();
    ready_mode = 0;
    drops_allowed = 0;
    streams_ready = 0;
    window_open = 0;
    test_mode = 1'b0;
  endtask

  initial begin
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int l = 0; l < 8; l++)
      lane_free[l] = 0;
    split_tests(test_name, names);
    foreach (names[n]) begin
      random = new(longint'(seed + n) * 1000 + longint'(names[n].len()) * 7 + names[n][0]);
      junk = new(longint'(seed + n) + 77);
      fresh_state();
      $display("test %s seed %0d core period %0.3f ns", names[n], seed + n, core_period);
      run_test(names[n]);
    end
    if (errors == 0 && !lanes_idle())
      fail("traffic still scheduled at the end");
    $display("%0d cycles, %0d reports taken, %0d detections", core_cycle, reports_taken, detections);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors > 0) begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    real   limit = 0.0;
    string list = "workload";
    string names [$];
    void'($value$plusargs("test=%s", list));
    split_tests(list, names);
    foreach (names[n])
      case (names[n])
        "cut":        limit += 250000.0;
        "saturation": limit += 400000.0;
        default:      limit += 120000.0;
      endcase
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
