// -----------------------------------------------------------------------------
// context_sequencer.sv -- issue, bank scheduling, clears and clear sweep
// -----------------------------------------------------------------------------

module context_sequencer (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // aligner heads
  input  logic              head_valid,
  input  logic [11:0]       head_tag,
  input  logic [159:0]      head_bins,
  output logic              hold,
  output logic              sweep_busy,
  output logic              issue_event,
  output logic              hold_event,

  // stream table state for the holds
  input  logic              table_full,
  input  logic              config_pending,
  input  logic [5:0]        config_entry,

  // clears from the link
  input  logic              clr_valid,
  input  logic [11:0]       clr_first,
  input  logic [11:0]       clr_last,
  output logic              clr_done,

  // decision of the bin in stage 11
  input  logic              write_back_decided,

  // bins in flight
  output logic [12:0]       stage_valid,
  output logic [9:0][11:0]  stage_tag,
  output logic [11:0]       tag_s11,
  output logic              run_start_s0,
  output logic              run_start_s8,
  output logic              follows_s9,
  output logic              follows_s10,
  output logic [159:0]      issue_bins,
  output logic [7:0]        sweep_address,

  // bank requests
  output logic [15:0]       read_enable,
  output logic [7:0]        read_address,
  output logic [1:0][7:0]   write_enable,
  output logic [1:0][7:0]   write_address,
  output logic [1:0]        write_data_enable
);

  // ===========================================================================
  // Issue and holds
  // ===========================================================================

  logic [12:0][11:0] tag;
  logic              head_follows;
  logic              head_run_start;
  logic              collision;
  logic              table_hold;
  logic              issue;

  assign head_follows   = stage_valid[0] && (head_tag == tag[0] + 12'd1);
  assign head_run_start = !(head_follows && (head_tag[11:6] == tag[0][11:6]));

  // The bin issued 13 cycles ago writes its bank in the cycle of this read
  assign collision  = stage_valid[12] && (tag[12][3:0] == head_tag[3:0]);

  assign table_hold = head_run_start
                   && (table_full || (config_pending && (head_tag[11:6] == config_entry)));

  assign hold        = head_valid && !sweep_busy && (collision || table_hold);
  assign issue       = head_valid && !sweep_busy && !hold;
  assign issue_event = issue;
  assign hold_event  = hold;

  // ===========================================================================
  // Stage registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:0], issue};
    end
  end

  logic [8:0]        stage_run_start;
  logic [10:0]       stage_follows;

  always_ff @(posedge clk) begin
    tag             <= {tag[11:0], head_tag};
    stage_run_start <= {stage_run_start[7:0], head_run_start};
    stage_follows   <= {stage_follows[9:0], head_follows && issue};
  end

  assign stage_tag    = tag[9:0];
  assign tag_s11      = tag[11];
  assign run_start_s0 = stage_run_start[0];
  assign run_start_s8 = stage_run_start[8];
  assign follows_s9   = stage_follows[9];
  assign follows_s10  = stage_follows[10];

  logic bins_clk;

  clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    issue_bins <= head_bins;
  end

  // ===========================================================================
  // Bank read request
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else if (issue) begin
      read_enable <= 16'd1 << head_tag[3:0];
    end else begin
      read_enable <= '0;
    end
  end

  assign read_address = tag[0][11:4];

  // ===========================================================================
  // Clear sweep
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy    <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Clears from the link
  // ===========================================================================

  logic        clear_active;
  logic        clear_finishing;
  logic [11:0] clear_tag;
  logic        clear_accept;
  logic        clear_read_conflict;
  logic        clear_in_flight;
  logic [1:0]  write_back_half;
  logic        write_back_s12;
  logic        clear_go;

  assign clear_accept = clr_valid && !clear_active && !clear_finishing && !clr_done && !sweep_busy;

  // A clear must not meet a read of its bank, a write-back on its half, or a
  // bin of its tag that is still to write back, so that the clear lands last.
  assign clear_read_conflict = issue && (head_tag[3:0] == clear_tag[3:0]);

  always_comb begin
    clear_in_flight = 1'b0;
    for (int s = 0; s < 12; s++) begin
      if (stage_valid[s] && (tag[s] == clear_tag)) begin
        clear_in_flight = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_back_s12 <= 1'b0;
    end else begin
      write_back_s12 <= write_back_decided;
    end
  end

  assign write_back_half[0] = stage_valid[12] && write_back_s12 && !tag[12][0];
  assign write_back_half[1] = stage_valid[12] && write_back_s12 && tag[12][0];

  assign clear_go = clear_active
                 && !write_back_half[clear_tag[0]]
                 && !clear_read_conflict
                 && !clear_in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active    <= 1'b0;
      clear_finishing <= 1'b0;
      clr_done        <= 1'b0;
    end else begin
      clr_done        <= clear_finishing;
      clear_finishing <= 1'b0;
      if (clear_accept) begin
        if (clr_last < clr_first) begin
          clear_finishing <= 1'b1;
        end else begin
          clear_active <= 1'b1;
        end
      end else if (clear_go && (clear_tag == clr_last)) begin
        clear_active    <= 1'b0;
        clear_finishing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_accept) begin
      clear_tag <= clr_first;
    end else if (clear_go) begin
      clear_tag <= clear_tag + 12'd1;
    end
  end

  // ===========================================================================
  // Write legs, one per half
  // ===========================================================================

  for (genvar h = 0; h < 2; h++) begin : g_leg
    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable[h]      <= '0;
        write_data_enable[h] <= 1'b0;
      end else if (sweep_busy) begin
        write_enable[h]      <= 8'hff;
        write_data_enable[h] <= 1'b0;
      end else if (write_back_half[h]) begin
        write_enable[h]      <= 8'd1 << tag[12][3:1];
        write_data_enable[h] <= 1'b1;
      end else if (clear_go && (clear_tag[0] == h[0])) begin
        write_enable[h]      <= 8'd1 << clear_tag[3:1];
        write_data_enable[h] <= 1'b0;
      end else begin
        write_enable[h]      <= '0;
        write_data_enable[h] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (sweep_busy) begin
        write_address[h] <= sweep_address;
      end else if (write_back_half[h]) begin
        write_address[h] <= tag[12][11:4];
      end else begin
        write_address[h] <= clear_tag[11:4];
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  logic [15:0]      bank_write_enable;
  logic [1:0][7:0]  read_enable_half;

  for (genvar b = 0; b < 16; b++) begin : g_bank_map
    assign bank_write_enable[b]          = write_enable[b % 2][b / 2];
    assign read_enable_half[b % 2][b / 2] = read_enable[b];
  end

  bank_single_access: assert property (
    @(posedge clk) disable iff (rst)
    (read_enable & bank_write_enable) == 16'd0
  );

  // Read captured at edge n, write-back of the same context at edge n + 13
  context_write_back_span_west: assert property (
    @(posedge clk) disable iff (rst)
    !(write_data_enable[0] && (write_enable[0] != 8'd0))
    || (($past(read_enable_half[0], 13) == write_enable[0]) && ($past(read_address, 13) == write_address[0]))
  );

  context_write_back_span_east: assert property (
    @(posedge clk) disable iff (rst)
    !(write_data_enable[1] && (write_enable[1] != 8'd0))
    || (($past(read_enable_half[1], 13) == write_enable[1]) && ($past(read_address, 13) == write_address[1]))
  );

endmodule
