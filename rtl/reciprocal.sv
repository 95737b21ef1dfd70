// Sequential reciprocal, two quotient bits a cycle

module reciprocal (
  input  logic        clk,
  input  logic [8:0]  start,
  input  logic [1:0][12:0] det,
  output logic [7:0][15:0] mantissa,
  output logic [2:0]  shift
);

  // Normalize det (256 to 4096) into [2^15, 2^16), a cycle before the start; the
  // three low bits of the normalized divisor are 0 and not kept
  logic [2:0] norm_shift;
  logic [12:0] norm_divisor;

  function automatic logic [15:0] normalize(input logic [12:0] value);
    if (value[12]) begin
      return {3'd3, value};
    end else if (value[11]) begin
      return {3'd4, value[11:0], 1'd0};
    end else if (value[10]) begin
      return {3'd5, value[10:0], 2'd0};
    end else if (value[9]) begin
      return {3'd6, value[9:0], 3'd0};
    end else begin
      return {3'd7, value[8:0], 4'd0};
    end
  endfunction

  // Each copy of det forms half of the normalized divisor
  logic [15:0] normalized_low;
  logic [15:0] normalized_high;

  assign normalized_low = normalize(det[0]);
  assign normalized_high = normalize(det[1]);

  always_ff @(posedge clk) begin
    norm_shift <= normalized_low[15:13];
    norm_divisor <= {normalized_high[12:7], normalized_low[6:0]};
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
  // Each start copy loads a share of the registers
  logic [14:0] start_triple;

  assign start_triple = {2'd0, norm_divisor} + {1'b0, norm_divisor, 1'b0};

  always_ff @(posedge clk) begin
    if (start[0]) begin
      divisor_shift <= norm_shift;
      steps_left <= 4'd8;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
    if (start[1]) begin
      divisor[3:0] <= norm_divisor[3:0];
    end
    if (start[6]) begin
      divisor[6:4] <= norm_divisor[6:4];
    end
    if (start[2]) begin
      divisor[12:7] <= norm_divisor[12:7];
    end
    if (start[3]) begin
      triple[3:0] <= start_triple[3:0];
    end
    if (start[7]) begin
      triple[7:4] <= start_triple[7:4];
    end
    if (start[4]) begin
      triple[14:8] <= start_triple[14:8];
    end
  end

  logic [13:0] start_remainder;

  assign start_remainder = 14'h2000 - {1'b0, norm_divisor};

  always_ff @(posedge clk) begin
    remainder[6:0] <= start[8] ? start_remainder[6:0] : next_remainder[6:0];
    remainder[13:7] <= start[5] ? start_remainder[13:7] : next_remainder[13:7];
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

  // Round to 16 bits: (2^16 + quotient + 1) / 2, at most 65535; eight copies for the fan-out
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 8; copy++) begin
      mantissa[copy] <= (&result) ? 16'hffff : 16'h8000 + 16'((17'(result) + 17'd1) >> 1);
    end
    shift <= result_shift;
  end

endmodule
