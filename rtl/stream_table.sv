// -----------------------------------------------------------------------------
// stream_table.sv -- stream settings and floors, port arbitration, forwarding
// -----------------------------------------------------------------------------

module stream_table (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              sweep_busy,
  input  logic [7:0]        sweep_address,

  input  logic [9:0]        stage_valid,
  input  logic [9:0][11:0]  stage_tag,
  input  logic              run_start_s0,

  // floor write-back of a run that has ended
  input  logic              produce_valid,
  input  logic [5:0]        produce_entry,
  input  logic [48:0]       produce_word,

  // configuration writes
  input  logic              cfg_valid,
  input  logic [5:0]        cfg_entry,
  input  logic [48:0]       cfg_word,
  output logic              cfg_done,

  output logic              table_full,
  output logic              config_pending,
  output logic              edge_invalidate,

  // entry of the bin in stage 8, for the run that it starts; the floor is
  // replaced by the write-back produced in this cycle when forward_s8 is set
  output logic [48:0]       entry_s8,
  output logic              forward_s8
);

  // ===========================================================================
  // Port arbitration
  // ===========================================================================

  logic        read_now;
  logic        write_back_now;
  logic        config_now;
  logic        sweep_now;
  logic        config_entry_busy;
  logic [1:0]  buffer_valid;
  logic [5:0]  buffer_entry [2];
  logic [48:0] buffer_word [2];

  assign read_now       = stage_valid[0] && run_start_s0;
  assign write_back_now = buffer_valid[0] && !read_now;
  assign sweep_now      = sweep_busy && !rst && (sweep_address[7:6] == 2'd0);

  // A configuration write waits for every run of its entry in flight, so that it
  // lands after their floor write-backs.
  always_comb begin
    config_entry_busy = 1'b0;
    for (int s = 0; s < 10; s++) begin
      if (stage_valid[s] && (stage_tag[s][11:6] == cfg_entry)) begin
        config_entry_busy = 1'b1;
      end
    end
  end

  assign config_pending = cfg_valid && !cfg_done;
  assign config_now     = config_pending && !sweep_busy && !read_now && !buffer_valid[0] && !config_entry_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= config_now;
    end
  end

  assign edge_invalidate = config_now;

  // ===========================================================================
  // Table macro
  // ===========================================================================

  logic         table_ce;
  logic [5:0]   table_address;
  logic [255:0] table_write_data;
  logic [255:0] table_read_data;

  assign table_ce = read_now || write_back_now || config_now || sweep_now;

  always_comb begin
    if (read_now) begin
      table_address    = stage_tag[0][11:6];
      table_write_data = '0;
    end else if (write_back_now) begin
      table_address    = buffer_entry[0];
      table_write_data = {207'd0, buffer_word[0]};
    end else if (config_now) begin
      table_address    = cfg_entry;
      table_write_data = {207'd0, cfg_word};
    end else begin
      table_address    = sweep_address[5:0];
      table_write_data = '0;
    end
  end

  table_ram u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (!read_now),
    .addr    (table_address),
    .wdata   (table_write_data),
    .rdata   (table_read_data)
  );

  // ===========================================================================
  // Floor write-back buffer
  // ===========================================================================

  logic [1:0]  buffer_valid_next;
  logic [5:0]  buffer_entry_next [2];
  logic [48:0] buffer_word_next [2];

  always_comb begin
    buffer_valid_next = buffer_valid;
    buffer_entry_next = buffer_entry;
    buffer_word_next  = buffer_word;
    if (write_back_now) begin
      buffer_valid_next    = {1'b0, buffer_valid[1]};
      buffer_entry_next[0] = buffer_entry[1];
      buffer_word_next[0]  = buffer_word[1];
    end
    if (produce_valid) begin
      if (!buffer_valid_next[0]) begin
        buffer_valid_next[0] = 1'b1;
        buffer_entry_next[0] = produce_entry;
        buffer_word_next[0]  = produce_word;
      end else begin
        buffer_valid_next[1] = 1'b1;
        buffer_entry_next[1] = produce_entry;
        buffer_word_next[1]  = produce_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    buffer_entry <= buffer_entry_next;
    buffer_word  <= buffer_word_next;
  end

  // Two waiting write-backs hold the next run start
  assign table_full = buffer_valid_next[1];

  buffer_no_overflow: assert property (
    @(posedge clk) disable iff (rst)
    !(buffer_valid[1] && produce_valid && !write_back_now)
  );

  // ===========================================================================
  // Forwarding
  // ===========================================================================

  // The read of a run start is replaced by the newest write-back of its entry:
  // first from the buffer when the read data arrives, then from every
  // write-back produced while the bin travels to the floor stage.
  logic [48:0]      read_word;
  logic [8:2][48:0] entry_stage;

  always_comb begin
    read_word = table_read_data[48:0];
    for (int j = 0; j < 2; j++) begin
      if (buffer_valid[j] && (buffer_entry[j] == stage_tag[1][11:6])) begin
        read_word = buffer_word[j];
      end
    end
    if (produce_valid && (produce_entry == stage_tag[1][11:6])) begin
      read_word = produce_word;
    end
  end

  always_ff @(posedge clk) begin
    entry_stage[2] <= read_word;
  end

  for (genvar s = 3; s <= 8; s++) begin : g_chase
    always_ff @(posedge clk) begin
      if (produce_valid && (produce_entry == stage_tag[s - 1][11:6])) begin
        entry_stage[s] <= {entry_stage[s - 1][48:24], produce_word[23:0]};
      end else begin
        entry_stage[s] <= entry_stage[s - 1];
      end
    end
  end

  assign entry_s8   = entry_stage[8];
  assign forward_s8 = produce_valid && (produce_entry == stage_tag[8][11:6]);

endmodule
