// CRS sequence preparation check

module preparation_check (
  input logic       clk,
  input logic       reset,
  input logic       load,
  input logic       idle,
  input logic       jump,
  input logic [7:0] skip_bits
);

  // The prepared state and flag are read at a symbol start, after the preparation
  prepared_before_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    load |-> idle);

  // The skip to the first PRB always has steps
  skip_has_steps: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    jump |-> skip_bits[7:1] != 7'd0);

endmodule

bind crs_sequence preparation_check u_preparation_check (
  .clk       (clk),
  .reset     (reset),
  .load      (|load),
  .idle      (state == Idle),
  .jump      (state == Jump),
  .skip_bits (skip_bits)
);
