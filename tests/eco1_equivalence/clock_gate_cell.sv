// Clock gate cell for the proof

// In the proof a clock input is 1 in a step where that clock rises. The
// gated clock then rises exactly when the enable, held by the cell's latch
// while the clock is low, is 1 just before the edge, so no latch is needed.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
