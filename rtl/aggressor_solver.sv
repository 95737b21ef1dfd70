// Aggressor 2x2 least-squares solver

module aggressor_solver (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [6:0]   n_rb,

  output logic         statistics_read,
  output logic [7:0]   statistics_address,
  input  logic [127:0] statistics_data,

  output logic         estimate_write,
  output logic [7:0]   estimate_address,
  output logic [127:0] estimate_data,

  output logic         busy,
  output logic         done
);

  // ---------------------------------------------------------------
  // Schedule: one PRB every 9 cycles
  // ---------------------------------------------------------------

  logic [3:0] slot;
  logic [6:0] period;
  logic [6:0] front_prb;
  logic [6:0] back_prb;
  logic front_active;
  logic back_active;
  logic job_active;
  logic [6:0] job_prb;
  logic [2:0] job;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      slot <= 4'd0;
      period <= 7'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        slot <= 4'd0;
        period <= 7'd0;
      end else if (busy) begin
        if (period == n_rb + 7'd2 && slot == 4'd2) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        if (slot == 4'd8) begin
          slot <= 4'd0;
          period <= period + 7'd1;
        end else begin
          slot <= slot + 4'd1;
        end
      end
    end
  end

  assign front_prb = period;
  assign front_active = busy & (period < n_rb);
  assign back_prb = period - 7'd1;
  assign back_active = busy & (period != 7'd0) & (period <= n_rb);

  always_comb begin
    job_active = 1'b0;
    job_prb = period - 7'd1;
    job = 3'd0;
    if (slot >= 4'd6) begin
      job_active = back_active;
      job_prb = period - 7'd1;
      job = 3'(slot - 4'd6);
    end else if (slot <= 4'd4) begin
      job_active = busy & (period >= 7'd2) & (period <= n_rb + 7'd1);
      job_prb = period - 7'd2;
      job = 3'(slot + 4'd3);
    end
  end

  // Statistics reads: cross terms first, then the whole words
  always_comb begin
    statistics_read = 1'b0;
    statistics_address = {front_prb, slot[0]};
    if (front_active && slot <= 4'd1) begin
      statistics_read = 1'b1;
      statistics_address = {front_prb, slot[0]};
    end else if (back_active && (slot == 4'd3 || slot == 4'd4)) begin
      statistics_read = 1'b1;
      statistics_address = {back_prb, slot == 4'd4};
    end
  end

  // ---------------------------------------------------------------
  // Determinant and reciprocal
  // ---------------------------------------------------------------

  logic [1:0][15:0] front_cross;
  logic [1:0][12:0] det;
  logic [1:0][15:0] mantissa;
  logic [1:0][2:0] shift;

  always_ff @(posedge clk) begin
    if (slot == 4'd2) begin
      front_cross[0] <= statistics_data[127:112];
    end
    if (slot == 4'd3) begin
      front_cross[1] <= statistics_data[127:112];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic signed [7:0] cross_i;
    logic signed [7:0] cross_q;
    logic [15:0] magnitude;
    logic signed [16:0] full_det;

    assign cross_i = signed'(front_cross[p][7:0]);
    assign cross_q = signed'(front_cross[p][15:8]);

    // Square, then subtract and floor
    always_ff @(posedge clk) begin
      if (slot == 4'd4) begin
        magnitude <= 16'(cross_i) * 16'(cross_i) + 16'(cross_q) * 16'(cross_q);
      end
    end

    assign full_det = 17'sd4096 - signed'({1'b0, magnitude});

    always_ff @(posedge clk) begin
      if (slot == 4'd5) begin
        det[p] <= (full_det < 17'sd256) ? 13'd256 : full_det[12:0];
      end
    end

    reciprocal u_reciprocal (
      .clk      (clk),
      .start    (front_active && slot == 4'd6),
      .det      (det[p]),
      .mantissa (mantissa[p]),
      .shift    (shift[p])
    );
  end

  // ---------------------------------------------------------------
  // Jobs: one unknown, antenna and port a cycle
  // ---------------------------------------------------------------

  logic [1:0][127:0] back_word;

  always_ff @(posedge clk) begin
    if (slot == 4'd5) begin
      back_word[0] <= statistics_data;
    end
    if (slot == 4'd6) begin
      back_word[1] <= statistics_data;
    end
  end

  // Select the operands of the job
  logic job_port;
  logic job_unknown;
  logic job_antenna;
  logic [127:0] word;
  logic signed [13:0] own_i;
  logic signed [13:0] own_q;
  logic signed [13:0] other_i;
  logic signed [13:0] other_q;
  logic signed [8:0] cross_real;
  logic signed [8:0] cross_imag;

  assign job_port = job[2];
  assign job_unknown = job[1];
  assign job_antenna = job[0];
  assign word = back_word[job_port];
  assign own_i = signed'(word[14 * (4 * job_unknown + 2 * job_antenna) +: 14]);
  assign own_q = signed'(word[14 * (4 * job_unknown + 2 * job_antenna + 1) +: 14]);
  assign other_i = signed'(word[14 * (4 * (1 - job_unknown) + 2 * job_antenna) +: 14]);
  assign other_q = signed'(word[14 * (4 * (1 - job_unknown) + 2 * job_antenna + 1) +: 14]);
  assign cross_real = 9'(signed'(word[119:112]));
  assign cross_imag = job_unknown ? -9'(signed'(word[127:120])) : 9'(signed'(word[127:120]));

  logic select_valid;
  logic [6:0] select_prb;
  logic [2:0] select_job;
  logic signed [13:0] select_own_i;
  logic signed [13:0] select_own_q;
  logic signed [13:0] select_other_i;
  logic signed [13:0] select_other_q;
  logic signed [8:0] select_cross_real;
  logic signed [8:0] select_cross_imag;
  logic [15:0] select_mantissa;
  logic [2:0] select_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= job_active;
    end
  end

  always_ff @(posedge clk) begin
    select_prb <= job_prb;
    select_job <= job;
    select_own_i <= own_i;
    select_own_q <= own_q;
    select_other_i <= other_i;
    select_other_q <= other_q;
    select_cross_real <= cross_real;
    select_cross_imag <= cross_imag;
    select_mantissa <= mantissa[job_port];
    select_shift <= shift[job_port];
  end

  // Cross products by halves of the statistics: low 7 bits unsigned, high 7 bits signed
  function automatic logic signed [16:0] times_low(input logic signed [8:0] a, input logic signed [13:0] b);
    return 17'(a) * 17'(signed'({1'b0, b[6:0]}));
  endfunction

  function automatic logic signed [16:0] times_high(input logic signed [8:0] a, input logic signed [13:0] b);
    return 17'(a) * 17'(signed'(b[13:7]));
  endfunction

  logic half_valid;
  logic [6:0] half_prb;
  logic [2:0] half_job;
  logic signed [13:0] half_own_i;
  logic signed [13:0] half_own_q;
  logic signed [3:0][16:0] half_low;
  logic signed [3:0][16:0] half_high;
  logic [15:0] half_mantissa;
  logic [2:0] half_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_prb <= select_prb;
    half_job <= select_job;
    half_own_i <= select_own_i;
    half_own_q <= select_own_q;
    half_low[0] <= times_low(select_cross_real, select_other_i);
    half_high[0] <= times_high(select_cross_real, select_other_i);
    half_low[1] <= times_low(select_cross_imag, select_other_q);
    half_high[1] <= times_high(select_cross_imag, select_other_q);
    half_low[2] <= times_low(select_cross_real, select_other_q);
    half_high[2] <= times_high(select_cross_real, select_other_q);
    half_low[3] <= times_low(select_cross_imag, select_other_i);
    half_high[3] <= times_high(select_cross_imag, select_other_i);
    half_mantissa <= select_mantissa;
    half_shift <= select_shift;
  end

  logic issue_valid;
  logic [6:0] issue_prb;
  logic [2:0] issue_job;
  logic signed [13:0] issue_own_i;
  logic signed [13:0] issue_own_q;
  logic signed [22:0] product_a;
  logic signed [22:0] product_b;
  logic signed [22:0] product_c;
  logic signed [22:0] product_d;
  logic [15:0] issue_mantissa;
  logic [2:0] issue_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_prb <= half_prb;
    issue_job <= half_job;
    issue_own_i <= half_own_i;
    issue_own_q <= half_own_q;
    product_a <= 23'(signed'(half_low[0])) + (23'(signed'(half_high[0])) <<< 7);
    product_b <= 23'(signed'(half_low[1])) + (23'(signed'(half_high[1])) <<< 7);
    product_c <= 23'(signed'(half_low[2])) + (23'(signed'(half_high[2])) <<< 7);
    product_d <= 23'(signed'(half_low[3])) + (23'(signed'(half_high[3])) <<< 7);
    issue_mantissa <= half_mantissa;
    issue_shift <= half_shift;
  end

  // Numerators: 64 own - R other
  logic numerator_valid;
  logic [6:0] numerator_prb;
  logic [2:0] numerator_job;
  logic signed [23:0] numerator_i;
  logic signed [23:0] numerator_q;
  logic [15:0] numerator_mantissa;
  logic [2:0] numerator_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      numerator_valid <= 1'b0;
    end else begin
      numerator_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    numerator_prb <= issue_prb;
    numerator_job <= issue_job;
    numerator_i <= 24'(issue_own_i) * 24'sd64 - 24'(product_a) + 24'(product_b);
    numerator_q <= 24'(issue_own_q) * 24'sd64 - 24'(product_c) - 24'(product_d);
    numerator_mantissa <= issue_mantissa;
    numerator_shift <= issue_shift;
  end

  // Multiply by the mantissa a nibble at a time
  logic partial_valid;
  logic [6:0] partial_prb;
  logic [2:0] partial_job;
  logic signed [1:0][3:0][28:0] partial;
  logic [2:0] partial_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= numerator_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_prb <= numerator_prb;
    partial_job <= numerator_job;
    for (int nibble = 0; nibble < 4; nibble++) begin
      partial[0][nibble] <= 29'(numerator_i) * 29'(signed'({1'b0, numerator_mantissa[4 * nibble +: 4]}));
      partial[1][nibble] <= 29'(numerator_q) * 29'(signed'({1'b0, numerator_mantissa[4 * nibble +: 4]}));
    end
    partial_shift <= numerator_shift;
  end

  logic product_valid;
  logic [6:0] product_prb;
  logic [2:0] product_job;
  logic signed [41:0] product_i;
  logic signed [41:0] product_q;
  logic [2:0] product_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_prb <= partial_prb;
    product_job <= partial_job;
    product_i <= 42'(signed'(partial[0][0])) + (42'(signed'(partial[0][1])) <<< 4)
               + (42'(signed'(partial[0][2])) <<< 8) + (42'(signed'(partial[0][3])) <<< 12);
    product_q <= 42'(signed'(partial[1][0])) + (42'(signed'(partial[1][1])) <<< 4)
               + (42'(signed'(partial[1][2])) <<< 8) + (42'(signed'(partial[1][3])) <<< 12);
    product_shift <= partial_shift;
  end

  // Round by 27 - shift and saturate to 12 bits
  function automatic logic [11:0] narrow_estimate(input logic signed [41:0] value, input logic [2:0] shift_in);
    logic [4:0] amount;
    logic signed [42:0] rounded;
    logic signed [42:0] shifted;
    amount = 5'd27 - {2'd0, shift_in};
    rounded = 43'(value) + (43'sd1 <<< (amount - 5'd1));
    shifted = rounded >>> amount;
    if (shifted > 43'sd2047) begin
      return 12'h7ff;
    end else if (shifted < -43'sd2048) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

  logic [1:0][1:0][23:0] collect;
  logic write_pending;
  logic [7:0] write_address;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      collect[product_job[1]][product_job[0]] <= {narrow_estimate(product_q, product_shift),
                                                  narrow_estimate(product_i, product_shift)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= product_valid & (product_job[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {product_prb, product_job[2]};
  end

  assign estimate_write = write_pending;
  assign estimate_address = write_address;
  assign estimate_data = {32'd0, collect[1][1], collect[1][0], collect[0][1], collect[0][0]};

endmodule
