// -----------------------------------------------------------------------------
// inv_cell.sv -- behavioural inverter cell for standalone simulation
// -----------------------------------------------------------------------------

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
