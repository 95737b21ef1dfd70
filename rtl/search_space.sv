// Search space walk

module search_space (
  input  logic            clk,
  input  logic            reset,
  input  logic            abort,

  // Phase
  input  logic [3:0]      start_copy,
  input  logic [6:0]      epdcch_copy,
  input  logic [6:0]      cce_count,
  input  logic [15:0]     rnti,
  input  logic [3:0]      subframe,
  input  logic            common_enable,
  input  logic            ue_enable,
  input  logic [1:0]      pair_code,
  input  logic [5:0][3:0] epdcch_counts,

  // Candidates in decode order
  output logic            candidate_valid,
  input  logic            candidate_ready,
  output logic [1:0]      candidate_space,
  output logic [2:0]      candidate_level,
  output logic [3:0]      candidate_index,
  output logic [6:0]      candidate_first,
  output logic            finished
);

  typedef enum logic [2:0] {
    Idle,
    Level,
    DivideLoad,
    Divide,
    Emit,
    Finished
  } state_t;

  localparam logic [16:0] Modulus = 17'd65537;
  localparam logic [15:0] Multiplier = 16'd39827;

  state_t state;
  logic [2:0] entry;
  logic [3:0][2:0] entry_copy;
  logic [3:0] index;
  logic level_used;
  logic level_ready;

  // Hash engine
  logic hash_busy;
  logic [1:0] hash_step;
  logic [3:0] iterations;
  logic [16:0] hash;
  logic [3:0][20:0] partial;
  logic [24:0] sum_low;
  logic [23:0] sum_high;
  logic [31:0] product;
  logic [17:0] reduced;

  // Current level
  logic [1:0] entry_space;
  logic [2:0] entry_level;
  logic [3:0] entry_count;
  logic entry_enable;
  logic [6:0] entry_size;
  logic [2:0] size_shift;

  // Serial divider
  logic [16:0] quotient;
  logic [6:0] remainder;
  logic [4:0] divide_steps;
  logic [7:0] trial;
  logic [6:0] divisor;
  logic [16:0] dividend;

  // Hash Y_k from the RNTI in four steps: nibble products, two sums, and the
  // reduction modulo 2^16 + 1 as the low half less the high half
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      hash_busy <= 1'b0;
    end else if (start_copy[0]) begin
      hash_busy <= 1'b1;
    end else if (hash_step == 2'd3 && iterations == 4'd1) begin
      hash_busy <= 1'b0;
    end
  end

  assign reduced = {2'b00, product[15:0]} - {2'b00, product[31:16]};

  always_ff @(posedge clk) begin
    if (start_copy[1]) begin
      hash[7:0] <= rnti[7:0];
    end
    if (start_copy[2]) begin
      hash[16:8] <= {1'b0, rnti[15:8]};
    end
    if (start_copy[3]) begin
      iterations <= subframe + 4'd1;
      hash_step <= 2'd0;
    end else if (hash_busy) begin
      hash_step <= hash_step + 2'd1;
      case (hash_step)
        2'd0: begin
          for (int nibble = 0; nibble < 4; nibble++) begin
            partial[nibble] <= 21'(hash) * 21'(Multiplier[4 * nibble +: 4]);
          end
        end
        2'd1: begin
          sum_low <= 25'(partial[0]) + {partial[1], 4'd0};
          sum_high <= 24'(partial[2]) + {partial[3][19:0], 4'd0};
        end
        2'd2: begin
          product <= 32'(sum_low) + {sum_high, 8'd0};
        end
        default: begin
          hash <= reduced[17] ? 17'(reduced + 18'(Modulus)) : reduced[16:0];
          iterations <= iterations - 4'd1;
        end
      endcase
    end
  end

  // Describe the current level of each channel, then select with two
  // copies of the channel flag
  logic [1:0] pdcch_space;
  logic [2:0] pdcch_level;
  logic [3:0] pdcch_count;
  logic [3:0] epdcch_count;

  always_comb begin
    epdcch_count = 4'd0;
    for (int level = 0; level < 6; level++) begin
      if (entry_copy[0] == 3'(level)) begin
        epdcch_count = epdcch_counts[level];
      end
    end
    case (entry_copy[2])
      3'd0: begin
        pdcch_space = pdcch_pkg::SpaceCommon;
        pdcch_level = 3'd2;
        pdcch_count = 4'd4;
      end
      3'd1: begin
        pdcch_space = pdcch_pkg::SpaceCommon;
        pdcch_level = 3'd3;
        pdcch_count = 4'd2;
      end
      default: begin
        pdcch_space = pdcch_pkg::SpaceUe;
        pdcch_level = entry_copy[2] - 3'd2;
        pdcch_count = entry_copy[3] < 3'd4 ? 4'd6 : 4'd2;
      end
    endcase
  end

  always_comb begin
    entry_space = epdcch_copy[0] ? pdcch_pkg::SpaceEpdcch : pdcch_space;
    entry_level = epdcch_copy[0] ? entry : pdcch_level;
    entry_enable = epdcch_copy[0] | (pdcch_space == pdcch_pkg::SpaceCommon ? common_enable : ue_enable);
    entry_count = epdcch_copy[5] ? epdcch_count : pdcch_count;
    entry_size = epdcch_copy[3] ? 7'(6'd8 << pair_code) >> entry_copy[1] : cce_count >> pdcch_level;
  end

  // Skip empty levels; the common space needs no hash
  assign level_used = entry_enable && entry_size != 7'd0 && entry_count != 4'd0;
  assign level_ready = !hash_busy || entry_space == pdcch_pkg::SpaceCommon;

  // Divide (Y + m) by the level size, or m times the level size by M
  assign size_shift = 3'd3 + 3'(pair_code) - entry;

  always_comb begin
    if (epdcch_copy[1]) begin
      dividend = 17'(index) << size_shift;
    end else begin
      dividend = (entry_space == pdcch_pkg::SpaceCommon ? 17'd0 : hash) + 17'(index);
    end
    if (epdcch_copy[4]) begin
      divisor = 7'(entry_count);
    end else begin
      divisor = entry_size;
    end
  end

  assign trial = {remainder, quotient[16]};

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      state <= Idle;
    end else begin
      case (state)
        Idle, Finished: begin
          if (start_copy[0]) begin
            state <= Level;
          end
        end
        Level: begin
          if (entry == 3'd6) begin
            state <= Finished;
          end else if (level_used && level_ready) begin
            state <= DivideLoad;
          end
        end
        DivideLoad: begin
          state <= Divide;
        end
        Divide: begin
          if (divide_steps == 5'd16) begin
            state <= Emit;
          end
        end
        Emit: begin
          if (candidate_ready) begin
            state <= index == entry_count - 4'd1 ? Level : DivideLoad;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Step through levels and candidates
  always_ff @(posedge clk) begin
    if (start_copy[0] && (state == Idle || state == Finished)) begin
      entry <= 3'd0;
      entry_copy <= '0;
      index <= 4'd0;
    end else if (state == Level && entry != 3'd6 && !level_used) begin
      entry <= entry + 3'd1;
      entry_copy <= {4{entry + 3'd1}};
    end else if (state == Emit && candidate_ready) begin
      if (index == entry_count - 4'd1) begin
        index <= 4'd0;
        entry <= entry + 3'd1;
        entry_copy <= {4{entry + 3'd1}};
      end else begin
        index <= index + 4'd1;
      end
    end
  end

  // Divide by restoring, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (state == DivideLoad) begin
      quotient <= dividend;
      remainder <= 7'd0;
      divide_steps <= 5'd0;
    end else if (state == Divide) begin
      divide_steps <= divide_steps + 5'd1;
      if (trial >= {1'b0, divisor}) begin
        remainder <= 7'(trial - {1'b0, divisor});
        quotient <= {quotient[15:0], 1'b1};
      end else begin
        remainder <= trial[6:0];
        quotient <= {quotient[15:0], 1'b0};
      end
    end
  end

  // Place the candidate
  assign candidate_valid = state == Emit;
  assign candidate_space = entry_space;
  assign candidate_level = entry_level;
  assign candidate_index = index;

  // Pick the first CCE in two parts, each with its own channel copy
  logic [6:0] epdcch_first;
  logic [6:0] pdcch_first;

  assign epdcch_first = 7'(5'(hash[4:0] + quotient[4:0]) & 5'(entry_size - 7'd1)) << entry_level;
  assign pdcch_first = remainder << entry_level;
  assign candidate_first[3:0] = epdcch_copy[2] ? epdcch_first[3:0] : pdcch_first[3:0];
  assign candidate_first[6:4] = epdcch_copy[6] ? epdcch_first[6:4] : pdcch_first[6:4];

  assign finished = state == Finished;

endmodule
