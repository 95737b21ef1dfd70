// CRS sequence of one cell

module crs_sequence (
  input  logic       clk,
  input  logic       reset,
  input  logic [5:0] prepare_copy,
  input  logic [8:0] cell_id,
  input  logic [4:0] slot,
  input  logic [2:0] symbol_in_slot,
  input  logic [7:0] skip_bits,
  input  logic [7:0] load,
  input  logic       step,
  output logic       prepared,
  output logic [1:0] pilot
);

  // Preparation steps
  typedef enum logic [2:0] {
    Idle,
    Multiply,
    Combine,
    Jump,
    Skip
  } prepare_state_t;

  prepare_state_t state;
  logic [7:0] symbol_factor;
  logic [9:0] cell_factor;
  logic [2:0] factor_bit;
  logic [17:0] product;
  logic [30:0] c_init;
  logic [3:0] long_left;
  logic [2:0] short_left;
  logic [11:0] take_jump;
  logic [11:0] take_long;
  logic [11:0] take_short;
  logic [30:0] prepared_x1;
  logic [30:0] prepared_x2;
  logic [30:0] running_x1;
  logic [30:0] running_x2;

  logic [30:0] jumped_x1;
  logic [30:0] jumped_x2;
  logic [30:0] long_step_x1;
  logic [30:0] long_step_x2;
  logic [30:0] short_step_x1;
  logic [30:0] short_step_x2;
  logic [30:0] running_step_x1;
  logic [30:0] running_step_x2;

  gold_jump u_jump (
    .c_init   (c_init),
    .x1_state (jumped_x1),
    .x2_state (jumped_x2)
  );

  gold_advance #(.STEPS(16)) u_long_step (
    .x1_state (prepared_x1),
    .x2_state (prepared_x2),
    .x1_next  (long_step_x1),
    .x2_next  (long_step_x2)
  );

  gold_advance #(.STEPS(2)) u_short_step (
    .x1_state (prepared_x1),
    .x2_state (prepared_x2),
    .x1_next  (short_step_x1),
    .x2_next  (short_step_x2)
  );

  gold_advance #(.STEPS(2)) u_running_step (
    .x1_state (running_x1),
    .x2_state (running_x2),
    .x1_next  (running_step_x1),
    .x2_next  (running_step_x2)
  );

  // Sequence control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= Idle;
      prepared <= 1'b0;
    end else if (prepare_copy[0]) begin
      state <= Multiply;
      prepared <= 1'b0;
    end else begin
      case (state)
        Multiply: begin
          if (factor_bit == 3'd7) begin
            state <= Combine;
          end
        end
        Combine: begin
          state <= Jump;
        end
        Jump: begin
          state <= Skip;
        end
        Skip: begin
          if (!take_long[0] && !take_short[0]) begin
            state <= Idle;
            prepared <= 1'b1;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Capture the c_init factors
  logic [7:0] symbol_factor_next;

  assign symbol_factor_next = 8'd7 * ({3'd0, slot} + 8'd1) + {5'd0, symbol_in_slot} + 8'd1;

  always_ff @(posedge clk) begin
    if (prepare_copy[1]) begin
      symbol_factor[3:0] <= symbol_factor_next[3:0];
    end
    if (prepare_copy[5]) begin
      symbol_factor[7:4] <= symbol_factor_next[7:4];
    end
    if (prepare_copy[3]) begin
      cell_factor[4:0] <= {cell_id[3:0], 1'b1};
    end
    if (prepare_copy[4]) begin
      cell_factor[9:5] <= cell_id[8:4];
    end
  end

  // Form c_init: the product bit by bit from the top, in the 8 cycles of Multiply.
  // The cell term is below 1024, so it is concatenated.
  always_ff @(posedge clk) begin
    if (prepare_copy[2] || state != Multiply) begin
      factor_bit <= 3'd0;
      product <= 18'd0;
    end else begin
      factor_bit <= factor_bit + 3'd1;
      product <= {product[16:0], 1'b0} + (symbol_factor[3'd7 - factor_bit] ? {8'd0, cell_factor} : 18'd0);
    end
  end

  always_ff @(posedge clk) begin
    c_init <= {3'd0, product, cell_factor};
  end

  // Jump 1600 steps, then skip to the first PRB of the band: steps of 16 bits,
  // then of 2. What the next cycle does is decided a cycle before, with a copy
  // for each half of the two states.
  logic [3:0] long_next;
  logic [2:0] short_next;
  logic next_jump;
  logic next_skip;

  always_comb begin
    long_next = long_left;
    short_next = short_left;
    if (state == Jump) begin
      long_next = skip_bits[7:4];
      short_next = skip_bits[3:1];
    end else if (take_long[0]) begin
      long_next = long_left - 4'd1;
    end else if (take_short[0]) begin
      short_next = short_left - 3'd1;
    end
  end

  assign next_jump = ~prepare_copy[0] & (state == Combine);
  assign next_skip = ~prepare_copy[0] & ((state == Jump) | ((state == Skip) & (take_long[0] | take_short[0])));

  always_ff @(posedge clk) begin
    if (reset) begin
      take_jump <= '0;
      take_long <= '0;
      take_short <= '0;
    end else begin
      take_jump <= {12{next_jump}};
      take_long <= {12{next_skip && long_next != 4'd0}};
      take_short <= {12{next_skip && long_next == 4'd0 && short_next != 3'd0}};
    end
  end

  always_ff @(posedge clk) begin
    long_left <= long_next;
    short_left <= short_next;
  end

  always_ff @(posedge clk) begin
    if (take_jump[0]) begin
      prepared_x1[7:0] <= jumped_x1[7:0];
    end else if (take_long[0]) begin
      prepared_x1[7:0] <= long_step_x1[7:0];
    end else if (take_short[0]) begin
      prepared_x1[7:0] <= short_step_x1[7:0];
    end
    if (take_jump[1]) begin
      prepared_x1[15:8] <= jumped_x1[15:8];
    end else if (take_long[1]) begin
      prepared_x1[15:8] <= long_step_x1[15:8];
    end else if (take_short[1]) begin
      prepared_x1[15:8] <= short_step_x1[15:8];
    end
    if (take_jump[2]) begin
      prepared_x1[23:16] <= jumped_x1[23:16];
    end else if (take_long[2]) begin
      prepared_x1[23:16] <= long_step_x1[23:16];
    end else if (take_short[2]) begin
      prepared_x1[23:16] <= short_step_x1[23:16];
    end
    if (take_jump[3]) begin
      prepared_x1[30:24] <= jumped_x1[30:24];
    end else if (take_long[3]) begin
      prepared_x1[30:24] <= long_step_x1[30:24];
    end else if (take_short[3]) begin
      prepared_x1[30:24] <= short_step_x1[30:24];
    end

    // Load x2 in groups of four bits
    for (int part = 0; part < 7; part++) begin
      if (take_jump[4 + part]) begin
        prepared_x2[4 * part +: 4] <= jumped_x2[4 * part +: 4];
      end else if (take_long[4 + part]) begin
        prepared_x2[4 * part +: 4] <= long_step_x2[4 * part +: 4];
      end else if (take_short[4 + part]) begin
        prepared_x2[4 * part +: 4] <= short_step_x2[4 * part +: 4];
      end
    end
    if (take_jump[11]) begin
      prepared_x2[30:28] <= jumped_x2[30:28];
    end else if (take_long[11]) begin
      prepared_x2[30:28] <= long_step_x2[30:28];
    end else if (take_short[11]) begin
      prepared_x2[30:28] <= short_step_x2[30:28];
    end
  end

  // Running sequence, two bits a group of six subcarriers
  always_ff @(posedge clk) begin
    if (load[0]) begin
      running_x1[7:0] <= prepared_x1[7:0];
    end else if (step) begin
      running_x1[7:0] <= running_step_x1[7:0];
    end
    if (load[1]) begin
      running_x1[15:8] <= prepared_x1[15:8];
    end else if (step) begin
      running_x1[15:8] <= running_step_x1[15:8];
    end
    if (load[2]) begin
      running_x1[23:16] <= prepared_x1[23:16];
    end else if (step) begin
      running_x1[23:16] <= running_step_x1[23:16];
    end
    if (load[3]) begin
      running_x1[30:24] <= prepared_x1[30:24];
    end else if (step) begin
      running_x1[30:24] <= running_step_x1[30:24];
    end
    if (load[4]) begin
      running_x2[7:0] <= prepared_x2[7:0];
    end else if (step) begin
      running_x2[7:0] <= running_step_x2[7:0];
    end
    if (load[5]) begin
      running_x2[15:8] <= prepared_x2[15:8];
    end else if (step) begin
      running_x2[15:8] <= running_step_x2[15:8];
    end
    if (load[6]) begin
      running_x2[23:16] <= prepared_x2[23:16];
    end else if (step) begin
      running_x2[23:16] <= running_step_x2[23:16];
    end
    if (load[7]) begin
      running_x2[30:24] <= prepared_x2[30:24];
    end else if (step) begin
      running_x2[30:24] <= running_step_x2[30:24];
    end
  end

  assign pilot = running_x1[1:0] ^ running_x2[1:0];

endmodule
