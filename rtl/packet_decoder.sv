// -----------------------------------------------------------------------------
// packet_decoder.sv -- configuration packet decode and sequencing
// -----------------------------------------------------------------------------

module packet_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep_busy,
  output logic        core_ready,

  // Packet FIFO read side
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_pop,

  // Stream table writes
  output logic        cfg_valid,
  output logic [5:0]  cfg_entry,
  output logic [48:0] cfg_word,
  input  logic        cfg_done,

  // Context clears
  output logic        clr_valid,
  output logic [11:0] clr_first,
  output logic [11:0] clr_last,
  input  logic        clr_done,

  // Status reports
  output logic        status_request,
  input  logic        status_done
);

  localparam logic [3:0] OPCODE_STREAM = 4'd1;
  localparam logic [3:0] OPCODE_CLEAR  = 4'd2;
  localparam logic [3:0] OPCODE_STATUS = 4'd3;

  // Core ready for packets
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !sweep_busy;
    end
  end

  // Decode
  logic [3:0]  opcode;
  logic [11:0] first_tag;
  logic [11:0] last_tag;
  logic        status_wait;
  logic        busy;

  assign opcode    = fifo_data[63:60];
  assign first_tag = fifo_data[59:48];
  assign last_tag  = fifo_data[47:36];
  assign busy      = cfg_valid | clr_valid | status_wait;
  assign fifo_pop  = fifo_valid & !busy;

  // Request state
  // A clear whose last tag is below its first clears nothing and is dropped here.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid      <= 1'b0;
      clr_valid      <= 1'b0;
      status_wait    <= 1'b0;
      status_request <= 1'b0;
    end else if (fifo_pop) begin
      cfg_valid      <= opcode == OPCODE_STREAM;
      clr_valid      <= opcode == OPCODE_CLEAR && last_tag >= first_tag;
      status_wait    <= opcode == OPCODE_STATUS;
      status_request <= opcode == OPCODE_STATUS;
    end else begin
      status_request <= 1'b0;
      if (cfg_done) begin
        cfg_valid <= 1'b0;
      end
      if (clr_done) begin
        clr_valid <= 1'b0;
      end
      if (status_done) begin
        status_wait <= 1'b0;
      end
    end
  end

  // Packet fields
  logic [59:5] fields;

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fields <= fifo_data[59:5];
    end
  end

  assign cfg_entry = fields[59:54];
  assign clr_first = fields[59:48];
  assign clr_last  = fields[47:36];

  // Stream table entry layout
  assign cfg_word = {fields[5],       // enable
                     fields[9:6],     // length
                     fields[13:10],   // p_confirm
                     fields[21:14],   // t_trk
                     fields[29:22],   // t_acq
                     fields[53:30]};  // floor

endmodule
