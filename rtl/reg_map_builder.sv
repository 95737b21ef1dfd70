// REG map builder

module reg_map_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         cancel,
  input  logic [6:0]   n_rb,
  input  logic [8:0]   cell_id,
  input  logic [1:0]   phich_ng,
  input  logic [1:0]   cfi,
  output logic         map_write,
  output logic [7:0]   map_address,
  output logic [127:0] map_write_data,
  output logic         map_write_next,
  output logic         done,
  output logic [9:0]   reg_count,
  output logic [6:0]   cce_count,
  output logic [4:0]   rows,
  output logic [4:0]   dummies,
  output logic [31:0]  dummy_mask,
  output logic [9:0]   cell_offset
);

  typedef enum logic [2:0] {
    Idle,
    Setup,
    Prepare,
    Generate,
    Flush,
    Offset,
    Finish
  } state_t;

  state_t state;
  logic [6:0] step;

  // Setup reductions
  logic [8:0] pcfich_base;
  logic [8:0] phich_base;
  logic [7:0] third_remainder;
  logic [6:0] third;
  logic [10:0] group_remainder;
  logic [4:0] groups;
  logic [7:0] symbol0_regs;
  logic [7:0] phich_span;
  logic [7:0] start_span;
  logic [7:0] prepare_regs;
  logic [7:0] prepare_span;
  logic [3:0] group_factor;

  // Prepared constants
  logic [2:0] symbols;
  logic [7:0] pcfich_index [4];
  logic [7:0] phich_distance [3];
  logic [9:0] symbol_base [4];

  // Generation state
  logic [6:0] prb;
  logic [1:0] group;
  logic [1:0] symbol;
  logic [1:0] symbol_copy;
  logic [7:0] prb_double;
  logic [8:0] prb_triple;
  logic [3:0] nine;
  logic [1:0] slot;
  logic [127:0] accumulator;

  // Copy N_RB for the steps after the start. The configuration holds still from the
  // start to the end of the map, so the copies lag the port only while idle.
  logic [5:0][6:0] n_rb_copy;

  always_ff @(posedge clk) begin
    n_rb_copy <= {6{n_rb}};
  end

  assign start_span = {n_rb, 1'b0} - 8'd4;
  assign symbol0_regs = {n_rb_copy[0], 1'b0};
  assign phich_span = symbol0_regs - 8'd4;
  assign prepare_regs = {n_rb_copy[4], 1'b0};
  assign prepare_span = {n_rb_copy[5], 1'b0} - 8'd4;

  always_comb begin
    case (phich_ng)
      2'd0: group_factor = 4'd1;
      2'd1: group_factor = 4'd3;
      2'd2: group_factor = 4'd6;
      default: group_factor = 4'd12;
    endcase
  end

  // Current candidate REG
  logic symbol_zero;
  logic [7:0] symbol0_index;
  logic is_pcfich;
  logic is_phich;
  logic keep;
  logic [1:0] reg_in_prb;
  logic [9:0] tone_word;
  logic [16:0] entry;

  assign symbol_zero = (symbol == 2'd0);
  assign symbol0_index = prb_double + {7'd0, group == 2'd2};

  always_comb begin
    is_pcfich = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (symbol0_index == pcfich_index[i]) begin
        is_pcfich = 1'b1;
      end
    end
    is_pcfich = is_pcfich & symbol_zero;
  end

  always_comb begin
    is_phich = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (phich_distance[i] < {3'd0, groups}) begin
        is_phich = 1'b1;
      end
    end
    is_phich = is_phich & symbol_zero & ~is_pcfich;
  end

  assign keep = ~is_pcfich & ~is_phich;

  always_comb begin
    case (group)
      2'd0: reg_in_prb = 2'd0;
      2'd1: reg_in_prb = 2'd1;
      default: reg_in_prb = 2'd2;
    endcase
  end

  assign tone_word = symbol_zero ? {2'd0, symbol0_index} : symbol_base[symbol_copy] + {1'b0, prb_triple} + {8'd0, reg_in_prb};
  assign entry = {prb, tone_word};

  // Next candidate REG in mapping order
  logic [2:0] symbol_next;
  logic last_in_group;
  logic last_reg;

  assign symbol_next = {1'b0, symbol} + 3'd1;
  assign last_in_group = (group == 2'd2) || (symbol_next >= symbols);
  assign last_reg = last_in_group && (prb == n_rb_copy[1] - 7'd1) &&
                    ((group == 2'd3) || (group == 2'd2 && symbols == 3'd1));

  // Flag the writes of the next cycle. The gate opens at every fourth REG
  // slot, even for a REG that is left out, to keep the PCFICH and PHICH
  // decode off its enable.
  assign map_write_next = ((state == Generate) && (slot == 2'd3)) || ((state == Flush) && (slot != 2'd0));

  // Column permutation of TS 36.212 Table 5.1.4-2
  function automatic logic [4:0] permuted_column(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], ~value[4]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      state <= Idle;
      done <= 1'b0;
      map_write <= 1'b0;
    end else begin
      done <= 1'b0;
      map_write <= 1'b0;

      case (state)
        Idle: begin
          if (start) begin
            state <= Setup;
            step <= '0;
            pcfich_base <= cell_id;
            phich_base <= cell_id;
            third_remainder <= start_span;
            third <= '0;
            group_remainder <= {4'd0, n_rb} * {7'd0, group_factor} + 11'd47;
            groups <= '0;
          end
        end

        // Reduce by repeated subtraction, 72 steps cover every case
        Setup: begin
          step <= step + 7'd1;
          if (pcfich_base >= {1'b0, symbol0_regs}) begin
            pcfich_base <= pcfich_base - {1'b0, symbol0_regs};
          end
          if (phich_base >= {1'b0, phich_span}) begin
            phich_base <= phich_base - {1'b0, phich_span};
          end
          if (third_remainder >= 8'd3) begin
            third_remainder <= third_remainder - 8'd3;
            third <= third + 7'd1;
          end
          if (group_remainder >= 11'd48) begin
            group_remainder <= group_remainder - 11'd48;
            groups <= groups + 5'd1;
          end
          if (step == 7'd71) begin
            state <= Prepare;
          end
        end

        Prepare: begin
          state <= Generate;
          prb <= '0;
          group <= '0;
          symbol <= '0;
          symbol_copy <= '0;
          prb_double <= '0;
          prb_triple <= '0;
          reg_count <= '0;
          cce_count <= '0;
          nine <= '0;
          slot <= '0;
          accumulator <= '0;
        end

        Generate: begin
          if (keep) begin
            reg_count <= reg_count + 10'd1;
            slot <= slot + 2'd1;
            for (int position = 0; position < 4; position++) begin
              if (slot == 2'(position)) begin
                accumulator[32 * position +: 32] <= {15'd0, entry};
              end
            end
            map_address <= reg_count[9:2];
            if (nine == 4'd8) begin
              nine <= '0;
              cce_count <= cce_count + 7'd1;
            end else begin
              nine <= nine + 4'd1;
            end
            if (slot == 2'd3) begin
              map_write <= 1'b1;
              map_write_data <= {15'd0, entry, accumulator[95:0]};
              accumulator <= '0;
            end
          end

          if (!last_in_group) begin
            symbol <= symbol_next[1:0];
            symbol_copy <= symbol_next[1:0];
          end else if (group == 2'd0) begin
            group <= (symbols == 3'd1) ? 2'd2 : 2'd1;
            symbol <= (symbols == 3'd1) ? 2'd0 : 2'd1;
            symbol_copy <= (symbols == 3'd1) ? 2'd0 : 2'd1;
          end else if (group == 2'd1) begin
            group <= 2'd2;
            symbol <= 2'd0;
            symbol_copy <= 2'd0;
          end else if (group == 2'd2 && symbols != 3'd1) begin
            group <= 2'd3;
            symbol <= 2'd1;
            symbol_copy <= 2'd1;
          end else begin
            group <= 2'd0;
            symbol <= 2'd0;
            symbol_copy <= 2'd0;
            prb <= prb + 7'd1;
            prb_double <= prb_double + 8'd2;
            prb_triple <= prb_triple + 9'd3;
          end

          if (last_reg) begin
            state <= Flush;
          end
        end

        // Write a partly filled last word
        Flush: begin
          state <= Offset;
          step <= '0;
          cell_offset <= {1'b0, cell_id};
          if (slot != 2'd0) begin
            map_write <= 1'b1;
            map_address <= reg_count[9:2];
            map_write_data <= {15'd0, accumulator[112:0]};
          end
        end

        // Reduce the cell ID modulo N_REG. The smallest N_REG is 14 (15 PRBs, CFI 1,
        // Ng = 2), and 40 steps take 503 below any N_REG of 13 and more.
        Offset: begin
          step <= step + 7'd1;
          if (cell_offset >= reg_count) begin
            cell_offset <= cell_offset - reg_count;
          end
          rows <= 5'((reg_count + 10'd31) >> 5);
          if (step == 7'd39) begin
            state <= Finish;
          end
        end

        Finish: begin
          state <= Idle;
          done <= 1'b1;
          dummies <= 5'({rows, 5'd0} - reg_count);
          for (int c = 0; c < 32; c++) begin
            dummy_mask[c] <= (permuted_column(5'(c)) < 5'({rows, 5'd0} - reg_count));
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Constants of the PDCCH region, valid from Generate on
  always_ff @(posedge clk) begin
    if (state == Prepare) begin
      symbols <= {1'b0, cfi} + {2'd0, n_rb_copy[2] <= 7'd10};
      symbol_base[0] <= '0;
      symbol_base[1] <= {2'd0, n_rb_copy[2], 1'b0};
      symbol_base[2] <= {2'd0, n_rb_copy[2], 1'b0} + {1'b0, n_rb_copy[2], 2'b0} - {3'd0, n_rb_copy[2]};
      symbol_base[3] <= {n_rb_copy[2], 3'b0};
      for (int i = 0; i < 4; i++) begin
        logic [8:0] sum;
        sum = pcfich_base + {1'b0, 8'((i * n_rb_copy[3]) >> 1)};
        pcfich_index[i] <= (sum >= {1'b0, prepare_regs}) ? 8'(sum - {1'b0, prepare_regs}) : sum[7:0];
      end
      for (int i = 0; i < 3; i++) begin
        logic [8:0] offset;
        logic [8:0] start_index;
        offset = (i == 0) ? 9'd0 : (i == 1) ? {2'd0, third} : {1'b0, third, 1'b0} + {8'd0, third_remainder == 8'd2};
        start_index = phich_base + offset;
        if (start_index >= {1'b0, prepare_span}) begin
          start_index = start_index - {1'b0, prepare_span};
        end
        phich_distance[i] <= (start_index == 9'd0) ? 8'd0 : 8'(prepare_span - start_index[7:0]);
      end
    end

    // Step the PHICH distances over the REGs of symbol 0 that are not PCFICH
    if (state == Generate && symbol_zero && !is_pcfich) begin
      for (int i = 0; i < 3; i++) begin
        phich_distance[i] <= (phich_distance[i] + 8'd1 == phich_span) ? 8'd0 : phich_distance[i] + 8'd1;
      end
    end
  end

  // The top 15 bits of every accumulator slot stay zero
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (state == Flush) |-> (accumulator[127:113] == '0));

  // The cell offset ends below N_REG
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (state == Finish) |-> (cell_offset < reg_count));

  // N_RB holds still while a map is built
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (state != Idle) |-> (n_rb_copy == {6{n_rb}}));

endmodule
