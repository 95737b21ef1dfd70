// Formal top of one proof core

module access_proof (
  input [1023:0] free
);

  // Clock that rises every other step of the global clock
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire bad;

  `PROOF_CORE u_core (
    .clk  (clk),
    .free (free),
    .bad  (bad)
  );

  always @* begin
    assert (!bad);
  end

endmodule
