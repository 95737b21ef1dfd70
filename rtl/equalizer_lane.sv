// Equalizer lane

module equalizer_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_single,
  input  logic [47:0] in_re_0,
  input  logic [47:0] in_re_1,
  input  logic [47:0] in_estimate_0,
  input  logic [47:0] in_estimate_1,
  input  logic [15:0] in_mantissa_0,
  input  logic [4:0]  in_shift_0,
  input  logic [15:0] in_mantissa_1,
  input  logic [4:0]  in_shift_1,
  input  logic [3:0]  in_scramble,
  input  logic [15:0] in_tag,
  output logic        out_valid,
  output logic [31:0] out_llr,
  output logic [15:0] out_tag,
  output logic [3:0]  out_valid_copy,
  output logic [7:0]  out_unused_copy,
  output logic [1:0]  out_write_copy,
  output logic [1:0]  out_write_next
);

  // Multiplier groups, group = 4 antenna + 2 term + half. Term 0 is conj(h0) a and
  // term 1 is h1 conj(b), half 0 the real and half 1 the imaginary part. The tones a
  // and b are RE 0 and RE 1 in the first cycle of a pair and exchanged in the second.
  localparam int Groups = 8;
  localparam int Parts = 2 * Groups;

  // Group sign of its two products (real half: hI tI, hQ tQ; imaginary half: hI tQ, hQ tI)
  localparam logic [Groups-1:0] FirstNegative = 8'b1000_1000;
  localparam logic [Groups-1:0] SecondNegative = 8'b0010_0010;

  // Valid bits
  logic [6:1] valid_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[5:1], in_valid};
    end
  end

  assign out_valid = valid_stage[6];

  // Output valid copies for the word assembly downstream
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_copy <= '0;
    end else begin
      out_valid_copy <= {4{valid_stage[5]}};
    end
  end

  // Clock gates. The pair registers load on in_valid alone, so in_valid drives few flops.
  logic [1:0] mode_copy;
  logic input_clk;
  logic operand_clk;
  logic pipeline_clk;
  logic sum_clk;
  logic tag_clk;
  logic output_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid | valid_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid_stage[5:1])),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // A single-stream pair keeps the sums of its first cycle, which hold both REs
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_stage[1] | (valid_stage[2] & ~mode_copy[0])),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (valid_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_stage[5]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Exchange the tones in the second cycle of a pair. Each toggle flips with every pair
  // and its follower catches up one cycle later, so the two differ in exactly that cycle.
  // This keeps the tone select loads off in_valid.
  logic [Parts-1:0] toggle_copy;
  logic [Parts-1:0] follow_copy;
  logic [Parts-1:0] exchange;

  always_ff @(posedge input_clk) begin
    if (reset) begin
      toggle_copy <= '0;
    end else begin
      toggle_copy <= ~toggle_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      follow_copy <= '0;
    end else begin
      follow_copy <= toggle_copy;
    end
  end

  assign exchange = toggle_copy ^ follow_copy;

  // Stage 1: pair registers and estimate copies
  logic [23:0] estimate_copy [Groups];
  logic [1:0] estimate_low_copy [Groups];
  logic [15:0] mantissa_stage1 [2];
  logic [4:0] shift_stage1 [2];
  logic [3:0] scramble_stage1;
  logic [15:0] tag_stage1;

  always_ff @(posedge input_clk) begin
    for (int group = 0; group < Groups; group++) begin
      if (group % 4 < 2) begin
        estimate_copy[group] <= in_estimate_0[24*(group/4) +: 24];
        estimate_low_copy[group] <= {in_estimate_0[24*(group/4) + 12], in_estimate_0[24*(group/4)]};
      end else begin
        estimate_copy[group] <= in_estimate_1[24*(group/4) +: 24];
        estimate_low_copy[group] <= {in_estimate_1[24*(group/4) + 12], in_estimate_1[24*(group/4)]};
      end
    end
    mode_copy <= {2{in_single}};
    mantissa_stage1[0] <= in_mantissa_0;
    mantissa_stage1[1] <= in_mantissa_1;
    shift_stage1[0] <= in_shift_0;
    shift_stage1[1] <= in_shift_1;
    scramble_stage1 <= in_scramble;
    tag_stage1 <= in_tag;
  end

  // Tone copies, loaded with the pair and exchanged between the terms in its second cycle
  logic [23:0] tone_copy [Groups];

  always_ff @(posedge operand_clk) begin
    for (int group = 0; group < Groups; group++) begin
      for (int part = 0; part < 2; part++) begin
        if (exchange[2*group + part]) begin
          tone_copy[group][12*part +: 12] <= tone_copy[group ^ 2][12*part +: 12];
        end else if (group % 4 < 2) begin
          tone_copy[group][12*part +: 12] <= in_re_0[24*(group/4) + 12*part +: 12];
        end else begin
          tone_copy[group][12*part +: 12] <= in_re_1[24*(group/4) + 12*part +: 12];
        end
      end
    end
  end

  // Signed 12x12 product modulo 2^25 as Baugh-Wooley partial products. Written out, so
  // every operand bit feeds 12 gates, the sign bit included. After synthesis a[0]
  // drives the most pins, so a copy of it serves the upper half of row 0.
  function automatic logic [24:0] group_product(input logic [11:0] a, input logic a_low_copy,
                                                input logic [11:0] b);
    logic [24:0] total;
    total = 25'(1 << 12) - 25'(1 << 23);
    for (int i = 0; i < 12; i++) begin
      logic [24:0] row;
      row = '0;
      for (int j = 0; j < 12; j++) begin
        row[i + j] = (((i == 0 && j >= 6) ? a_low_copy : a[i]) & b[j]) ^ ((i == 11) != (j == 11));
      end
      total = total + row;
    end
    return total;
  endfunction

  // Stage 2: signed sum of each group's two products. A product is negated as
  // a * ~b + a, because ~b = -b - 1.
  logic signed [24:0] group_sum_next [Groups];

  always_comb begin
    for (int group = 0; group < Groups; group++) begin
      logic [11:0] estimate_i;
      logic [11:0] estimate_q;
      logic [11:0] tone_first;
      logic [11:0] tone_second;
      logic [24:0] correction;
      estimate_i = estimate_copy[group][11:0];
      estimate_q = estimate_copy[group][23:12];
      tone_first = tone_copy[group][12*(group % 2) +: 12];
      tone_second = tone_copy[group][12*(1 - group % 2) +: 12];
      correction = '0;
      if (FirstNegative[group]) begin
        tone_first = ~tone_first;
        correction = 25'($signed(estimate_i));
      end
      if (SecondNegative[group]) begin
        tone_second = ~tone_second;
        correction = 25'($signed(estimate_q));
      end
      group_sum_next[group] = group_product(estimate_i, estimate_low_copy[group][0], tone_first)
                            + group_product(estimate_q, estimate_low_copy[group][1], tone_second) + correction;
    end
  end

  logic signed [24:0] group_sum [Groups];
  logic [15:0] tag_stage2;

  always_ff @(posedge sum_clk) begin
    group_sum <= group_sum_next;
    tag_stage2 <= tag_stage1;
  end

  // Weights and reciprocal of each cycle. The first cycle gives RE 0 (SFBC: term 0 plus
  // term 1, single: term 0), the second RE 1 (SFBC: term 0 minus term 1, single: the
  // conjugate of term 1 kept from the first cycle). These copies follow valid_stage[1],
  // so they are high in the second cycle.
  logic [1:0] second_copy;
  logic [2:0] reciprocal_select_copy;

  always_ff @(posedge pipeline_clk) begin
    second_copy <= {2{valid_stage[1]}};
    reciprocal_select_copy <= {3{valid_stage[1] & mode_copy[1]}};
  end

  // Each weight copy serves half of one group sum
  logic [15:0] keep_copy;
  logic [15:0] add_copy;
  logic [23:0] negate_copy;
  logic [15:0] mantissa_stage2;
  logic [4:0] shift_stage2;
  logic [1:0] scramble_stage2;

  always_ff @(posedge pipeline_clk) begin
    keep_copy <= {16{~second_copy[0] | ~mode_copy[0]}};
    add_copy <= {16{second_copy[0] | ~mode_copy[0]}};
    negate_copy[11:0] <= {12{second_copy[1] & ~mode_copy[1]}};
    negate_copy[23:12] <= {12{second_copy[1]}};
    mantissa_stage2[7:0] <= reciprocal_select_copy[0] ? mantissa_stage1[1][7:0] : mantissa_stage1[0][7:0];
    mantissa_stage2[15:8] <= reciprocal_select_copy[1] ? mantissa_stage1[1][15:8] : mantissa_stage1[0][15:8];
    shift_stage2 <= reciprocal_select_copy[2] ? shift_stage1[1] : shift_stage1[0];
    scramble_stage2 <= second_copy[1] ? scramble_stage1[3:2] : scramble_stage1[1:0];
  end

  // Stage 3: combined symbol (component 0: real, 1: imaginary). Term 1 is negated by
  // inversion and a carry into the sum.
  logic signed [26:0] combined_next [2];

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      combined_next[component] = 27'(negate_copy[12*component]) + 27'(negate_copy[12*component + 6]);
      for (int antenna = 0; antenna < 2; antenna++) begin
        logic [26:0] own;
        logic [26:0] other;
        own = 27'(group_sum[4*antenna + component]);
        other = 27'(group_sum[4*antenna + 2 + component]);
        for (int bit_index = 0; bit_index < 27; bit_index++) begin
          own[bit_index] = own[bit_index] & keep_copy[8*component + 4*antenna + bit_index / 7];
          other[bit_index] = (other[bit_index] & add_copy[8*component + 4*antenna + bit_index / 7])
                           ^ negate_copy[12*component + 6*antenna + bit_index / 5];
        end
        combined_next[component] = combined_next[component] + $signed(own) + $signed(other);
      end
    end
  end

  logic signed [26:0] combined [2];
  logic [4:0] shift_copy [2][6];
  logic [6:0] sign_copy [2];
  logic [4:0] bound_copy [2][2];
  logic [15:0] mantissa_stage3;
  logic [1:0][1:0] scramble_stage3_copy;

  always_ff @(posedge pipeline_clk) begin
    combined <= combined_next;
    for (int component = 0; component < 2; component++) begin
      sign_copy[component] <= {7{combined_next[component][26]}};
      for (int range = 0; range < 6; range++) begin
        shift_copy[component][range] <= shift_stage2;
      end
      bound_copy[component][0] <= shift_stage2;
      bound_copy[component][1] <= shift_stage2;
    end
    mantissa_stage3 <= mantissa_stage2;
    scramble_stage3_copy <= {2{scramble_stage2}};
  end

  // Stage 4: n = narrow(v * 2^10, s, 12). Only the 13 bits of v * 2^11 >> s that give n
  // and its rounding bit are shifted. Bits s + 1 and up of v must all equal the sign,
  // or n saturates.
  logic signed [11:0] normalized_next [2];

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      logic [43:0] wide;
      logic [27:0] step_16;
      logic [19:0] step_8;
      logic [15:0] step_4;
      logic [13:0] step_2;
      logic [12:0] window;
      logic [25:0] differs;
      logic [12:0] rounded;
      wide = {{6{sign_copy[component][0]}}, combined[component], 11'd0};

      // Shift by 16, 8, 4, 2 and 1, each copy serving up to five bit positions
      for (int position = 0; position < 28; position++) begin
        step_16[position] = shift_copy[component][position / 5][4] ? wide[position + 16] : wide[position];
      end
      for (int position = 0; position < 20; position++) begin
        step_8[position] = shift_copy[component][position / 5][3] ? step_16[position + 8] : step_16[position];
      end
      for (int position = 0; position < 16; position++) begin
        step_4[position] = shift_copy[component][position / 5][2] ? step_8[position + 4] : step_8[position];
      end
      for (int position = 0; position < 14; position++) begin
        step_2[position] = shift_copy[component][position / 5][1] ? step_4[position + 2] : step_4[position];
      end
      for (int position = 0; position < 13; position++) begin
        window[position] = shift_copy[component][position / 5][0] ? step_2[position + 1] : step_2[position];
      end

      // Compare bits s + 1 to 25 with the sign
      for (int index = 0; index < 26; index++) begin
        differs[index] = (combined[component][index] != sign_copy[component][1 + index / 5])
                       && (index > int'(bound_copy[component][index / 13]));
      end

      // Round on the last bit shifted out
      rounded = {window[12], window[12:1]} + {12'd0, window[0]};
      if (|differs) begin
        normalized_next[component] = sign_copy[component][0] ? -12'sd2048 : 12'sd2047;
      end else if (rounded[12] != rounded[11]) begin
        normalized_next[component] = 12'sd2047;
      end else begin
        normalized_next[component] = rounded[11:0];
      end
    end
  end

  // Descramble by negating the mantissa
  logic signed [16:0] signed_mantissa_next [2];

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      signed_mantissa_next[component] = ({1'b0, mantissa_stage3} ^ {{9{scramble_stage3_copy[1][component]}},
                                                                    {8{scramble_stage3_copy[0][component]}}})
                                      + 17'(scramble_stage3_copy[0][component]);
    end
  end

  logic signed [11:0] normalized [2];
  logic signed [11:0] normalized_copy [2];
  logic signed [16:0] signed_mantissa [2];

  always_ff @(posedge pipeline_clk) begin
    normalized <= normalized_next;
    normalized_copy <= normalized_next;
    signed_mantissa <= signed_mantissa_next;
  end

  logic [15:0] tag_stage3;

  always_ff @(posedge tag_clk) begin
    tag_stage3 <= tag_stage2;
  end

  // Signed 12x17 product modulo 2^29, written out as for the groups. The two
  // copies of a serve the low and the high bits of b.
  function automatic logic [28:0] scale_product(input logic [11:0] a, input logic [11:0] a_copy,
                                                input logic [16:0] b);
    logic [28:0] total;
    total = 29'(1 << 11) + 29'(1 << 16) - 29'(1 << 28);
    for (int i = 0; i < 12; i++) begin
      logic [28:0] row;
      row = '0;
      for (int j = 0; j < 17; j++) begin
        row[i + j] = (((j < 9) ? a[i] : a_copy[i]) & b[j]) ^ ((i == 11) != (j == 16));
      end
      total = total + row;
    end
    return total;
  endfunction

  // Stage 5: LLR = narrow(n * m, 19, 8)
  logic [15:0] llr_next;

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      logic signed [28:0] rounded;
      rounded = $signed(scale_product(normalized[component], normalized_copy[component], signed_mantissa[component])
                        + 29'(1 << 18)) >>> 19;
      if (rounded > 127) begin
        llr_next[8*component +: 8] = 8'h7f;
      end else if (rounded < -128) begin
        llr_next[8*component +: 8] = 8'h80;
      end else begin
        llr_next[8*component +: 8] = rounded[7:0];
      end
    end
  end

  // RE 0's LLRs wait one cycle for RE 1's
  logic [15:0] first_llr;

  always_ff @(posedge pipeline_clk) begin
    first_llr <= llr_next;
  end

  always_ff @(posedge output_clk) begin
    out_llr <= {llr_next, first_llr};
    out_tag <= tag_stage3;
    out_unused_copy <= {8{tag_stage3[13]}};
    out_write_copy <= {2{tag_stage3[11]}};
  end

  // Flag the LLR RAM that the next output writes, by its tag's RAM bit
  assign out_write_next = {2{valid_stage[5] & tag_stage3[11]}} & {tag_stage3[8], ~tag_stage3[8]};

  // Pairs arrive at most every other cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_valid && valid_stage[1]));
    end
  end

endmodule
