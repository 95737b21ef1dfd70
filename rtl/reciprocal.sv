// Sequential reciprocal, two quotient bits a cycle

module reciprocal (
  input  logic        clk,
  input  logic        start,
  input  logic [12:0] det,
  output logic [1:0][15:0] mantissa,
  output logic [2:0]  shift
);

  // Normalize det (256 to 4096) into [2^15, 2^16), a cycle before the start; the
  // three low bits of the normalized divisor are 0 and not kept
  logic [2:0] norm_shift;
  logic [12:0] norm_divisor;

  always_ff @(posedge clk) begin
    if (det[12]) begin
      norm_shift <= 3'd3;
      norm_divisor <= det;
    end else if (det[11]) begin
      norm_shift <= 3'd4;
      norm_divisor <= {det[11:0], 1'd0};
    end else if (det[10]) begin
      norm_shift <= 3'd5;
      norm_divisor <= {det[10:0], 2'd0};
    end else if (det[9]) begin
      norm_shift <= 3'd6;
      norm_divisor <= {det[9:0], 3'd0};
    end else begin
      norm_shift <= 3'd7;
      norm_divisor <= {det[8:0], 4'd0};
    end
  end

  // Quotient of 2^32 / divisor less its leading one, radix 4 against d, 2d and 3d.
  // The three low bits of the divisor and of every remainder are 0 and not kept.
  logic [12:0] divisor;
  logic [14:0] triple;
  logic [13:0] remainder;
  logic [13:0] quotient;
  logic [3:0] steps_left;
  logic [2:0] divisor_shift;

  logic [16:0] quadruple;
  logic [16:0] less_one;
  logic [16:0] less_two;
  logic [16:0] less_three;
  logic [1:0] digit;
  logic [13:0] next_remainder;

  assign quadruple = {1'b0, remainder, 2'b00};
  assign less_one = quadruple - {4'd0, divisor};
  assign less_two = quadruple - {3'd0, divisor, 1'b0};
  assign less_three = quadruple - {2'd0, triple};

  // A remainder never exceeds the divisor, so a difference that is not negative fits 14 bits
  always_comb begin
    if (!less_three[16]) begin
      digit = 2'd3;
      next_remainder = less_three[13:0];
    end else if (!less_two[16]) begin
      digit = 2'd2;
      next_remainder = less_two[13:0];
    end else if (!less_one[16]) begin
      digit = 2'd1;
      next_remainder = less_one[13:0];
    end else begin
      digit = 2'd0;
      next_remainder = quadruple[13:0];
    end
  end

  // A start may come in the last step of the previous quotient; the remainder
  // and quotient run on freely, only the count of steps tells when they are done
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= norm_divisor;
      triple <= {2'd0, norm_divisor} + {1'b0, norm_divisor, 1'b0};
      divisor_shift <= norm_shift;
      steps_left <= 4'd8;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    remainder <= start ? 14'h2000 - {1'b0, norm_divisor} : next_remainder;
    quotient <= {quotient[11:0], digit};
  end

  // Hold the quotient until the next one
  logic [15:0] result;
  logic [2:0] result_shift;

  always_ff @(posedge clk) begin
    if (steps_left == 4'd1) begin
      result <= {quotient[13:0], digit};
      result_shift <= divisor_shift;
    end
  end

  // Round to 16 bits: (2^16 + quotient + 1) / 2, at most 65535; two copies for the fan-out
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      mantissa[copy] <= (&result) ? 16'hffff : 16'h8000 + 16'((17'(result) + 17'd1) >> 1);
    end
    shift <= result_shift;
  end

endmodule
