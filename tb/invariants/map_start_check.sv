// REG map start check

module map_start_check (
  input logic clk,
  input logic reset,
  input logic reg_map_start,
  input logic idle
);

  // The sequencer starts a REG map only while the equalizer control is idle
  map_start_when_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reg_map_start |-> idle);

endmodule

bind equalizer_control map_start_check u_map_start_check (
  .clk           (clk),
  .reset         (reset),
  .reg_map_start (reg_map_start),
  .idle          (mode == Idle)
);
