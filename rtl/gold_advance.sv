// Gold sequence advance

module gold_advance #(
  parameter int STEPS = 8
) (
  input  logic [30:0] x1_state,
  input  logic [30:0] x2_state,
  output logic [30:0] x1_next,
  output logic [30:0] x2_next
);

  // Bit i of a state holds x(n + i), so STEPS up to 28 need one level of XOR
  for (genvar i = 0; i < 31; i++) begin : g_bit
    if (i + STEPS < 31) begin : g_shift
      assign x1_next[i] = x1_state[i + STEPS];
      assign x2_next[i] = x2_state[i + STEPS];
    end else begin : g_feedback
      assign x1_next[i] = x1_state[i + STEPS - 31] ^ x1_state[i + STEPS - 28];
      assign x2_next[i] = x2_state[i + STEPS - 31] ^ x2_state[i + STEPS - 30]
                        ^ x2_state[i + STEPS - 29] ^ x2_state[i + STEPS - 28];
    end
  end

endmodule
