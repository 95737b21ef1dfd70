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
  output logic [15:0] out_tag
);

  // Multiplier groups: product p (0: conj(e0) r0, 1: e1 conj(r1), 2: conj(e) r1,
  // 3: e1 conj(r0)) times half h (0: real, 1: imaginary), group = 2 p + h.
  // Every group has its own operand copies, so a copy bit feeds one multiplier.
  localparam int Groups = 8;

  // Group sign of its two products (real half: hI rI, hQ rQ; imaginary half: hI rQ, hQ rI)
  localparam logic [Groups-1:0] FirstNegative = 8'b0100_1000;
  localparam logic [Groups-1:0] SecondNegative = 8'b1110_0010;

  // Pipeline valid and clock gate
  logic [6:1] valid_stage;
  logic pipeline_enable;
  logic pipeline_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[5:1], in_valid};
    end
  end

  assign pipeline_enable = in_valid | (|valid_stage[5:1]);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  assign out_valid = valid_stage[6];

  // Widen each 12-bit part to 13 bits. The sign then sits in two flops, because the
  // multiplier's sign handling alone gives it about 35 loads.
  function automatic logic [51:0] widen(input logic [47:0] word);
    for (int part = 0; part < 4; part++) begin
      widen[13*part +: 13] = {word[12*part + 11], word[12*part +: 12]};
    end
  endfunction

  // Stage 1: operand copies
  logic [51:0] tone_copy [Groups];
  logic [51:0] estimate_copy [Groups];
  logic [51:0] single_estimate_copy [2];
  logic [3:0] zero_copy [4];
  logic [3:0] select_copy [2];
  logic [15:0] mantissa_stage1 [2];
  logic [4:0] shift_stage1 [2];
  logic [3:0] scramble_stage1;
  logic [15:0] tag_stage1;

  always_ff @(posedge pipeline_clk) begin
    tone_copy[0] <= widen(in_re_0);
    tone_copy[1] <= widen(in_re_0);
    tone_copy[2] <= widen(in_re_1);
    tone_copy[3] <= widen(in_re_1);
    tone_copy[4] <= widen(in_re_1);
    tone_copy[5] <= widen(in_re_1);
    tone_copy[6] <= widen(in_re_0);
    tone_copy[7] <= widen(in_re_0);
    estimate_copy[0] <= widen(in_estimate_0);
    estimate_copy[1] <= widen(in_estimate_0);
    estimate_copy[2] <= widen(in_estimate_1);
    estimate_copy[3] <= widen(in_estimate_1);
    estimate_copy[4] <= widen(in_estimate_0);
    estimate_copy[5] <= widen(in_estimate_0);
    estimate_copy[6] <= widen(in_estimate_1);
    estimate_copy[7] <= widen(in_estimate_1);
    single_estimate_copy[0] <= widen(in_estimate_1);
    single_estimate_copy[1] <= widen(in_estimate_1);
    for (int index = 0; index < 4; index++) begin
      zero_copy[index] <= {4{in_single}};
    end
    select_copy[0] <= {4{in_single}};
    select_copy[1] <= {4{in_single}};
    mantissa_stage1[0] <= in_mantissa_0;
    mantissa_stage1[1] <= in_mantissa_1;
    shift_stage1[0] <= in_shift_0;
    shift_stage1[1] <= in_shift_1;
    scramble_stage1 <= in_scramble;
    tag_stage1 <= in_tag;
  end

  // Select estimates by mode
  logic [51:0] estimate_operand [Groups];

  always_comb begin
    for (int group = 0; group < Groups; group++) begin
      estimate_operand[group] = estimate_copy[group];
    end

    // Drop the second port's terms in single-stream mode (groups 2, 3, 6 and 7)
    for (int index = 0; index < 4; index++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        if (zero_copy[index][chunk]) begin
          estimate_operand[index + 2 * (index / 2) + 2][13*chunk +: 13] = '0;
        end
      end
    end

    // Take RE 1's own estimate in single-stream mode (groups 4 and 5)
    for (int index = 0; index < 2; index++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        if (select_copy[index][chunk]) begin
          estimate_operand[index + 4][13*chunk +: 13] = single_estimate_copy[index][13*chunk +: 13];
        end
      end
    end
  end

  // Stage 2: signed sum of each group's two products per antenna
  logic signed [24:0] group_sum_next [Groups][2];

  always_comb begin
    for (int group = 0; group < Groups; group++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        logic signed [12:0] estimate_i;
        logic signed [12:0] estimate_q;
        logic signed [12:0] tone_first;
        logic signed [12:0] tone_second;
        logic signed [24:0] first;
        logic signed [24:0] second;
        estimate_i = $signed(estimate_operand[group][26*antenna +: 13]);
        estimate_q = $signed(estimate_operand[group][26*antenna + 13 +: 13]);
        tone_first = $signed(tone_copy[group][26*antenna + 13*(group % 2) +: 13]);
        tone_second = $signed(tone_copy[group][26*antenna + 13*(1 - group % 2) +: 13]);
        first = estimate_i * tone_first;
        second = estimate_q * tone_second;
        if (FirstNegative[group]) begin
          first = -first;
        end
        if (SecondNegative[group]) begin
          second = -second;
        end
        group_sum_next[group][antenna] = first + second;
      end
    end
  end

  logic signed [24:0] group_sum [Groups][2];
  logic [15:0] mantissa_stage2 [2];
  logic [4:0] shift_stage2 [2];
  logic [3:0] reciprocal_select_copy;
  logic [3:0] scramble_stage2;
  logic [15:0] tag_stage2;

  // The reciprocal select comes from the mode copies, one stage late, so in_single drives only them
  always_ff @(posedge pipeline_clk) begin
    group_sum <= group_sum_next;
    mantissa_stage2 <= mantissa_stage1;
    shift_stage2 <= shift_stage1;
    for (int index = 0; index < 4; index++) begin
      reciprocal_select_copy[index] <= zero_copy[index][0];
    end
    scramble_stage2 <= scramble_stage1;
    tag_stage2 <= tag_stage1;
  end

  // Stage 3: combined symbols (component 0: x0 real, 1: x0 imaginary, 2: x1 real, 3: x1 imaginary)
  logic signed [26:0] combined_sum [4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      combined_sum[component] = '0;
      for (int pick = 0; pick < 2; pick++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          combined_sum[component] = combined_sum[component]
                                  + 27'(group_sum[4*(component/2) + 2*pick + component%2][antenna]);
        end
      end
    end
  end

  logic signed [26:0] combined [4];
  logic [15:0] mantissa_stage3 [2];
  logic [4:0] shift_copy [4][5];
  logic [1:0] scramble_copy [4];
  logic [15:0] tag_stage3;

  // Channel 1 takes RE 1's own reciprocal in single-stream mode
  always_ff @(posedge pipeline_clk) begin
    for (int component = 0; component < 4; component++) begin
      combined[component] <= combined_sum[component];
      scramble_copy[component] <= {2{scramble_stage2[component]}};
    end
    for (int range = 0; range < 5; range++) begin
      shift_copy[0][range] <= shift_stage2[0];
      shift_copy[1][range] <= shift_stage2[0];
      shift_copy[2][range] <= reciprocal_select_copy[0] ? shift_stage2[1] : shift_stage2[0];
      shift_copy[3][range] <= reciprocal_select_copy[1] ? shift_stage2[1] : shift_stage2[0];
    end
    mantissa_stage3[0] <= mantissa_stage2[0];
    mantissa_stage3[1][7:0] <= reciprocal_select_copy[2] ? mantissa_stage2[1][7:0] : mantissa_stage2[0][7:0];
    mantissa_stage3[1][15:8] <= reciprocal_select_copy[3] ? mantissa_stage2[1][15:8] : mantissa_stage2[0][15:8];
    tag_stage3 <= tag_stage2;
  end

  // Stage 4: scale by 2^(10 - shift) with rounding and saturation to 12 bits.
  // Each shift copy drives eight bit positions of one shifter, to keep its fanout low.
  localparam int ShiftWidth = 39;
  logic signed [11:0] normalized_next [4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      logic signed [ShiftWidth-1:0] level;
      logic signed [ShiftWidth-1:0] rounded;
      level = $signed({combined[component], 12'd0}) >>> 1;
      for (int step = 0; step < 5; step++) begin
        logic signed [ShiftWidth-1:0] moved;
        moved = level >>> (1 << step);
        for (int position = 0; position < ShiftWidth; position++) begin
          if (shift_copy[component][position / 8][step]) begin
            level[position] = moved[position];
          end
        end
      end

      // Round on the last bit shifted out
      rounded = (level >>> 1) + $signed({{(ShiftWidth-1){1'b0}}, level[0]});
      if (rounded > 2047) begin
        normalized_next[component] = 12'sd2047;
      end else if (rounded < -2048) begin
        normalized_next[component] = -12'sd2048;
      end else begin
        normalized_next[component] = rounded[11:0];
      end
    end
  end

  // Descramble by negating the mantissa, each scramble copy driving half of it
  logic [16:0] flipped_mantissa [4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      flipped_mantissa[component][7:0] = mantissa_stage3[component/2][7:0] ^ {8{scramble_copy[component][0]}};
      flipped_mantissa[component][16:8] = {1'b0, mantissa_stage3[component/2][15:8]} ^ {9{scramble_copy[component][1]}};
    end
  end

  logic signed [11:0] normalized_copy [4][2];
  logic signed [16:0] signed_mantissa_copy [4];
  logic [15:0] tag_stage4;

  always_ff @(posedge pipeline_clk) begin
    for (int component = 0; component < 4; component++) begin
      normalized_copy[component][0] <= normalized_next[component];
      normalized_copy[component][1] <= normalized_next[component];
      signed_mantissa_copy[component] <= $signed(flipped_mantissa[component])
                                       + $signed({16'd0, scramble_copy[component][0]});
    end
    tag_stage4 <= tag_stage3;
  end

  // Stage 5: normalization partial products, mantissa split in a signed high and unsigned low byte
  logic signed [20:0] scaled_high [4];
  logic signed [20:0] scaled_low [4];
  logic [15:0] tag_stage5;

  always_ff @(posedge pipeline_clk) begin
    for (int component = 0; component < 4; component++) begin
      scaled_high[component] <= normalized_copy[component][1] * $signed(signed_mantissa_copy[component][16:8]);
      scaled_low[component] <= normalized_copy[component][0] * $signed({1'b0, signed_mantissa_copy[component][7:0]});
    end
    tag_stage5 <= tag_stage4;
  end

  // Stage 6: LLR = narrow(normalized * mantissa, 19, 8)
  logic [7:0] llr_next [4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      logic signed [29:0] product;
      logic signed [29:0] rounded;
      product = 30'(scaled_high[component]) * 256 + 30'(scaled_low[component]);
      rounded = (product + 30'sd262144) >>> 19;
      if (rounded > 127) begin
        llr_next[component] = 8'h7f;
      end else if (rounded < -128) begin
        llr_next[component] = 8'h80;
      end else begin
        llr_next[component] = rounded[7:0];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int component = 0; component < 4; component++) begin
      out_llr[8*component +: 8] <= llr_next[component];
    end
    out_tag <= tag_stage5;
  end

  // Pairs arrive at most every other cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_valid && valid_stage[1]));
    end
  end

endmodule
