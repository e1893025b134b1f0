// -----------------------------------------------------------------------------
// cell_boxes.sv -- clock gate cell as an empty box
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
