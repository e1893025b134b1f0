// -----------------------------------------------------------------------------
// icg_cell.sv -- behavioural clock gate cell for standalone simulation
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  timeunit 1ns;
  timeprecision 1ps;

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
