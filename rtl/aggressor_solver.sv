// Aggressor 2x2 least-squares solver

module aggressor_solver (
  input  logic         clk,
  input  logic         reset,
  input  logic [5:0]   start_copy,
  input  logic [6:0]   n_rb,
  input  logic         hold,

  output logic         statistics_read,
  output logic [7:0]   statistics_address,
  input  logic [127:0] statistics_data,

  output logic         estimate_write,
  output logic [7:0]   estimate_address,
  output logic [127:0] estimate_data,

  // Accesses of the next cycle, for the RAMs' clock gates
  output logic         statistics_read_next,
  output logic         estimate_write_next,

  // Slots that need a RAM port, for the stall
  output logic         read_slot,
  output logic         write_slot,

  // Progress, for the ordering checks
  output logic [7:0]   word_count,
  output logic [7:0]   words_written,
  output logic [7:0]   words_taken,

  output logic         busy,
  output logic         done
);

  // ---------------------------------------------------------------
  // Schedule: one statistics word every 8 cycles
  // ---------------------------------------------------------------

  // Word w is read for its cross term in slot 0 of period w and for its
  // statistics in slot 2 of period w + 1, and written in slot 4 of period w + 3
  logic [2:0] slot;
  logic [7:0] period;
  logic [7:0] words;
  logic [7:0] final_period;
  logic [7:0] final_period_next;
  logic front_read;
  logic back_read;
  logic last_write;
  logic start;
  logic busy_copy;
  logic reading;

  assign start = start_copy[0];
  assign final_period_next = {n_rb, 1'b0} + 8'd2;

  assign front_read = busy & (slot == 3'd0) & (period < words);
  assign back_read = busy & (slot == 3'd2) & (period != 8'd0) & (period <= words);
  assign estimate_write = busy & (slot == 3'd4) & (period >= 8'd3);
  assign last_write = period == final_period;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      busy_copy <= 1'b0;
      done <= 1'b0;
      slot <= 3'd0;
      period <= 8'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        busy_copy <= 1'b1;
        slot <= 3'd0;
        period <= 8'd0;
      end else if (busy) begin
        slot <= slot + 3'd1;
        if (slot == 3'd7) begin
          period <= period + 8'd1;
        end
        if (slot == 3'd4 && last_write) begin
          busy <= 1'b0;
          busy_copy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Reading lasts until the second read of the last word
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (busy && slot == 3'd2 && period == words) begin
      reading <= 1'b0;
    end
  end

  assign read_slot = reading & (slot == 3'd0 || slot == 3'd2);
  assign write_slot = busy & (slot == 3'd4);

  always_ff @(posedge clk) begin
    if (start_copy[2]) begin
      words[3:0] <= {n_rb[2:0], 1'b0};
    end
    if (start_copy[4]) begin
      words[7:4] <= n_rb[6:3];
    end
    if (start_copy[3]) begin
      final_period[3:0] <= final_period_next[3:0];
    end
    if (start_copy[5]) begin
      final_period[7:4] <= final_period_next[7:4];
    end
  end

  assign statistics_read = front_read | back_read;
  assign statistics_address = (slot == 3'd0) ? period : period - 8'd1;
  assign estimate_address = period - 8'd3;

  // Count the words written and the words read for the last time
  assign word_count = words;
  assign words_written = (period < 8'd3) ? 8'd0 : period - 8'd3 + {7'd0, slot > 3'd4};
  assign words_taken = (period == 8'd0) ? 8'd0 : period - 8'd1 + {7'd0, slot > 3'd2};

  // Flag the accesses of the next cycle, in the same slot while held. The
  // reads leave out the period bounds, to keep the comparators off the
  // gate's enable, and so open the gate in a few idle slots at the end of a
  // solve.
  assign statistics_read_next = start | (busy & (hold ? (slot == 3'd0 || slot == 3'd2) : (slot == 3'd7 || slot == 3'd1)));
  assign estimate_write_next = busy & (hold ? (slot == 3'd4) : (slot == 3'd3)) & (period >= 8'd3);

  // ---------------------------------------------------------------
  // Front: determinant and reciprocal
  // ---------------------------------------------------------------

  logic signed [7:0] front_i;
  logic signed [7:0] front_q;
  logic [14:0] square_i;
  logic [14:0] square_q;
  logic [1:0][12:0] det;
  logic [7:0][15:0] mantissa;
  logic [2:0] shift;

  always_ff @(posedge clk) begin
    if (slot == 3'd2) begin
      front_i <= signed'(statistics_data[119:112]);
      front_q <= signed'(statistics_data[127:120]);
    end
  end

  // Square, then subtract and floor
  always_ff @(posedge clk) begin
    square_i <= 15'(16'(front_i * front_i));
    square_q <= 15'(16'(front_q * front_q));
  end

  logic signed [16:0] full_det;

  assign full_det = 17'sd4096 - signed'(17'(square_i)) - signed'(17'(square_q));

  always_ff @(posedge clk) begin
    det <= {2{(full_det < 17'sd256) ? 13'd256 : full_det[12:0]}};
  end

  // Normalize in slot 6, start in slot 7; the mantissa holds from slot 1 of period w + 2 for 8 cycles
  logic [8:0] reciprocal_start_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      reciprocal_start_copy <= '0;
    end else begin
      reciprocal_start_copy <= {9{busy & ~start & (slot == 3'd6)}};
    end
  end

  reciprocal u_reciprocal (
    .clk      (clk),
    .start    (reciprocal_start_copy),
    .det      (det),
    .mantissa (mantissa),
    .shift    (shift)
  );

  // ---------------------------------------------------------------
  // Jobs: one unknown, antenna and part a cycle
  // ---------------------------------------------------------------

  // The statistics word, held for its 8 jobs; the load in slot 4 is decided in
  // slot 3, with a copy for each nibble of the word
  logic [31:0] word_load;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_load <= '0;
    end else begin
      word_load <= {32{busy & (slot == 3'd3)}};
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 32; part++) begin
      if (word_load[part]) begin
        word[4 * part +: 4] <= statistics_data[4 * part +: 4];
      end
    end
  end

  // Job {unknown, antenna, part} in slots 5 to 7 and 0 to 4
  logic [2:0] job;
  logic job_unknown;
  logic job_antenna;
  logic job_part;

  assign job = slot + 3'd3;

  // Copies of the job, slot + 3, one for each half of each field select
  logic [5:0][2:0] job_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_copy <= {6{3'd3}};
    end else if (start_copy[1]) begin
      job_copy <= {6{3'd3}};
    end else if (busy_copy) begin
      for (int copy = 0; copy < 6; copy++) begin
        job_copy[copy] <= job_copy[copy] + 3'd1;
      end
    end
  end
  assign job_unknown = job[2];
  assign job_antenna = job[1];
  assign job_part = job[0];

  function automatic logic signed [13:0] field(input logic [127:0] value, input logic unknown,
                                               input logic antenna, input logic part);
    return signed'(value[14 * {unknown, antenna, part} +: 14]);
  endfunction

  // n = 64 own - R_I a + R_Q b when unknown equals part, else 64 own - R_I a - R_Q b
  logic signed [13:0] select_own;
  logic signed [13:0] select_a;
  logic signed [13:0] select_b;
  logic select_negative;
  logic [1:0][7:0] select_cross_i;
  logic [1:0][7:0] select_cross_q;

  // Select each half of a field with its own job copy
  logic [1:0][13:0] own_field;
  logic [1:0][13:0] a_field;
  logic [1:0][13:0] b_field;

  for (genvar half = 0; half < 2; half++) begin : g_field
    assign own_field[half] = field(word, job_copy[half][2], job_copy[half][1], job_copy[half][0]);
    assign a_field[half] = field(word, ~job_copy[2 + half][2], job_copy[2 + half][1], job_copy[2 + half][0]);
    assign b_field[half] = field(word, ~job_copy[4 + half][2], job_copy[4 + half][1], ~job_copy[4 + half][0]);
  end

  always_ff @(posedge clk) begin
    select_own <= {own_field[1][13:7], own_field[0][6:0]};
    select_a <= {a_field[1][13:7], a_field[0][6:0]};
    select_b <= {b_field[1][13:7], b_field[0][6:0]};
    select_negative <= job_unknown != job_part;
    for (int copy = 0; copy < 2; copy++) begin
      select_cross_i[copy] <= word[119:112];
      select_cross_q[copy] <= word[127:120];
    end
  end

  // Cross products: rows of the low nibble and of the signed high nibble
  logic signed [13:0] row_own;
  logic [1:0] row_negative_copy;
  logic signed [17:0] row_a_low;
  logic signed [17:0] row_a_high;
  logic signed [17:0] row_b_low;
  logic signed [17:0] row_b_high;

  always_ff @(posedge clk) begin
    row_own <= select_own;
    row_negative_copy <= {2{select_negative}};
    row_a_low <= 18'(select_a) * 18'(signed'({1'b0, select_cross_i[0][3:0]}));
    row_a_high <= 18'(select_a) * 18'(signed'(select_cross_i[1][7:4]));
    row_b_low <= 18'(select_b) * 18'(signed'({1'b0, select_cross_q[0][3:0]}));
    row_b_high <= 18'(select_b) * 18'(signed'(select_cross_q[1][7:4]));
  end

  logic signed [21:0] row_b_positive;
  logic signed [21:0] row_b_negative;

  // Each half of the signed cross term with its own copy of the sign
  assign row_b_positive = 22'(row_b_low) + (22'(row_b_high) <<< 4);
  assign row_b_negative = -22'(row_b_low) - (22'(row_b_high) <<< 4);

  logic signed [13:0] cross_own;
  logic signed [21:0] cross_a;
  logic signed [21:0] cross_b;

  always_ff @(posedge clk) begin
    cross_own <= row_own;
    cross_a <= 22'(row_a_low) + (22'(row_a_high) <<< 4);
    cross_b <= {row_negative_copy[1] ? row_b_negative[21:11] : row_b_positive[21:11],
                row_negative_copy[0] ? row_b_negative[10:0] : row_b_positive[10:0]};
  end

  // Numerator, a copy for each half of the mantissa
  logic [1:0][23:0] numerator;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      numerator[copy] <= (24'(cross_own) <<< 6) - 24'(cross_a) + 24'(cross_b);
    end
  end

  // Times the mantissa, a nibble at a time
  logic [3:0][27:0] partial;
  logic [2:0] partial_shift;

  always_ff @(posedge clk) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      partial[nibble] <= (28'(signed'(numerator[nibble / 2][23:12])) * 28'({24'd0, mantissa[2 * nibble + 1][4 * nibble +: 4]}) << 12)
                         + 28'({16'd0, numerator[nibble / 2][11:0]}) * 28'({24'd0, mantissa[2 * nibble][4 * nibble +: 4]});
    end
    partial_shift <= shift;
  end

  logic signed [40:0] product;
  logic [2:0][2:0] product_shift_copy;

  always_ff @(posedge clk) begin
    product <= 41'(signed'(partial[0])) + (41'(signed'(partial[1])) <<< 4) + (41'(signed'(partial[2])) <<< 8)
             + (41'(signed'(partial[3])) <<< 12);
    product_shift_copy <= {3{partial_shift}};
  end

  // Round by 27 - shift and saturate to 12 bits: halve after a shift by 26 - shift
  logic signed [21:0] truncated;
  logic signed [21:0] halved;
  logic [11:0] estimate;

  // Shift each third of the result with its own copy of the shift
  logic [2:0][21:0] shifted;

  for (genvar third = 0; third < 3; third++) begin : g_shifted
    always_comb begin
      case (product_shift_copy[third])
        3'd3: shifted[third] = 22'(product >>> 23);
        3'd4: shifted[third] = 22'(product >>> 22);
        3'd5: shifted[third] = 22'(product >>> 21);
        3'd6: shifted[third] = 22'(product >>> 20);
        default: shifted[third] = 22'(product >>> 19);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    truncated <= {shifted[2][21:16], shifted[1][15:8], shifted[0][7:0]};
  end

  always_comb begin
    halved = (truncated + 22'sd1) >>> 1;
    if (halved > 22'sd2047) begin
      estimate = 12'h7ff;
    end else if (halved < -22'sd2048) begin
      estimate = 12'h800;
    end else begin
      estimate = halved[11:0];
    end
  end

  // The eight results of a word, the first job lowest
  logic [95:0] collect;

  always_ff @(posedge clk) begin
    collect <= {estimate, collect[95:12]};
  end

  assign estimate_data = {32'd0, collect};

endmodule
