// Sequential reciprocal, two quotient bits a cycle

module reciprocal (
  input  logic        clk,
  input  logic        start,
  input  logic [12:0] det,
  output logic [15:0] mantissa,
  output logic [2:0]  shift
);

  // Normalize det (256 to 4096) into [2^15, 2^16)
  logic [2:0] norm_shift;
  logic [15:0] norm_divisor;

  always_comb begin
    if (det[12]) begin
      norm_shift = 3'd3;
    end else if (det[11]) begin
      norm_shift = 3'd4;
    end else if (det[10]) begin
      norm_shift = 3'd5;
    end else if (det[9]) begin
      norm_shift = 3'd6;
    end else begin
      norm_shift = 3'd7;
    end
    norm_divisor = 16'({3'd0, det} << norm_shift);
  end

  // Quotient of 2^32 / divisor less its leading one
  logic [15:0] divisor;
  logic [16:0] remainder;
  logic [15:0] quotient;
  logic [3:0] steps_left;
  logic [2:0] divisor_shift;

  logic [16:0] first_double;
  logic [16:0] first_remainder;
  logic first_bit;
  logic [16:0] second_double;
  logic [16:0] second_remainder;
  logic second_bit;

  assign first_double = {remainder[15:0], 1'b0};
  assign first_bit = first_double >= {1'b0, divisor};
  assign first_remainder = first_bit ? first_double - {1'b0, divisor} : first_double;
  assign second_double = {first_remainder[15:0], 1'b0};
  assign second_bit = second_double >= {1'b0, divisor};
  assign second_remainder = second_bit ? second_double - {1'b0, divisor} : second_double;

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= norm_divisor;
      divisor_shift <= norm_shift;
      remainder <= 17'h10000 - {1'b0, norm_divisor};
      steps_left <= 4'd8;
    end else if (steps_left != 4'd0) begin
      remainder <= second_remainder;
      quotient <= {quotient[13:0], first_bit, second_bit};
      steps_left <= steps_left - 4'd1;
    end
  end

  // Hold the result until the next one
  logic [15:0] result;

  always_ff @(posedge clk) begin
    if (steps_left == 4'd1) begin
      result <= {quotient[13:0], first_bit, second_bit};
      shift <= divisor_shift;
    end
  end

  // Round to 16 bits: (2^16 + quotient + 1) / 2, at most 65535
  assign mantissa = (&result) ? 16'hffff : 16'h8000 + 16'((17'(result) + 17'd1) >> 1);

endmodule
