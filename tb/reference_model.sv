// -----------------------------------------------------------------------------
// reference_model.sv -- bit-accurate reference model of the detector
// -----------------------------------------------------------------------------

package saida_pdet_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Sizes and latencies
  // ---------------------------------------------------------------------------

  localparam int ANTENNAS           = 8;
  localparam int CONTEXTS           = 4096;
  localparam int ENTRIES            = 64;
  localparam int FIFO_DEPTH         = 16;
  localparam int LANE_LATENCY       = 3;
  localparam int DECISION_LATENCY   = 11;
  localparam int COLLISION_DISTANCE = 13;
  localparam int WRITE_LATENCY      = 14;
  localparam int QUIET_CYCLES       = 8;
  localparam int WRITE_BACK_DELAY   = 10;
  localparam int CONFIG_ARRIVAL     = 16;
  localparam longint METRIC_MAX     = 64'hFF_FFFF;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct {
    int hi [ANTENNAS];
    int hq [ANTENNAS];
    int count;
    bit valid;
    int eshift;
  } context_t;

  typedef struct {
    longint floor;
    int     t_acq;
    int     t_trk;
    int     p_confirm;
    int     length;
    bit     enable;
  } entry_t;

  typedef struct {
    bit        valid;
    bit [11:0] tag;
    bit [19:0] bin;
  } lane_word_t;

  typedef struct {
    bit [127:0] word;
    longint     cycle;
  } report_t;

  typedef struct {
    longint cycle;
    longint issued;
    longint holds;
    longint config_holds;
    longint config_events;
    longint port_episodes;
    longint overflows;
    longint mismatches;
  } snapshot_t;

  typedef struct {
    longint cycle;
    int     entry;
  } run_end_t;

  typedef struct {
    longint accepted;
    int     entry;
    entry_t value;
  } timed_write_t;

  typedef struct {
    bit [11:0]  tag;
    bit [159:0] samples;
    longint     cycle;
    longint     serial;
    context_t   ctx;
    entry_t     settings;
    longint     floor;
    longint     si;
    longint     sq;
    longint     metric;
    bit         hit;
    bit         left_valid;
    longint     left_metric;
    bit         is_last;
    bit         right_valid;
    longint     right_metric;
  } decision_t;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  function automatic int sext10(bit [9:0] value);
    return {{22{value[9]}}, value};
  endfunction

  function automatic int bin_i(bit [159:0] samples, int antenna);
    return sext10(samples[20 * antenna + 10 +: 10]);
  endfunction

  function automatic int bin_q(bit [159:0] samples, int antenna);
    return sext10(samples[20 * antenna +: 10]);
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int rnd14(int value);
    return int'(clamp((value + 32) >>> 6, -127, 127));
  endfunction

  function automatic int rnd10(int value);
    return int'(clamp((value + 2) >>> 2, -127, 127));
  endfunction

  function automatic int floor_log2(longint value);
    int result = 0;
    while (value > 1) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic int stream_bits(int length);
    return int'(clamp(length, 6, 12));
  endfunction

  // Combined sum and metric of one bin against its context
  function automatic void combine(input context_t ctx, input bit [159:0] samples,
                                  output longint si, output longint sq,
                                  output longint metric);
    longint power;
    si = 0;
    sq = 0;
    for (int a = 0; a < ANTENNAS; a++) begin
      int xi = bin_i(samples, a);
      int xq = bin_q(samples, a);
      int wi;
      int wq;
      if (ctx.valid) begin
        wi = rnd14(ctx.hi[a]);
        wq = rnd14(ctx.hq[a]);
      end else begin
        wi = rnd10(xi);
        wq = rnd10(xq);
      end
      si += longint'(wi) * xi + longint'(wq) * xq;
      sq += longint'(wi) * xq - longint'(wq) * xi;
    end
    if (ctx.valid) begin
      power = si * si + sq * sq;
      metric = clamp(power >> ctx.eshift, 0, METRIC_MAX);
    end else begin
      metric = si;
    end
  endfunction

  // Load or leaky-integrator update at a confirmed bin
  function automatic context_t update_estimates(context_t ctx, bit [159:0] samples,
                                                longint si, longint sq);
    context_t next = ctx;
    longint abs_i = (si < 0) ? -si : si;
    longint abs_q = (sq < 0) ? -sq : sq;
    longint energy = 0;
    for (int a = 0; a < ANTENNAS; a++) begin
      int xi = bin_i(samples, a);
      int xq = bin_q(samples, a);
      int ri;
      int rq;
      if (!ctx.valid) begin
        next.hi[a] = int'(clamp(16 * xi, -8191, 8191));
        next.hq[a] = int'(clamp(16 * xq, -8191, 8191));
      end else begin
        if (abs_q <= abs_i && si >= 0) begin
          ri = xi;
          rq = xq;
        end else if (abs_q > abs_i && sq > 0) begin
          ri = xq;
          rq = -xi;
        end else if (abs_q <= abs_i) begin
          ri = -xi;
          rq = -xq;
        end else begin
          ri = -xq;
          rq = xi;
        end
        next.hi[a] = ctx.hi[a] + ((int'(clamp(16 * ri, -8191, 8191)) - ctx.hi[a]) >>> 3);
        next.hq[a] = ctx.hq[a] + ((int'(clamp(16 * rq, -8191, 8191)) - ctx.hq[a]) >>> 3);
      end
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      longint wi = rnd14(next.hi[a]);
      longint wq = rnd14(next.hq[a]);
      energy += wi * wi + wq * wq;
    end
    next.valid = 1'b1;
    next.eshift = (energy == 0) ? 0 : floor_log2(energy);
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Detector: bins in issue order, runs, neighbours, persistence
  // ---------------------------------------------------------------------------

  class detector_model;

    context_t  contexts    [CONTEXTS];
    entry_t    entries     [ENTRIES];
    longint    edge_metric [ENTRIES];
    bit        edge_valid  [ENTRIES];
    longint    last_read   [CONTEXTS];

    bit        run_open;
    int        run_entry;
    entry_t    run_settings;
    longint    run_floor;
    longint    run_accumulator;

    bit        last_exists;
    longint    last_cycle;
    int        last_tag;
    longint    last_metric;

    bit        chain_valid;
    longint    chain_metric;

    bit        pending;
    decision_t held;

    longint    issued;
    report_t   reports [$];
    string     faults  [$];

    bit        entry_busy  [ENTRIES];
    bit        clear_busy  [CONTEXTS];

    function new();
      reset();
    endfunction

    function void reset();
      context_t zero_context;
      entry_t   zero_entry;
      zero_context.count = 0;
      zero_context.valid = 0;
      zero_context.eshift = 0;
      foreach (zero_context.hi[a]) begin
        zero_context.hi[a] = 0;
        zero_context.hq[a] = 0;
      end
      zero_entry = '{0, 0, 0, 0, 0, 0};
      foreach (contexts[t]) begin
        contexts[t] = zero_context;
        last_read[t] = -1000;
        clear_busy[t] = 0;
      end
      foreach (entries[e]) begin
        entries[e] = zero_entry;
        edge_valid[e] = 0;
        edge_metric[e] = 0;
        entry_busy[e] = 0;
      end
      run_open = 0;
      last_exists = 0;
      chain_valid = 0;
      pending = 0;
      issued = 0;
      reports.delete();
    endfunction

    // Configuration, applied once the bench has seen it take effect
    function void stream_write(int entry, entry_t value);
      entries[entry] = value;
      edge_valid[entry] = 0;
      entry_busy[entry] = 0;
    endfunction

    function void clear_range(int first, int last);
      context_t zero_context;
      zero_context.count = 0;
      zero_context.valid = 0;
      zero_context.eshift = 0;
      foreach (zero_context.hi[a]) begin
        zero_context.hi[a] = 0;
        zero_context.hq[a] = 0;
      end
      for (int t = first; t <= last; t++) begin
        contexts[t] = zero_context;
        clear_busy[t] = 0;
      end
    endfunction

    function void close_run();
      if (run_open && run_settings.enable)
        entries[run_entry].floor = clamp(run_accumulator >>> 7, 0, METRIC_MAX);
      run_open = 0;
    endfunction

    function void decide(decision_t d, bit right_valid, longint right_metric);
      bit       peak;
      int       confirm;
      int       count;
      bit       confirmed;
      context_t ctx;
      if (!d.settings.enable)
        return;
      peak = d.hit && (!d.left_valid || d.metric >= d.left_metric) &&
             (!right_valid || d.metric > right_metric);
      confirm = (d.settings.p_confirm < 1) ? 1 : d.settings.p_confirm;
      ctx = d.ctx;
      count = peak ? ((ctx.count < 15) ? ctx.count + 1 : 15) : ((ctx.count > 0) ? ctx.count - 1 : 0);
      confirmed = peak && count >= confirm;
      if (confirmed && ctx.count < confirm) begin
        report_t r;
        r.word = '0;
        r.word[127:124] = 4'd1;
        r.word[123:112] = d.tag;
        r.word[111:88]  = d.metric[23:0];
        r.word[87:64]   = d.floor[23:0];
        r.word[63:60]   = count[3:0];
        r.word[59]      = d.ctx.valid;
        r.word[15:0]    = d.serial[15:0];
        r.cycle = d.cycle + DECISION_LATENCY;
        reports.push_back(r);
      end
      if (confirmed)
        ctx = update_estimates(ctx, d.samples, d.si, d.sq);
      ctx.count = count;
      if (count == 0)
        ctx.valid = 0;
      contexts[d.tag] = ctx;
    endfunction

    function void issue(bit [11:0] tag, bit [159:0] samples, longint cycle);
      int        entry = tag[11:6];
      bit        follows;
      decision_t d;
      int        k;
      int        first;
      int        first_entry;
      longint    limit;

      if (cycle - last_read[tag] < WRITE_LATENCY)
        faults.push_back($sformatf("tag %03h issued again %0d cycles after its read", tag,
                                   cycle - last_read[tag]));
      last_read[tag] = cycle;
      if (entry_busy[entry])
        faults.push_back($sformatf("tag %03h issued while a write to entry %0d is pending", tag, entry));
      if (clear_busy[tag] && samples != '0)
        faults.push_back($sformatf("tag %03h carries a bin while its clear is pending", tag));

      follows = last_exists && cycle == last_cycle + 1 && tag == 12'(last_tag + 1);

      // Runs
      if (!(run_open && follows && entry == run_entry)) begin
        close_run();
        run_open = 1;
        run_entry = entry;
        run_settings = entries[entry];
        run_floor = entries[entry].floor;
        run_accumulator = run_floor * 128;
      end

      // Metric and hit
      d.tag = tag;
      d.samples = samples;
      d.cycle = cycle;
      d.serial = issued;
      d.ctx = contexts[tag];
      d.settings = run_settings;
      d.floor = run_floor;
      combine(d.ctx, samples, d.si, d.sq, d.metric);
      d.hit = run_settings.enable &&
              (16 * d.metric > run_floor * (d.ctx.valid ? run_settings.t_trk : run_settings.t_acq));
      if (run_settings.enable) begin
        limit = 4 * run_floor;
        run_accumulator += ((d.metric < limit) ? d.metric : limit) - run_floor;
      end

      // Neighbours
      k = stream_bits(run_settings.length);
      first = tag & ~((1 << k) - 1);
      first_entry = first >> 6;
      d.is_last = (tag == first + (1 << k) - 1);
      if (tag != first) begin
        d.left_valid = follows;
        d.left_metric = last_metric;
      end else begin
        d.left_valid = edge_valid[first_entry];
        d.left_metric = edge_metric[first_entry];
      end
      if (tag == first) begin
        chain_valid = 1;
        chain_metric = d.metric;
      end else if (!follows) begin
        chain_valid = 0;
      end
      d.right_valid = 0;
      d.right_metric = 0;
      if (d.is_last) begin
        d.right_valid = chain_valid;
        d.right_metric = chain_metric;
        edge_metric[first_entry] = d.metric;
        edge_valid[first_entry] = 1;
      end

      // Decision of the previous bin
      if (pending) begin
        if (held.is_last)
          decide(held, held.right_valid, held.right_metric);
        else
          decide(held, follows, d.metric);
        pending = 0;
      end
      held = d;
      pending = 1;

      last_exists = 1;
      last_cycle = cycle;
      last_tag = tag;
      last_metric = d.metric;
      issued++;
    endfunction

    // Called every cycle after the issue: ends runs and decides bins without a successor
    function void tick(longint cycle);
      if (pending && held.cycle < cycle) begin
        if (held.is_last)
          decide(held, held.right_valid, held.right_metric);
        else
          decide(held, 0, 0);
        pending = 0;
      end
      if (run_open && last_cycle < cycle)
        close_run();
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Aligner: lane latency, skew FIFOs, admission, tag match, holds
  // ---------------------------------------------------------------------------

  class aligner_model;

    lane_word_t pipe       [LANE_LATENCY][ANTENNAS];
    lane_word_t fifo       [ANTENNAS][$];
    bit         blocked    [ANTENNAS];
    bit         armed      [ANTENNAS];
    bit         prev_valid [ANTENNAS];
    bit [11:0]  prev_tag   [ANTENNAS];
    int         quiet;
    bit         enabled;

    bit         history_valid [16];
    bit [3:0]   history_bank  [16];
    run_end_t   run_ends      [$];
    int         floors_waiting [$];
    bit         read_captured;
    bit         port_free;
    longint     config_last;
    longint     port_last;
    bit         config_waiting [ENTRIES];
    int         config_early   [ENTRIES];
    bit         last_issue;
    longint     last_cycle;
    bit [11:0]  last_tag;

    longint     holds;
    longint     port_holds;
    longint     port_episodes;
    longint     config_holds;
    longint     config_events;
    longint     overflows;
    longint     mismatches;
    bit [11:0]  port_hold_tags [$];

    bit         issue_valid;
    bit [11:0]  issue_tag;
    bit [159:0] issue_bins;
    string      faults [$];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (pipe[s, l])
        pipe[s][l].valid = 0;
      flush();
      foreach (prev_valid[l])
        prev_valid[l] = 0;
      foreach (history_valid[i])
        history_valid[i] = 0;
      foreach (config_waiting[e]) begin
        config_waiting[e] = 0;
        config_early[e] = 0;
      end
      enabled = 0;
      quiet = 0;
      holds = 0;
      port_holds = 0;
      port_episodes = 0;
      config_holds = 0;
      config_events = 0;
      config_last = -10;
      port_last = -10;
      overflows = 0;
      mismatches = 0;
      last_issue = 0;
      run_ends.delete();
      floors_waiting.delete();
      port_hold_tags.delete();
      read_captured = 0;
      port_free = 1;
    endfunction

    // No run of the entry is open and its floor write-back has been written
    function bit entry_settled(int entry, longint cycle);
      if (last_issue && last_cycle == cycle && last_tag[11:6] == entry)
        return 0;
      foreach (run_ends[i])
        if (run_ends[i].entry == entry)
          return 0;
      foreach (floors_waiting[i])
        if (floors_waiting[i] == entry)
          return 0;
      return 1;
    endfunction

    function void flush();
      foreach (fifo[l]) begin
        fifo[l].delete();
        blocked[l] = 1;
        armed[l] = 0;
      end
      quiet = 0;
    endfunction

    function void enable();
      enabled = 1;
      flush();
    endfunction

    // One clk_core edge: sample holds the lane ports as captured at this edge
    function void step(longint cycle, lane_word_t sample [ANTENNAS]);
      lane_word_t arriving [ANTENNAS];
      int         held [ANTENNAS];
      bit         all_present;
      bit         equal;
      bit         hold;
      bit         flush_now;
      bit         overflow;
      bit         any_start;
      bit         run_start;
      bit         collision;
      bit         port_full;
      bit         read_now;
      bit         written;
      bit         config_held = config_last == cycle - 1;
      int         produced [$];
      int         slot;

      foreach (arriving[l])
        arriving[l] = pipe[LANE_LATENCY - 1][l];
      for (int s = LANE_LATENCY - 1; s > 0; s--)
        pipe[s] = pipe[s - 1];
      foreach (sample[l])
        pipe[0][l] = sample[l];

      // Floor write-backs are produced 10 cycles after a run's last bin and wait for a cycle in which
      // the table's port captures no run read.
      while (run_ends.size() > 0 && run_ends[0].cycle + WRITE_BACK_DELAY <= cycle)
        produced.push_back(run_ends.pop_front().entry);

      // Issue from the heads as they stood before this edge
      foreach (fifo[l])
        held[l] = fifo[l].size();
      issue_valid = 0;
      flush_now = 0;
      all_present = 1;
      foreach (fifo[l])
        if (fifo[l].size() == 0)
          all_present = 0;
      if (enabled && all_present) begin
        equal = 1;
        foreach (fifo[l])
          if (fifo[l][0].tag != fifo[0][0].tag)
            equal = 0;
        run_start = !(last_issue && last_cycle == cycle - 1 && fifo[0][0].tag == 12'(last_tag + 1) &&
                      fifo[0][0].tag[11:6] == last_tag[11:6]);
        if (!equal) begin
          mismatches++;
          flush_now = 1;
        end else begin
          slot = int'((cycle - COLLISION_DISTANCE) % 16);
          collision = history_valid[slot] && history_bank[slot] == fifo[0][0].tag[3:0];
          port_full = run_start && floors_waiting.size() + produced.size() >= 2;
          hold = collision || port_full || (run_start && config_waiting[fifo[0][0].tag[11:6]]);
          if (collision || port_full) begin
            holds++;
            if (!collision) begin
              if (port_last != cycle - 1)
                port_episodes++;
              port_last = cycle;
              port_holds++;
              port_hold_tags.push_back(fifo[0][0].tag);
            end
          end else if (hold) begin
            if (!config_held)
              config_events++;
            config_holds++;
            config_last = cycle;
          end else begin
            if (run_start && config_early[fifo[0][0].tag[11:6]] > 0)
              faults.push_back($sformatf("tag %03h starts a run while a write to its entry crosses the link",
                                         fifo[0][0].tag));
            issue_valid = 1;
            issue_tag = fifo[0][0].tag;
            foreach (fifo[l]) begin
              issue_bins[20 * l +: 20] = fifo[l][0].bin;
              void'(fifo[l].pop_front());
            end
          end
        end
      end
      slot = int'(cycle % 16);
      history_valid[slot] = issue_valid;
      history_bank[slot] = issue_tag[3:0];

      // Runs that ended, and the table's port. A configuration write takes only a cycle with neither a
      // read nor a write-back, and none waiting.
      foreach (produced[i])
        floors_waiting.push_back(produced[i]);
      read_now = read_captured;
      written = 0;
      if (!read_now && floors_waiting.size() > 0) begin
        void'(floors_waiting.pop_front());
        written = 1;
      end
      port_free = !read_now && !written && floors_waiting.size() == 0;
      read_captured = 0;
      if (issue_valid) begin
        if (!(last_issue && last_cycle == cycle - 1 && issue_tag == 12'(last_tag + 1) &&
              issue_tag[11:6] == last_tag[11:6])) begin
          if (last_issue && last_cycle == cycle - 1)
            run_ends.push_back('{last_cycle, int'(last_tag[11:6])});
          read_captured = 1;
        end
        last_issue = 1;
        last_cycle = cycle;
        last_tag = issue_tag;
      end else if (last_issue && last_cycle == cycle - 1) begin
        run_ends.push_back('{last_cycle, int'(last_tag[11:6])});
      end

      // Admission and writes at the FIFO inputs. A FIFO that holds 16 bins before the edge is full,
      // even when its head leaves at the same edge.
      foreach (blocked[l])
        if (blocked[l] && quiet >= QUIET_CYCLES)
          armed[l] = 1;
      any_start = 0;
      overflow = 0;
      foreach (arriving[l]) begin
        if (arriving[l].valid) begin
          bit start = !prev_valid[l] || arriving[l].tag != 12'(prev_tag[l] + 1);
          if (start)
            any_start = 1;
          if (enabled) begin
            if (blocked[l]) begin
              if (armed[l] && start) begin
                blocked[l] = 0;
                armed[l] = 0;
                fifo[l].push_back(arriving[l]);
              end
            end else if (held[l] >= FIFO_DEPTH) begin
              overflow = 1;
            end else begin
              fifo[l].push_back(arriving[l]);
            end
          end
        end
        prev_valid[l] = arriving[l].valid;
        prev_tag[l] = arriving[l].tag;
      end
      if (overflow)
        overflows++;
      if (flush_now || overflow)
        flush();
      else if (any_start)
        quiet = 0;
      else if (quiet < 1000)
        quiet++;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Whole core: aligner, detector, counters and their history
  // ---------------------------------------------------------------------------

  class saida_pdet_model;

    aligner_model  aligner;
    detector_model detector;
    snapshot_t     history [$];
    string         faults  [$];
    timed_write_t  writes  [$];

    longint        sweep_start;
    longint        sweep_end;
    bit            sweeping;
    longint        quiet_from;
    longint        quiet_until;

    function new();
      aligner = new();
      detector = new();
      core_reset(0);
    endfunction

    // Asserted: every core state is lost
    function void core_reset(longint cycle);
      aligner.reset();
      detector.reset();
      history.delete();
      writes.delete();
      sweeping = 0;
      sweep_end = -1;
      quiet_from = -1;
      quiet_until = -1;
      record(cycle);
    endfunction

    // Released at this edge: the sweep ends within a window, and no lane may present a bin in it
    function void core_release(longint cycle, longint sweep_cycles);
      sweeping = 1;
      sweep_end = cycle + sweep_cycles + 6;
      quiet_from = cycle + sweep_cycles - 12;
      quiet_until = cycle + sweep_cycles + 30;
    endfunction

    function void record(longint cycle);
      snapshot_t s;
      s.cycle = cycle;
      s.issued = detector.issued;
      s.holds = aligner.holds;
      s.config_holds = aligner.config_holds;
      s.config_events = aligner.config_events;
      s.port_episodes = aligner.port_episodes;
      s.overflows = aligner.overflows;
      s.mismatches = aligner.mismatches;
      if (history.size() > 0) begin
        snapshot_t last = history[$];
        if (last.issued == s.issued && last.holds == s.holds && last.config_holds == s.config_holds &&
            last.port_episodes == s.port_episodes &&
            last.overflows == s.overflows && last.mismatches == s.mismatches)
          return;
      end
      history.push_back(s);
    endfunction

    // A stream write accepted on the link after this core edge. The bench keeps every run start of
    // the entry out of the next CONFIG_ARRIVAL cycles, by which the write is taken to wait in the core.
    function void write_accepted(longint cycle, int entry, entry_t value);
      writes.push_back('{cycle, entry, value});
      aligner.config_early[entry]++;
    endfunction

    // Waiting writes hold the run starts of their entries and take effect one at a time, in order,
    // after the entry's open run and its floor write-back, in a free cycle of the table's port.
    function void configure(longint cycle);
      foreach (aligner.config_waiting[e])
        aligner.config_waiting[e] = 0;
      if (writes.size() > 0 && cycle >= writes[0].accepted + CONFIG_ARRIVAL && aligner.port_free &&
          aligner.entry_settled(writes[0].entry, cycle)) begin
        timed_write_t w = writes.pop_front();
        detector.stream_write(w.entry, w.value);
      end
      foreach (writes[i]) begin
        if (cycle + 1 >= writes[i].accepted + CONFIG_ARRIVAL) begin
          aligner.config_waiting[writes[i].entry] = 1;
          if (cycle + 1 == writes[i].accepted + CONFIG_ARRIVAL)
            aligner.config_early[writes[i].entry]--;
        end
      end
    endfunction

    function void step(longint cycle, lane_word_t sample [ANTENNAS]);
      if (cycle >= quiet_from && cycle <= quiet_until)
        for (int l = 0; l < ANTENNAS; l++)
          if (aligner.pipe[LANE_LATENCY - 1][l].valid)
            faults.push_back($sformatf("lane %0d presents a bin at cycle %0d near the end of the sweep", l, cycle));
      if (sweeping && cycle == sweep_end) begin
        sweeping = 0;
        aligner.enable();
      end
      aligner.step(cycle, sample);
      if (aligner.issue_valid)
        detector.issue(aligner.issue_tag, aligner.issue_bins, cycle);
      detector.tick(cycle);
      configure(cycle);
      record(cycle);
      while (aligner.faults.size() > 0)
        faults.push_back(aligner.faults.pop_front());
      while (detector.faults.size() > 0)
        faults.push_back(detector.faults.pop_front());
    endfunction

    // True when the counters stood at these values at some edge of the window
    function bit counters_seen(longint from_cycle, longint to_cycle, longint issued, longint holds,
                               longint overflows, longint mismatches);
      for (int i = 0; i < history.size(); i++) begin
        longint next_cycle = (i + 1 < history.size()) ? history[i + 1].cycle : to_cycle + 1;
        if (next_cycle <= from_cycle)
          continue;
        if (history[i].cycle > to_cycle)
          break;
        if (history[i].issued[31:0] == issued[31:0] && holds_match(history[i], holds) &&
            clamp(history[i].overflows, 0, 65535) == overflows &&
            clamp(history[i].mismatches, 0, 65535) == mismatches)
          return 1;
      end
      return 0;
    endfunction

    // Cycles that a waiting stream write holds may be counted or not. The model takes the write in the
    // first cycle that the table's port allows, and the core may take it up to four cycles later. A
    // table port hold lasts while two write-backs wait, and whether the one written in the cycle of the
    // head still counts is not fixed, so each run of such holds may end a cycle early.
    function bit holds_match(snapshot_t s, longint holds);
      longint low = s.holds - s.port_episodes;
      longint high = s.holds;
      if (holds >= clamp(low, 0, 65535) && holds <= clamp(high, 0, 65535))
        return 1;
      low += s.config_holds;
      high += s.config_holds + 4 * s.config_events;
      return holds >= clamp(low, 0, 65535) && holds <= clamp(high, 0, 65535);
    endfunction

    // Drops history older than the oldest open request
    function void prune(longint before_cycle);
      while (history.size() > 1 && history[1].cycle <= before_cycle)
        void'(history.pop_front());
    endfunction

  endclass

endpackage
