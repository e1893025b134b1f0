// -----------------------------------------------------------------------------
// lane_aligner.sv -- skew FIFOs and tag match for the eight lanes
// -----------------------------------------------------------------------------

module lane_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,

  // Lanes
  input  logic [7:0]   lane_valid,
  input  logic [7:0]   lane_start,
  input  logic [95:0]  lane_tag,
  input  logic [159:0] lane_bin,

  // Matched heads
  output logic         head_valid,
  output logic [11:0]  head_tag,
  output logic [159:0] head_bins,
  input  logic         hold,

  // Events
  output logic         overflow_event,
  output logic         mismatch_event
);

  localparam int LANES        = 8;
  localparam int DEPTH        = 16;
  localparam int QUIET_CYCLES = 8;

  logic             pop;
  logic             flush;
  logic             armed;
  logic [LANES-1:0] overflow_lane;
  logic [LANES-1:0] lane_head_valid;
  logic [11:0]      lane_head_tag [LANES];
  logic [LANES-1:0] tag_equal;

  // ---------------------------------------------------------------------------
  // Lane FIFOs
  // ---------------------------------------------------------------------------
  // Each FIFO keeps a copy of its first entry in a head register, so the tag
  // match and the issue never wait for the 16-way read multiplexer. The
  // multiplexer looks one entry ahead to refill the head on a pop.

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [11:0] in_tag;
    logic [19:0] in_bin;
    logic        in_valid;

    assign in_valid = lane_valid[l];
    assign in_tag   = lane_tag[12*l +: 12];
    assign in_bin   = lane_bin[20*l +: 20];

    // Admission
    logic admitted;
    logic write_request;
    logic write;

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        admitted <= 1'b0;
      end else if (armed && lane_start[l]) begin
        admitted <= 1'b1;
      end
    end

    // Occupancy
    // The pop comes late in the cycle, so it only selects among values that
    // are ready before it.
    logic [4:0] count;
    logic [4:0] count_next;
    logic       occupied_next;
    logic       full;
    logic       count_zero;
    logic       count_more;
    logic [3:0] write_index;
    logic [3:0] lookahead_index;

    assign full       = count[4];
    assign count_zero = count == 5'd0;
    assign count_more = count > 5'd1;

    assign write_request    = in_valid && (admitted || (armed && lane_start[l]));
    assign write            = write_request & !full;
    assign overflow_lane[l] = write_request & full;

    always_comb begin
      case ({write, pop})
        2'b10:   count_next = count + 5'd1;
        2'b01:   count_next = count - 5'd1;
        default: count_next = count;
      endcase
    end

    assign occupied_next = write || (pop ? count_more : !count_zero);

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        count           <= '0;
        write_index     <= '0;
        lookahead_index <= 4'd1;
      end else begin
        count <= count_next;
        if (write) begin
          write_index <= write_index + 4'd1;
        end
        if (pop) begin
          lookahead_index <= lookahead_index + 4'd1;
        end
      end
    end

    // Storage
    logic [DEPTH-1:0][31:0] entries;

    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      logic        entry_clk;
      logic [31:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write && write_index == e),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {in_tag, in_bin};
      end

      assign entries[e] = entry;
    end

    // Head register
    logic [31:0] head;
    logic [31:0] head_next;

    always_comb begin
      head_next = head;
      if (pop && count_more) begin
        head_next = entries[lookahead_index];
      end else if (count_zero || pop) begin
        head_next = {in_tag, in_bin};
      end
    end

    always_ff @(posedge clk) begin
      head <= head_next;
    end

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        lane_head_valid[l] <= 1'b0;
      end else begin
        lane_head_valid[l] <= occupied_next;
      end
    end

    assign lane_head_tag[l]      = head[31:20];
    assign head_bins[20*l +: 20] = head[19:0];
    assign tag_equal[l]          = lane_head_tag[l] == lane_head_tag[0];
  end

  // ---------------------------------------------------------------------------
  // Tag match and issue
  // ---------------------------------------------------------------------------

  logic all_present;
  logic mismatch;
  logic overflow;

  assign all_present = &lane_head_valid;
  assign head_valid  = all_present & (&tag_equal);
  assign head_tag    = lane_head_tag[0];
  assign pop         = head_valid & !hold & enable;

  // Mismatch and overflow in one cycle are both counted but flush once
  assign mismatch = all_present & !(&tag_equal);
  assign overflow = |overflow_lane;
  assign flush    = mismatch | overflow | !enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_event <= 1'b0;
      mismatch_event <= 1'b0;
    end else begin
      overflow_event <= overflow;
      mismatch_event <= mismatch;
    end
  end

  // ---------------------------------------------------------------------------
  // Quiet cycles before admission
  // ---------------------------------------------------------------------------
  // After a flush every lane stays blocked until eight cycles in a row have
  // passed without a start bin on any lane, then each lane opens at its own
  // next start bin.

  logic [2:0] quiet_count;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      quiet_count <= '0;
      armed       <= 1'b0;
    end else if (!armed) begin
      if (|lane_start) begin
        quiet_count <= '0;
      end else if (quiet_count == 3'(QUIET_CYCLES - 1)) begin
        armed <= 1'b1;
      end else begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

endmodule
