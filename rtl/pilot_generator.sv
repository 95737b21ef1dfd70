// Pilot and scrambling sequences

module pilot_generator (
  input  logic        clk,
  input  logic        reset,

  // Scrambling sequence for the equalizer
  input  logic        scramble_load,
  input  logic [30:0] scramble_init,
  output logic        scramble_ready,
  input  logic        scramble_advance,
  output logic [7:0]  scramble_bits,

  // Symbol set-up from the tone pipeline
  input  logic        symbol_begin,
  input  logic        symbol_begin_next,
  input  logic        symbol_accepted,
  input  logic [3:0]  symbol,
  input  logic [3:0]  subframe,
  input  logic [6:0]  n_rb,
  input  logic [8:0]  aggressor_1_id,
  input  logic [8:0]  aggressor_2_id,

  // Aggressor pilots, one group of six subcarriers at a time
  input  logic        group_step,
  output logic        pilots_valid,
  output logic [1:0]  pilot_1,
  output logic [1:0]  pilot_2
);

  // ---------------------------------------------------------------
  // Scrambling sequence
  // ---------------------------------------------------------------

  logic [30:0] scramble_c_init;
  logic [7:0] scramble_jump;
  logic [30:0] scramble_x1;
  logic [30:0] scramble_x2;
  logic [30:0] scramble_jumped_x1;
  logic [30:0] scramble_jumped_x2;
  logic [30:0] scramble_next_x1;
  logic [30:0] scramble_next_x2;

  gold_jump u_scramble_jump (
    .c_init   (scramble_c_init),
    .x1_state (scramble_jumped_x1),
    .x2_state (scramble_jumped_x2)
  );

  gold_advance #(.STEPS(8)) u_scramble_step (
    .x1_state (scramble_x1),
    .x2_state (scramble_x2),
    .x1_next  (scramble_next_x1),
    .x2_next  (scramble_next_x2)
  );

  // Load, then jump in the next cycle; eight copies of the jump for the quarters of the state
  always_ff @(posedge clk) begin
    if (reset) begin
      scramble_jump <= '0;
      scramble_ready <= 1'b0;
    end else begin
      scramble_jump <= {8{scramble_load}};
      if (scramble_load) begin
        scramble_ready <= 1'b0;
      end else if (scramble_jump[0]) begin
        scramble_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scramble_load) begin
      scramble_c_init <= scramble_init;
    end
  end

  // Advance eight bits a request
  logic scramble_step;

  assign scramble_step = scramble_advance & scramble_ready;

  always_ff @(posedge clk) begin
    if (scramble_jump[0]) begin
      scramble_x1[7:0] <= scramble_jumped_x1[7:0];
    end else if (scramble_step) begin
      scramble_x1[7:0] <= scramble_next_x1[7:0];
    end
    if (scramble_jump[1]) begin
      scramble_x1[15:8] <= scramble_jumped_x1[15:8];
    end else if (scramble_step) begin
      scramble_x1[15:8] <= scramble_next_x1[15:8];
    end
    if (scramble_jump[2]) begin
      scramble_x1[23:16] <= scramble_jumped_x1[23:16];
    end else if (scramble_step) begin
      scramble_x1[23:16] <= scramble_next_x1[23:16];
    end
    if (scramble_jump[3]) begin
      scramble_x1[30:24] <= scramble_jumped_x1[30:24];
    end else if (scramble_step) begin
      scramble_x1[30:24] <= scramble_next_x1[30:24];
    end
    if (scramble_jump[4]) begin
      scramble_x2[7:0] <= scramble_jumped_x2[7:0];
    end else if (scramble_step) begin
      scramble_x2[7:0] <= scramble_next_x2[7:0];
    end
    if (scramble_jump[5]) begin
      scramble_x2[15:8] <= scramble_jumped_x2[15:8];
    end else if (scramble_step) begin
      scramble_x2[15:8] <= scramble_next_x2[15:8];
    end
    if (scramble_jump[6]) begin
      scramble_x2[23:16] <= scramble_jumped_x2[23:16];
    end else if (scramble_step) begin
      scramble_x2[23:16] <= scramble_next_x2[23:16];
    end
    if (scramble_jump[7]) begin
      scramble_x2[30:24] <= scramble_jumped_x2[30:24];
    end else if (scramble_step) begin
      scramble_x2[30:24] <= scramble_next_x2[30:24];
    end
  end

  assign scramble_bits = scramble_x1[7:0] ^ scramble_x2[7:0];

  // ---------------------------------------------------------------
  // Aggressor CRS sequences
  // ---------------------------------------------------------------

  logic crs_symbol;
  logic [3:0] next_symbol;
  logic [3:0] next_subframe;
  logic [3:0] expected_symbol;
  logic [3:0] expected_subframe;
  logic [6:0] expected_n_rb;
  logic [8:0] expected_aggressor_1_id;
  logic [8:0] expected_aggressor_2_id;
  logic [1:0][5:0] prepare_copy;
  logic [4:0] prepare_slot;
  logic [2:0] prepare_symbol_in_slot;
  logic [7:0] skip_bits;
  logic [1:0][7:0] load;
  logic prepared_1;
  logic prepared_2;
  logic expectation_met;

  assign crs_symbol = (symbol == 4'd0) | (symbol == 4'd4) | (symbol == 4'd7) | (symbol == 4'd11);

  // Predict the next CRS symbol
  always_comb begin
    next_subframe = subframe;
    if (symbol < 4'd4) begin
      next_symbol = 4'd4;
    end else if (symbol < 4'd7) begin
      next_symbol = 4'd7;
    end else if (symbol < 4'd11) begin
      next_symbol = 4'd11;
    end else begin
      next_symbol = 4'd0;
      next_subframe = (subframe == 4'd9) ? 4'd0 : subframe + 4'd1;
    end
  end

  // Record what is being prepared, nothing while not configured
  always_ff @(posedge clk) begin
    if (reset) begin
      expected_symbol <= 4'd15;
    end else if (symbol_begin) begin
      expected_symbol <= symbol_accepted ? next_symbol : 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_begin) begin
      expected_subframe <= next_subframe;
      expected_n_rb <= n_rb;
      expected_aggressor_1_id <= aggressor_1_id;
      expected_aggressor_2_id <= aggressor_2_id;
      prepare_slot <= {next_subframe, 1'b0} + ((next_symbol >= 4'd7) ? 5'd1 : 5'd0);
      prepare_symbol_in_slot <= (next_symbol == 4'd4 || next_symbol == 4'd11) ? 3'd4 : 3'd0;
      skip_bits <= {7'd110 - n_rb, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare_copy <= '0;
    end else begin
      prepare_copy <= {12{symbol_begin & symbol_accepted}};
    end
  end

  assign expectation_met = prepared_1 & prepared_2
                         & (expected_symbol == symbol)
                         & (expected_subframe == subframe)
                         & (expected_n_rb == n_rb)
                         & (expected_aggressor_1_id == aggressor_1_id)
                         & (expected_aggressor_2_id == aggressor_2_id);

  // Load the prepared states at the set-up of a CRS symbol, decided a cycle
  // before (the symbol is known then), a copy for each state of each aggressor
  always_ff @(posedge clk) begin
    if (reset) begin
      load <= '0;
    end else begin
      load <= {16{symbol_begin_next & crs_symbol}};
    end
  end

  // Pilots of this symbol are usable only when prepared for it
  always_ff @(posedge clk) begin
    if (reset) begin
      pilots_valid <= 1'b0;
    end else if (symbol_begin) begin
      pilots_valid <= crs_symbol & expectation_met;
    end
  end

  crs_sequence u_aggressor_1 (
    .clk            (clk),
    .reset          (reset),
    .prepare_copy   (prepare_copy[0]),
    .cell_id        (expected_aggressor_1_id),
    .slot           (prepare_slot),
    .symbol_in_slot (prepare_symbol_in_slot),
    .skip_bits      (skip_bits),
    .load           (load[0]),
    .step           (group_step),
    .prepared       (prepared_1),
    .pilot          (pilot_1)
  );

  crs_sequence u_aggressor_2 (
    .clk            (clk),
    .reset          (reset),
    .prepare_copy   (prepare_copy[1]),
    .cell_id        (expected_aggressor_2_id),
    .slot           (prepare_slot),
    .symbol_in_slot (prepare_symbol_in_slot),
    .skip_bits      (skip_bits),
    .load           (load[1]),
    .step           (group_step),
    .prepared       (prepared_2),
    .pilot          (pilot_2)
  );

  // Scrambling requests
  assert property (@(posedge clk) disable iff (reset !== 1'b0) scramble_advance |-> scramble_ready);

endmodule
