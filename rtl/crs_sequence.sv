// CRS sequence of one cell

module crs_sequence (
  input  logic       clk,
  input  logic       reset,
  input  logic       prepare,
  input  logic [8:0] cell_id,
  input  logic [4:0] slot,
  input  logic [2:0] symbol_in_slot,
  input  logic [7:0] skip_bits,
  input  logic       load,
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
  logic [13:0] low_product;
  logic [13:0] high_product;
  logic [30:0] c_init;
  logic [7:0] bits_left;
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
    end else if (prepare) begin
      state <= Multiply;
      prepared <= 1'b0;
    end else begin
      case (state)
        Multiply: begin
          state <= Combine;
        end
        Combine: begin
          state <= Jump;
        end
        Jump: begin
          state <= Skip;
        end
        Skip: begin
          if (bits_left == 8'd0) begin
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
  always_ff @(posedge clk) begin
    if (prepare) begin
      symbol_factor <= 8'd7 * ({3'd0, slot} + 8'd1) + {5'd0, symbol_in_slot} + 8'd1;
      cell_factor <= {cell_id, 1'b1};
    end
  end

  // Form c_init in two steps: the cell term is below 1024, so it is concatenated
  always_ff @(posedge clk) begin
    if (state == Multiply) begin
      low_product <= 14'(symbol_factor[3:0]) * 14'(cell_factor);
      high_product <= 14'(symbol_factor[7:4]) * 14'(cell_factor);
    end
  end

  always_ff @(posedge clk) begin
    if (state == Combine) begin
      c_init <= {3'd0, 18'(low_product) + {high_product, 4'd0}, cell_factor};
    end
  end

  // Jump 1600 steps, then skip to the first PRB of the band
  always_ff @(posedge clk) begin
    if (state == Jump) begin
      prepared_x1 <= jumped_x1;
      prepared_x2 <= jumped_x2;
      bits_left <= skip_bits;
    end else if (state == Skip && bits_left >= 8'd16) begin
      prepared_x1 <= long_step_x1;
      prepared_x2 <= long_step_x2;
      bits_left <= bits_left - 8'd16;
    end else if (state == Skip && bits_left != 8'd0) begin
      prepared_x1 <= short_step_x1;
      prepared_x2 <= short_step_x2;
      bits_left <= bits_left - 8'd2;
    end
  end

  // Running sequence, two bits a group of six subcarriers
  always_ff @(posedge clk) begin
    if (load) begin
      running_x1 <= prepared_x1;
      running_x2 <= prepared_x2;
    end else if (step) begin
      running_x1 <= running_step_x1;
      running_x2 <= running_step_x2;
    end
  end

  assign pilot = running_x1[1:0] ^ running_x2[1:0];

endmodule
